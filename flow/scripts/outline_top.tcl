# Top outline from the partition's size

set db [ord::get_db]
set part [$db findMaster mub_part]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set part_width [expr {double([$part getWidth]) / $dbu}]
set part_height [expr {double([$part getHeight]) / $dbu}]
set bank_height [expr {double([[$db findMaster fakeram_256x128] getHeight]) / $dbu}]

# Two partitions and their channel side by side; two partitions and the
# spine (corridor, bank row, corridor) on top of each other. The core is the
# die, so both are rounded up to whole sites (0.054 um) and rows (0.27 um).
# The east partitions start on the 0.048 um grid of their M5 pins, at the
# last grid line that keeps the channel within MUB_CHANNEL.
set east_x [expr {0.048 * floor(($part_width + $::env(MUB_CHANNEL)) / 0.048 + 1e-6)}]
set width [expr {0.054 * ceil(($east_x + $part_width) / 0.054 - 1e-6)}]
set spine [expr {$bank_height + 2 * $::env(MUB_CORRIDOR)}]
set spine [expr {0.27 * ceil($spine / 0.27 - 1e-6)}]
set height [expr {2 * $part_height + $spine}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts "Top outline: partition [format %.3f $part_width] x [format %.3f $part_height] um,\
  spine [format %.1f $spine] um, die $::env(DIE_AREA)"
