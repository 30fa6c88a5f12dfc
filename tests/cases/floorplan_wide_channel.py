"""Bad input for scripts/floorplan_figures.py: the east partitions moved 5 um east.

    openroad -python -exit tests/cases/floorplan_wide_channel.py IN.odb OUT.odb
"""

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
shift = 5 * block.getDbUnitsPerMicron()
for name in ("u_part_ne", "u_part_se"):
    inst = block.findInst(name)
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + shift, y)
    inst.setPlacementStatus("FIRM")
    print(f"{name} moved to x {(x + shift) / block.getDbUnitsPerMicron():.3f} um")
odb.write_db(db, sys.argv[2])
