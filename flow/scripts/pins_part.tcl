# Partition pins on the spine edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

# M5 tracks start at 0.012 um with a pitch of 0.048 um.
proc on_track {x} {
  return [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
}

proc bits {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

# West half: ingress, page, configuration and status, reset and scan
set west [concat [bits in_valid] [bits in_data*] [bits in_credit] \
  [bits pg_*] [bits cfg_*] [bits sts_*] [bits rst_n] [bits scan_*]]

# East half: word requests, with write and read data of one lane side by side
set east [concat [bits mem_req] [bits mem_we] [bits mem_addr*] [bits mem_rvalid]]
foreach write [bits mem_wdata*] read [bits mem_rdata*] {
  lappend east $write $read
}

set placed [concat $west $east clk]
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$term getName] ni $placed} {
    utl::error FLW 101 "Pin [$term getName] has no place on the spine edge."
  }
}

# clk at the middle, each half spread evenly from 4 um beside it to 4 um
# from the corner
set middle [on_track [expr {$die_width / 2}]]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.4} \
  -force_to_die_boundary

set span [expr {$middle - 8.0}]
set step [expr {$span / [llength $west]}]
set x [expr {$middle - 4.0}]
foreach name $west {
  place_pin -pin_name $name -layer M5 -location [list [on_track $x] 0] -pin_size {0.024 0.4} \
    -force_to_die_boundary
  set x [expr {$x - $step}]
}

set step [expr {$span / [llength $east]}]
set x [expr {$middle + 4.0}]
foreach name $east {
  place_pin -pin_name $name -layer M5 -location [list [on_track $x] 0] -pin_size {0.024 0.4} \
    -force_to_die_boundary
  set x [expr {$x + $step}]
}
