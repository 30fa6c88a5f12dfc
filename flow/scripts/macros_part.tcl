# SRAM row along the outer edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Each record buffer is two 256x64 SRAMs. Sorting by name keeps the two of
# a buffer together, in buffer order.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 8} {
  utl::error FLW 102 "Expected eight fakeram_256x64, found [llength $srams]."
}

# One pair per buffer: the west one mirrored (MY) so that both pin edges
# face a 10 um channel. Pairs stand back to back and the row is centred.
set master [[$block findInst [lindex $srams 0]] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set channel 10.0
set pair [expr {2 * $width + $channel}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set row_left [expr {($core_left + $core_right - 4 * $pair) / 2}]
set row_left [expr {0.054 * round($row_left / 0.054)}]

# Flush with the core's top edge, with the M4 pins on M4 tracks
set y [expr {0.048 * floor(($core_top - $height) / 0.048)}]

foreach {west east} $srams index {0 1 2 3} {
  set x [expr {$row_left + $index * $pair}]
  place_macro -macro_name $west -location [list $x $y] -orientation MY
  place_macro -macro_name $east -location [list [expr {$x + $width + $channel}] $y] -orientation R0
}

foreach name $srams {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "SRAM %s at %.3f %.3f %s" $name [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
