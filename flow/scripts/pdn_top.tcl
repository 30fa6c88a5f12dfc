# Top power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set part_height [expr {double([[[ord::get_db] findMaster mub_part] getHeight]) / $dbu}]

# West end, lowest middle, east end and highest middle of the partition's
# VDD rails, as drawn
proc part_rails {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach mpin [[[[ord::get_db] findMaster mub_part] findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend xs [$box xMin] [$box xMax]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  return [lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] {expr {double($value) / $dbu}}]
}

# Blockages steer pdngen, and pdn_band.tcl removes them once the grid is
# built. M5 and M6 straps stay in the spine, since the partitions bring their
# own. M7 is kept clear over the middle of each partition row, where the AXI
# and APB signals come down to the spine.
proc keep_out {layer x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

set band $::env(MUB_M7_BAND)
set middle [expr {$width / 2}]
# The M5 and M6 blockages stop 0.6 um short of the spine, so that the rails
# on its edge rows still get their vias.
foreach {y0 y1 inner0 inner1} [list 0 $part_height 0 [expr {$part_height - 0.6}] \
    [expr {$height - $part_height}] $height [expr {$height - $part_height + 0.6}] $height] {
  keep_out M5 0 $inner0 $width $inner1
  keep_out M6 0 $inner0 $width $inner1
  keep_out M7 [expr {$middle - $band}] $y0 [expr {$middle + $band}] $y1
}

# Spine rails and M5, M6 straps; M7 every 12 um a rail and M8 every 10 um
# over the spine; M9 over the whole die, whose straps are the block's supply
# pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps alternate between the rails every 6 um, and one sits 1 um
# outside the west edge of the band (pdngen moves straps by up to 0.27 um and
# drops one that touches a blockage). On a partition's M6 straps the last
# landing of each rail is then at most 20 um from the partition's inner end.
set m7_offset [expr {fmod($middle - $band - 1.0, 12.0) - 0.272}]
if {$m7_offset < 0} {
  set m7_offset [expr {$m7_offset + 12.0}]
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 5.456 -pitch 12.0 -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 5.0

# The static analysis draws each partition's current from the middle of its
# M6 rails. So an M9 strap of each rail lies 1 um from that middle, and the
# 4 um pitch keeps the east partitions within 0.02 um of the same places.
# pdngen lays VSS first, at the offset, in every stripe set here.
set part_middle [expr {([lindex [part_rails] 0] + [lindex [part_rails] 2]) / 2}]
set m9_offset [expr {fmod($part_middle - 1.0, 4.0)}]
add_pdn_stripe -grid core -layer M9 -width 1.0 -spacing 1.0 -pitch 4.0 -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Each partition draws about 105 mA through its M6 rails, which come in
# VDD and VSS pairs 0.384 um apart every 5.4 um. Dense M7 straps sit either
# side of the rails' middle, and an M8 strap of each rail lies 1.15 um off
# its own rail, above VDD and below VSS as drawn, so that a via stack reaches
# M9 in a short step from every landing. The south row is mirrored, so the
# M8 offsets are set per orientation.
set m7_offset [expr {fmod($part_middle - 0.3, 1.232)}]
foreach orient {R0 MX} {
  set rails [part_rails]
  set rail [expr {$orient eq "R0" ? [lindex $rails 1] : $part_height - [lindex $rails 3]}]
  set m8_offset [expr {$orient eq "R0" ? $rail - 1.55 : $rail + 1.55}]
  set m8_offset [expr {fmod($m8_offset + 5.4, 5.4)}]
  define_pdn_grid -name partition_$orient -voltage_domains CORE -macro -cells mub_part -orient $orient
  add_pdn_stripe -grid partition_$orient -layer M7 -width 0.544 -spacing 0.072 -pitch 1.232 -offset $m7_offset
  add_pdn_stripe -grid partition_$orient -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset $m8_offset
  add_pdn_connect -grid partition_$orient -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid partition_$orient -layers {M7 M8}
  add_pdn_connect -grid partition_$orient -layers {M8 M9} -cut_pitch 0.114
}

# Page banks: M4 rails to the M5 straps that cross them
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 MY MX R180} -halo {2 2 2 2}
add_pdn_connect -grid bank -layers {M4 M5}
