# Free the layers that steered the top grid, and keep the supply pins on M9

set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M5 M6 M7}} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Supply pins on M9 only. Because the core is the die, pdngen also makes
# slivers at the die edge into pins wherever a rail or strap ends there.
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        odb::dbBox_destroy $box
      }
    }
  }
}
