# Free the layers that steered the top grid

set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M5 M6 M7}} {
    odb::dbObstruction_destroy $obstruction
  }
}
