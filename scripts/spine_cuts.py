"""Nets that cross each vertical cut through the spine of a mub_top database (openroad -python)."""

import sys

import odb


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    width = block.getDieArea().xMax() / dbu

    # span in x of each signal net's pins
    spans = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        xs = []
        for iterm in net.getITerms():
            found, x, y = iterm.getAvgXY()
            if found:
                xs.append(x / dbu)
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                box = pin.getBBox()
                xs.append((box.xMin() + box.xMax()) / 2 / dbu)
        if len(xs) > 1:
            spans.append((min(xs), max(xs)))
    if not spans:
        print("no signal nets")
        return 1

    # cuts every 2 um, 10 um in from either edge
    worst_x, worst_count = 0.0, -1
    for step in range(5, int(width / 2) - 4):
        x = 2.0 * step
        count = sum(1 for low, high in spans if low < x < high)
        if count > worst_count:
            worst_x, worst_count = x, count
        print(f"cut x = {x:6.1f} um: {count} nets")
    print(f"worst cut x = {worst_x:.1f} um: {worst_count} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
