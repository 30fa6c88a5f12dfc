# Top final report

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# Grid vias wider than their landing
# Where an M8 strap over an east partition starts a few nm inside the edge
# of an M9 strap in the channel, the grid generator still places a V8 array
# of the full cut width, which then reaches past the M9 edge (V8.AUX.1 in
# the DRC deck). The strap meets other M9 straps every 4 um, so such a via
# carries almost nothing and is removed.
proc boxes_on {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc covered {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set removed 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set m8 [boxes_on $net M8]
  set m9 [boxes_on $net M9]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M8" || [[$via getTopLayer] getName] ne "M9"} {
        continue
      }
      set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![covered $extent $m8] || ![covered $extent $m9]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "FIGURE finish V8 arrays past their M8 or M9 strap removed $removed"
