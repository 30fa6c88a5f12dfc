"""Bad input for scripts/cell_mix.py: every cell with an SLVT twin swapped to it.

    openroad -python -exit tests/cases/cell_mix_slvt_swap.py IN.odb OUT.odb
"""

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}

swapped = 0
for inst in db.getChip().getBlock().getInsts():
    name = inst.getMaster().getName()
    for flavour in ("_ASAP7_75t_R", "_ASAP7_75t_L"):
        twin = masters.get(name.replace(flavour, "_ASAP7_75t_SL")) if name.endswith(flavour) else None
        if twin is not None and inst.swapMaster(twin):
            swapped += 1

print(f"{swapped} cells swapped to SLVT")
odb.write_db(db, sys.argv[2])
