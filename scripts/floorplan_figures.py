"""Partition utilization and row channels of the assembled mub_top (openroad -python)."""

import argparse
import pathlib
import sys

import odb

UTILIZATION_TARGET = 54.0
UTILIZATION_TOLERANCE = 0.5
ASPECT_TARGET = 1.5
ASPECT_TOLERANCE = 0.05
CHANNEL_MAX_UM = 12.0
PARTITIONS = {"u_part_nw": "R0", "u_part_ne": "R0", "u_part_sw": "MX", "u_part_se": "MX"}
ROWS = [("north", "u_part_nw", "u_part_ne"), ("south", "u_part_sw", "u_part_se")]
PHYSICAL_PREFIXES = ("FILLER", "DECAP")


class Verdict:
    def __init__(self):
        self.failed = []

    def check(self, name, passed):
        if not passed:
            self.failed.append(name)


def read_block(path):
    if not pathlib.Path(path).is_file():
        return None
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None or database.getChip() is None:
        return None
    return database.getChip().getBlock()


def box_um(rect, dbu):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True, help="the partition's database, routed for sign-off")
    parser.add_argument("--top", required=True, help="the top's database")
    args = parser.parse_args()
    verdict = Verdict()

    part = read_block(args.part)
    top = read_block(args.top)
    if part is None or top is None:
        print(f"cannot read {args.part if part is None else args.top}")
        print("FAIL")
        return 1
    for path in (args.part, args.top):
        stage = pathlib.Path(path).name[:1]
        if stage not in ("5", "6"):
            print(f"note: {path} is not routed, so cells may still grow")

    # partition utilization
    # Standard cells with taps plus macros, over the core. Fill and decap
    # cells only take space that placement left, so they count as free.
    dbu = part.getDbUnitsPerMicron()
    core = box_area(box_um(part.getCoreArea(), dbu))
    die = box_um(part.getDieArea(), dbu)
    cells = 0.0
    taps = 0.0
    macros = 0.0
    for inst in part.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        elif master.getType() == "CORE_WELLTAP":
            taps += area
        elif not master.getName().startswith(PHYSICAL_PREFIXES):
            cells += area
    utilization = 100.0 * (cells + taps + macros) / core
    print(f"partition {args.part}")
    print(f"  die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {core:.0f} um2")
    print(f"  cells {cells:.0f} um2, taps {taps:.0f} um2, macros {macros:.0f} um2")
    print(f"  utilization {utilization:.1f}%, target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.1f}")
    verdict.check("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE)

    # partition placements in the top
    dbu = top.getDbUnitsPerMicron()
    width = die[2] - die[0]
    height = die[3] - die[1]
    boxes = {}
    print(f"top {args.top}")
    for name, orient in PARTITIONS.items():
        inst = top.findInst(name)
        if inst is None or not inst.getMaster().isBlock():
            print(f"  {name} missing")
            verdict.check(name, False)
            continue
        box = box_um(inst.getBBox(), dbu)
        boxes[name] = box
        # A footprint that differs from the partition's die means that the top
        # was built on another abstract than this database.
        same = abs(box[2] - box[0] - width) < 0.001 and abs(box[3] - box[1] - height) < 0.001
        print(f"  {name} {inst.getOrient()} at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})"
              f"{'' if same else ', footprint differs from the partition die'}")
        verdict.check(f"{name} footprint", same)
        verdict.check(f"{name} orientation", str(inst.getOrient()) == orient)

    # channels between the partitions of a row
    for row, west, east in ROWS:
        if west not in boxes or east not in boxes:
            verdict.check(f"{row} channel", False)
            continue
        channel = boxes[east][0] - boxes[west][2]
        level = abs(boxes[east][1] - boxes[west][1]) < 0.001
        print(f"  {row} channel {channel:.3f} um, at most {CHANNEL_MAX_UM:.0f}"
              f"{'' if level else ', partitions not level'}")
        verdict.check(f"{row} channel", 0.0 < channel <= CHANNEL_MAX_UM and level)

    if "u_part_nw" in boxes and "u_part_sw" in boxes:
        print(f"  spine between the rows {boxes['u_part_nw'][1] - boxes['u_part_sw'][3]:.3f} um")

    # outline of the subsystem
    top_die = box_um(top.getDieArea(), dbu)
    aspect = (top_die[2] - top_die[0]) / (top_die[3] - top_die[1])
    print(f"  die {top_die[2] - top_die[0]:.3f} x {top_die[3] - top_die[1]:.3f} um, "
          f"{aspect:.3f} wide to tall, target {ASPECT_TARGET} +- {ASPECT_TOLERANCE}")
    verdict.check("aspect", abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE)

    if verdict.failed:
        print("failed: " + ", ".join(verdict.failed))
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"error: {error!r}")
        print("FAIL")
        sys.exit(1)
