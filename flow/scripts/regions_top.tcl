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

# Region name, box in um and instance name patterns. Ingress sits at the
# west end, bus stage 1 in the west third and stage 2 in the east third, the
# AXI engine and cache in the middle under the north channel, and the APB
# port in the middle near the south channel.
set regions [list \
  ingress [list 0 $spine_bottom 30 $spine_top] {u_ingress/*} \
  bus_stage1 [list 30 $spine_bottom [expr {$width / 3}] $spine_top] {u_dma/stage1_* u_dma/u_icg_stage1*} \
  bus_stage2 [list [expr {2 * $width / 3}] $spine_bottom $width $spine_top] {u_dma/stage2_* u_dma/dma_out_* u_dma/u_icg_stage2*} \
  engine [list [expr {$middle_x - 30}] $middle_y [expr {$middle_x + 30}] $spine_top] {u_axi/* u_cache/*} \
  apb [list [expr {$middle_x - 30}] $spine_bottom [expr {$middle_x + 30}] $middle_y] {u_apb/*}]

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
