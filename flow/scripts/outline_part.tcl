# Partition outline from the synthesized netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Cell and macro area as synthesized
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx(\d)_(.*)$} [$master getName] -> edge drive suffix]} {
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    set scan_area [expr {$scan_area + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}

# The utilization target counts the routed partition. Scan comes next in
# this stage, and the tree, repair, hold buffers and taps after it; the
# routed cells and taps come to MUB_ROUTED_FACTOR times the synthesized
# cells with their scan twins.
set routed_area [expr {($cell_area + $scan_area) * $::env(MUB_ROUTED_FACTOR)}]

set margin $::env(MUB_CORE_MARGIN)
set die_width $::env(MUB_DIE_WIDTH)
set core_width [expr {$die_width - 2 * $margin}]
set row_height 0.27
set core_height [expr {($routed_area + $macro_area) / ($::env(MUB_UTILIZATION) * $core_width)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

# The SRAM row needs 42 um plus its keep-out, and the logic band at least 20 um.
set core_height [expr {max($core_height, 64.8)}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts "Partition outline: cells $cell_area um2 synthesized, [format %.0f $scan_area] um2 for scan,\
  [format %.0f $routed_area] um2 expected routed, macros [format %.0f $macro_area] um2"
puts "Partition outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
