# Top pins by interface: ingress and bus west and east on M4, AXI4 north on
# M3, M5 and M7, APB, scan, pclk and presetn south on M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set part_height [expr {double([[[ord::get_db] findMaster mub_part] getHeight]) / $dbu}]
set spine_bottom $part_height
set spine_top [expr {$height - $part_height}]
set middle_y [expr {($spine_bottom + $spine_top) / 2}]
set middle_x [expr {$width / 2}]

proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach term [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$term getName]]} {
        lappend matched [$term getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spreads pins evenly from one position to another along an edge, on tracks
# (M4 from 0.012 um every 0.048 um, M7 from 0.016 um every 0.064 um).
proc place_row {names layer edge from to} {
  if {$layer eq "M4"} {
    lassign {0.012 0.048 {0.4 0.024}} offset pitch size
  } else {
    lassign {0.016 0.064 {0.032 0.4}} offset pitch size
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [expr {double([$die xMax]) / [$block getDbUnitsPerMicron]}]
  set height [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set position $from
  foreach name $names {
    set track [expr {$offset + $pitch * round(($position - $offset) / $pitch)}]
    switch $edge {
      west  {set location [list 0 $track]}
      east  {set location [list $width $track]}
      north {set location [list $track $height]}
      south {set location [list $track 0]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# West: clk at the middle of the spine, ingress and reset above it, bus in
# below it
place_row clk M4 west $middle_y $middle_y
place_row [ports upd_* rst_n] M4 west [expr {$spine_top - 4}] [expr {$middle_y + 4}]
place_row [ports dma_in_*] M4 west [expr {$middle_y - 4}] [expr {$spine_bottom + 4}]

# East: bus out across the spine
place_row [ports dma_out_*] M4 east [expr {$spine_top - 4}] [expr {$spine_bottom + 4}]

# North: AXI4 in the channel between NW and NE, on M3, M5 and M7. The
# global router gives no layer any capacity over a partition, so a pin there
# can only leave sideways along the edge, and a 26 um row on M7 alone
# overflowed 1,796 edges. In the channel the nets run straight down to the
# spine on three vertical layers.
set part_width [expr {double([[[ord::get_db] findMaster mub_part] getWidth]) / $dbu}]
set channel_west [expr {$part_width + 0.5}]
set channel_east [expr {$width - $part_width - 0.5}]
set slots {}
foreach {layer offset pitch stride size} {
  M3 0.009 0.036 2 {0.018 0.4}
  M5 0.012 0.048 2 {0.024 0.4}
  M7 0.016 0.064 1 {0.032 0.4}
} {
  set first [expr {int(ceil(($channel_west - $offset) / $pitch))}]
  set last [expr {int(floor(($channel_east - $offset) / $pitch))}]
  for {set track $first} {$track <= $last} {incr track $stride} {
    lappend slots [list [expr {$offset + $pitch * $track}] $layer $size]
  }
}
set axi [ports m_axi_aw* m_axi_w* m_axi_b* m_axi_ar* m_axi_r*]
if {[llength $slots] < [llength $axi]} {
  utl::error FLW 113 "The channel has [llength $slots] pin slots for [llength $axi] AXI4 pins."
}

# Every slot is spread over the channel, so that a bus keeps its bit order
# from west to east.
set slots [lsort -real -index 0 $slots]
set step [expr {double([llength $slots]) / [llength $axi]}]
set index 0
foreach name $axi {
  lassign [lindex $slots [expr {int($index * $step)}]] x layer size
  place_pin -pin_name $name -layer $layer -location [list $x $height] -pin_size $size -force_to_die_boundary
  incr index
}

# South: APB, its clock and reset, and scan, on every M7 track of the
# channel between SW and SE
set south [ports apb_* pclk presetn scan_*]
set half [expr {0.064 * ([llength $south] - 1) / 2}]
place_row $south M7 south [expr {$middle_x - $half}] [expr {$middle_x + $half}]

set placed [concat clk [ports upd_* rst_n dma_* m_axi_* apb_* pclk presetn scan_*]]
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] ni {POWER GROUND} && [$term getName] ni $placed} {
    utl::error FLW 112 "Pin [$term getName] has no side."
  }
}
