# Supply feed points of the partition for sign-off: where the top's M7
# straps land on the partition's M6 straps, in the coordinates of the NW
# placement. Prints the [power] sources lines of signoff/mub_part.toml.
# openroad -exit landing_points_part.tcl with PART_DB and TOP_DB set

proc straps {block net layer} {
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set part_db [odb::dbDatabase_create]
odb::read_db $part_db $::env(PART_DB)
set part [[$part_db getChip] getBlock]
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(TOP_DB)
set top [[$top_db getChip] getBlock]
set dbu [$top getDbUnitsPerMicron]

set placed [$top findInst u_part_nw]
if {$placed eq "NULL" || [$placed getOrient] ne "R0"} {
  utl::error FLW 211 "The top has no u_part_nw in R0."
}
lassign [$placed getLocation] origin_x origin_y
set width [[$placed getBBox] getDX]

foreach net {VDD VSS} {
  set points {}
  foreach m7 [straps $top $net M7] {
    lassign $m7 x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2 - $origin_x}]
    if {$x < 0 || $x > $width} {
      continue
    }
    foreach m6 [straps $part $net M6] {
      lassign $m6 u0 v0 u1 v1
      set y [expr {($v0 + $v1) / 2}]
      if {$x < $u0 || $x > $u1 || $y + $origin_y < $y0 || $y + $origin_y > $y1} {
        continue
      }
      lappend points [format {["M6", %.3f, %.3f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  if {![llength $points]} {
    utl::error FLW 212 "No M7 strap of $net lands on the partition."
  }
  puts "sources.$net = \["
  for {set i 0} {$i < [llength $points]} {incr i 4} {
    puts "  [join [lrange $points $i [expr {$i + 3}]] {, }],"
  }
  puts "\]"
  utl::info FLW 213 "$net: [llength $points] landing points"
}
