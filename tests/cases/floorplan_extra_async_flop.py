"""Bad input for scripts/check_floorplan.py: a flop with an asynchronous reset that the RTL does not have.

    openroad -python -exit tests/cases/floorplan_extra_async_flop.py IN.odb OUT.odb
"""

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
master = db.findMaster("DFFASRHQNx1_ASAP7_75t_R")
odb.dbInst_create(block, master, "u_cache/extra_clear_q")
print("u_cache/extra_clear_q added")
odb.write_db(db, sys.argv[2])
