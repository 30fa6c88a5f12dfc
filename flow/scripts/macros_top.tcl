# Partitions at the corners, page banks along the middle of the spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# North partitions as drawn, south ones mirrored about x (MX), so that the
# pin edge of every partition faces the spine.
lassign [size_of [$block findInst u_part_nw]] part_width part_height
set east_x [expr {0.048 * floor(($part_width + $::env(MUB_CHANNEL)) / 0.048 + 1e-6)}]
set north_y [expr {$height - $part_height}]
place_macro -macro_name u_part_nw -location [list 0 $north_y] -orientation R0
place_macro -macro_name u_part_ne -location [list $east_x $north_y] -orientation R0
place_macro -macro_name u_part_sw -location {0 0} -orientation MX
place_macro -macro_name u_part_se -location [list $east_x 0] -orientation MX

# Eight banks in four pairs, back to back, each bank's pins facing the gap
# beside it, where its registers stand (guides_top.tcl). Pair k is centred
# at (2k + 1) / 8 of the width, which leaves room at the ends for ingress
# and the bus ports, gaps between the pairs for the bus stages, and a gap
# in the middle for the AXI engine, cache, APB port and return stage. With
# the pins facing a 10 um channel inside each pair, the registers sat in the
# middle gap and the read data of banks 2 to 5 ran round a bank to reach
# them, 294 nets at over twice their pin distance on the previous top.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  utl::error FLW 111 "Expected eight fakeram_256x128, found [llength $banks]."
}
lassign [size_of [$block findInst [lindex $banks 0]]] bank_width bank_height
set pair [expr {2 * $bank_width + $::env(MUB_BANK_CHANNEL)}]
set y [expr {0.048 * round(($part_height + $::env(MUB_CORRIDOR)) / 0.048)}]

foreach {west east} $banks index {0 1 2 3} {
  set x [expr {$width * (2 * $index + 1) / 8.0 - $pair / 2}]
  set x [expr {0.054 * round($x / 0.054)}]
  place_macro -macro_name $west -location [list $x $y] -orientation R0
  place_macro -macro_name $east -location [list [expr {$x + $bank_width + $::env(MUB_BANK_CHANNEL)}] $y] \
    -orientation MY
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %s at %.3f %.3f %s" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
  }
}

# Rows only in the spine: beside the partitions there is just the channel
# between them, which stays free for routing.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($part_height * $dbu) || [$box yMax] > round($north_y * $dbu)} {
    odb::dbRow_destroy $row
  }
}
