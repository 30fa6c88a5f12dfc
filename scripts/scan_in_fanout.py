"""Fan-out of the scan_in ports of a placed or routed level.

The func SDC of mub_top declares the setup paths from scan_in false, because
scan_en holds every scan mux on D there. That holds only while the ports feed
nothing but SI pins (and, at the top, the partitions' scan_in pins, which
this script checks on the partition's own database). Run with openroad:

  openroad -python -no_splash -exit scripts/scan_in_fanout.py LEVEL DATABASE [--plant]

--plant ties a flop's D pin to the first scan_in net in memory, to see the
check fail.
"""

import sys

import odb

PASS_THROUGH = ("BUF", "INV", "HB")


def sinks_of(net, seen):
    """Input pins reached from a net through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith(PASS_THROUGH) and not inst.getMaster().isBlock():
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    if output.getNet().getName() not in seen:
                        seen.add(output.getNet().getName())
                        found += sinks_of(output.getNet(), seen)
            continue
        found.append(iterm)
    return found


def main():
    args = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
    plant = "--plant" in sys.argv
    if len(args) != 2 or args[0] not in ("mub_part", "mub_top"):
        print("usage: scan_in_fanout.py mub_part|mub_top DATABASE [--plant]")
        print("FAIL")
        sys.exit(1)
    level, path = args
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        print(f"cannot read {path}: {error}")
        print("FAIL")
        sys.exit(1)
    block = db.getChip().getBlock()
    ports = sorted((term for term in block.getBTerms() if term.getName().startswith("scan_in[")),
                   key=lambda term: term.getName())
    if not ports:
        print(f"{level}: no scan_in ports in {path}")
        print("FAIL")
        sys.exit(1)

    if plant:
        victim = next(inst for inst in block.getInsts()
                      if inst.getMaster().getName().startswith("SDFH") and inst.findITerm("D") is not None)
        d_pin = victim.findITerm("D")
        d_pin.disconnect()
        d_pin.connect(ports[0].getNet())
        print(f"planted: {victim.getName()}/D on {ports[0].getName()}")

    bad = []
    for port in ports:
        counts = {"SI": 0, "partition scan_in": 0}
        net = port.getNet()
        for iterm in sinks_of(net, {net.getName()}):
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().isBlock() and inst.getMaster().getName() == "mub_part" \
                    and pin.startswith("scan_in") and level == "mub_top":
                counts["partition scan_in"] += 1
            elif pin == "SI":
                counts["SI"] += 1
            else:
                bad.append(f"{port.getName()} -> {inst.getName()}/{pin}")
        total = sum(counts.values())
        print(f"{port.getName():12s} SI pins {counts['SI']:2d}  partition scan_in pins "
              f"{counts['partition scan_in']:2d}")
        if total == 0:
            bad.append(f"{port.getName()} feeds nothing")

    for line in bad[:20]:
        print(f"  other sink: {line}")
    print("FAIL" if bad else "PASS")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
