# Placement regions of the spine units, from the instance hierarchy

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set part_height [expr {double([[[ord::get_db] findMaster mub_part] getHeight]) / $dbu}]
set spine_bottom $part_height
set spine_top [expr {$height - $part_height}]
set middle_x [expr {$width / 2}]
set middle_y [expr {($spine_bottom + $spine_top) / 2}]

# Bus strips end 8 um before the west edge of bank pair 1 (and mirrored)
set bank_width [expr {double([[[ord::get_db] findMaster fakeram_256x128] getWidth]) / $dbu}]
set pair [expr {2 * $bank_width + $::env(MUB_BANK_CHANNEL)}]
set strip_east [expr {$width * 3 / 8 - $pair / 2 - 8}]
set strip_west [expr {$strip_east - 6}]

# Region name, box in um and instance name patterns. Ingress sits at the
# west end beside its pins, bus stage 1 in the west third and stage 2 in the
# east third (each a narrow strip in the gap before the next bank pair), the
# AXI engine and cache in the middle under the north channel, and the APB
# port in the middle near the south channel.
#
# The global placer takes every region's area away from the cells outside
# all regions, so each box is sized to its cells at 25 to 35% and no larger.
# Boxes as large as the plan's thirds left the rest of the spine at 75%
# (GPL-0302) and did not converge.
set regions [list \
  ingress [list 2 $middle_y 28 $spine_top] {u_ingress/*} \
  bus_stage1 [list $strip_west $spine_bottom $strip_east $spine_top] {u_dma/stage1_* u_dma/u_icg_stage1*} \
  bus_stage2 [list [expr {$width - $strip_east}] $spine_bottom [expr {$width - $strip_west}] $spine_top] \
    {u_dma/stage2_* u_dma/dma_out_* u_dma/u_icg_stage2*} \
  engine [list [expr {$middle_x - 28}] [expr {$middle_y - 10}] [expr {$middle_x + 28}] $spine_top] \
    {u_axi/* u_cache/*} \
  apb [list [expr {$middle_x - 28}] $spine_bottom [expr {$middle_x + 28}] [expr {$spine_bottom + 24}]] {u_apb/*}]

foreach {name box patterns} $regions {
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "Region %s: %.1f %.1f %.1f %.1f um, %d cells" $name $x0 $y0 $x1 $y1 $members]
}
