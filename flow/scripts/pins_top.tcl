# Top pins by interface: ingress and bus west and east on M4, AXI4 north and
# APB, scan, pclk and presetn south on M7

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

# North: AXI4 on every M7 track in the middle of the strap-free band. Spread
# over the whole band on two of three tracks, the overflow along the north
# edge grew from 674 to 2,271.
set axi [ports m_axi_aw* m_axi_w* m_axi_b* m_axi_ar* m_axi_r*]
set half [expr {0.064 * ([llength $axi] - 1) / 2}]
place_row $axi M7 north [expr {$middle_x - $half}] [expr {$middle_x + $half}]

# South: APB, its clock and reset, and scan, on every second M7 track
set south [ports apb_* pclk presetn scan_*]
set half [expr {0.128 * ([llength $south] - 1) / 2}]
place_row $south M7 south [expr {$middle_x - $half}] [expr {$middle_x + $half}]

set placed [concat clk [ports upd_* rst_n dma_* m_axi_* apb_* pclk presetn scan_*]]
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] ni {POWER GROUND} && [$term getName] ni $placed} {
    utl::error FLW 112 "Pin [$term getName] has no side."
  }
}
