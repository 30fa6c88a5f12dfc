"""Hold-buffer area and SLVT share of a database (openroad -python)."""

import argparse
import pathlib
import re
import sys

import odb


def physical_only(master):
    kind = master.getType()
    return (kind in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or kind.startswith("ENDCAP")
            or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")))


def is_hold_buffer(inst):
    # Hold repair names its buffers hold<N>, under the instance's module path
    # when the database keeps hierarchy, and the top's last repair names its
    # own eco_last_hold_<N>_. Delay cells (HB*) serve only hold.
    leaf = re.split(r"[/.]", inst.getName())[-1]
    return (leaf.startswith(("hold", "eco_last_hold"))
            or inst.getMaster().getName().startswith("HB"))


def main():
    # Fill, decap and tap cells count in neither figure.
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--hold-max", type=float, default=10.0)
    parser.add_argument("--slvt-max", type=float, default=35.0)
    args = parser.parse_args()

    if not pathlib.Path(args.database).is_file():
        print(f"FAIL no database {args.database}")
        return 1
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.database) is None or db.getChip() is None:
        print(f"FAIL cannot read {args.database}")
        return 1
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    cells = 0
    slvt = 0
    cell_area = 0.0
    hold_area = 0.0
    hold_cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or physical_only(master):
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        cells += 1
        cell_area += area
        if master.getName().endswith("_ASAP7_75t_SL"):
            slvt += 1
        if is_hold_buffer(inst):
            hold_cells += 1
            hold_area += area

    if cells == 0:
        print("FAIL no standard cells in the database")
        return 1

    hold_pct = 100.0 * hold_area / cell_area
    slvt_pct = 100.0 * slvt / cells
    print(f"database {args.database}")
    print(f"cells {cells} area_um2 {cell_area:.1f}")
    print(f"hold_buffers {hold_cells} area_um2 {hold_area:.1f} share_pct {hold_pct:.2f} max {args.hold_max}")
    print(f"slvt_cells {slvt} share_pct {slvt_pct:.2f} max {args.slvt_max}")

    failed = False
    if hold_pct >= args.hold_max:
        print("FAIL hold-buffer area")
        failed = True
    if slvt_pct > args.slvt_max:
        print("FAIL SLVT share")
        failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


try:
    sys.exit(main())
except Exception as error:
    print(f"error: {error!r}")
    print("FAIL")
    sys.exit(1)
