"""Floorplan and scan check of a placed or routed mub_part or mub_top.

    openroad -python -exit scripts/check_floorplan.py LEVEL DATABASE [--config CONFIG]

LEVEL is mub_part or mub_top, DATABASE an .odb of the flow, and CONFIG the
level's flow settings (default flow/LEVEL/config.mk). The exit code is 1 when
any item fails.
"""

import argparse
import pathlib
import re
import sys
import tomllib

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Partition utilization from the requirements, judged on the routed partition.
# Half a point either side is what one row of the core changes it by.
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.005

# The subsystem is about 1.5 times as wide as tall.
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05

CHANNEL_MAX_UM = 12.0
CHAINS = {"mub_part": 2, "mub_top": 9}
# Flops with an asynchronous set or reset have no scan twin in the kit. The
# top clears the AXI valids with them and asserts the APB request's clear,
# through two synchronizers (2 + 3 + 2); each such flop must be one of these.
ASYNCHRONOUS_FLOPS = {
    "mub_part": [],
    "mub_top": ["u_axi_valid_clear_sync.stage1_n", "u_axi_valid_clear_sync.stage2_n",
                "u_axi.arvalid_n_q", "u_axi.awvalid_n_q", "u_axi.wvalid_n_q",
                "u_apb.u_request_clear_sync.stage1_n", "u_apb.u_request_clear_sync.stage2_n"],
}
KEEPOUT_MIN_UM = 1.0
MACRO_ORIENTATIONS = {"R0", "MY", "MX", "R180"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Pin sides at the top, by name prefix; the first match wins
TOP_SIDES = [
    ("upd_", "west"),
    ("dma_in_", "west"),
    ("dma_out_", "east"),
    ("m_axi_", "north"),
    ("apb_", "south"),
    ("scan_", "south"),
    ("clk", "west"),
    ("rst_n", "west"),
    ("pclk", "south"),
    ("presetn", "south"),
]

FILL_PREFIXES = ("FILLER", "DECAP")


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {text}")
        if not passed:
            self.failed += 1


def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def rect_um(rect, dbu):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def side_of(box, die, tolerance=0.5):
    if box[1] <= die[1] + tolerance:
        return "south"
    if box[3] >= die[3] - tolerance:
        return "north"
    if box[0] <= die[0] + tolerance:
        return "west"
    if box[2] >= die[2] - tolerance:
        return "east"
    return "inside"


def pin_boxes(term, dbu):
    boxes = []
    for pin in term.getBPins():
        for box in pin.getBoxes():
            boxes.append((box.getTechLayer().getName(), rect_um(box, dbu)))
    return boxes


def is_flop(master_name):
    return re.match(r"(DFF|SDF)", master_name) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["mub_part", "mub_top"])
    parser.add_argument("database")
    parser.add_argument("--config")
    args = parser.parse_args()

    config = args.config or ROOT / "flow" / args.level / "config.mk"
    settings = read_settings(config)
    limits = tomllib.loads((ROOT / "signoff" / f"{args.level}.limits.toml").read_text())
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]

    database = odb.dbDatabase.create()
    odb.read_db(database, str(args.database))
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = rect_um(block.getDieArea(), dbu)
    core = rect_um(block.getCoreArea(), dbu)
    stage = pathlib.Path(args.database).name[:1]
    routed = stage in ("5", "6")
    report = Report()
    print(f"{args.level}: {args.database}, settings {config}")

    instances = list(block.getInsts())
    macros = [inst for inst in instances if inst.getMaster().isBlock()]
    cells = [inst for inst in instances
             if not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith(FILL_PREFIXES)]

    unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
    report.item("placed", not unplaced,
                f"{len(instances) - len(unplaced)} of {len(instances)} instances placed")

    # utilization of the partition
    if args.level == "mub_part":
        cell_area = sum(area(rect_um(inst.getBBox(), dbu)) for inst in cells)
        macro_area = sum(area(rect_um(inst.getBBox(), dbu)) for inst in macros)
        measured = (cell_area + macro_area) / area(core)
        target = float(settings.get("MUB_UTILIZATION", "nan"))
        report.item("utilization setting", abs(target - UTILIZATION) < 1e-6,
                    f"MUB_UTILIZATION {target}, target {UTILIZATION}")
        text = (f"{100 * measured:.1f}% of {area(core):.0f} um2 core "
                f"(cells and taps {cell_area:.0f} um2, macros {macro_area:.0f} um2)")
        if routed:
            report.item("utilization", abs(measured - UTILIZATION) <= UTILIZATION_TOLERANCE,
                        f"{text}, target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.1f}%")
        else:
            # Cells only grow after placement, so only an excess can be judged.
            report.item("utilization", measured <= UTILIZATION + UTILIZATION_TOLERANCE,
                        f"{text}; judged on the routed partition, here only an excess")

    # macro orientation and keep-out
    keepout_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    keepout_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    report.item("keep-out setting", min(keepout_x, keepout_y) >= KEEPOUT_MIN_UM,
                f"MACRO_ROWS_HALO {keepout_x} x {keepout_y} um, at least {KEEPOUT_MIN_UM}")
    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in macros
             if inst.getOrient() not in MACRO_ORIENTATIONS]
    report.item("macro orientation", not wrong,
                f"{len(macros)} macros in R0, MY, MX or R180" if not wrong else ", ".join(wrong))

    boxes = [(inst.getName(), rect_um(inst.getBBox(), dbu)) for inst in macros]
    intruders = []
    for inst in cells:
        if not inst.isPlaced():
            continue
        cell = rect_um(inst.getBBox(), dbu)
        for name, box in boxes:
            if (cell[0] < box[2] + keepout_x - 1e-3 and cell[2] > box[0] - keepout_x + 1e-3
                    and cell[1] < box[3] + keepout_y - 1e-3 and cell[3] > box[1] - keepout_y + 1e-3):
                intruders.append(f"{inst.getName()} at {name}")
                break
    report.item("macro keep-out", not intruders,
                f"no cell within {keepout_x} x {keepout_y} um of a macro" if not intruders
                else f"{len(intruders)} cells, first {intruders[:3]}")

    overlaps = [f"{a[0]} and {b[0]}" for index, a in enumerate(boxes) for b in boxes[index + 1:]
                if a[1][0] < b[1][2] and b[1][0] < a[1][2] and a[1][1] < b[1][3] and b[1][1] < a[1][3]]
    outside = [name for name, box in boxes
               if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]]
    report.item("macro overlap", not overlaps and not outside,
                "macros apart and inside the core" if not overlaps and not outside
                else f"overlapping {overlaps[:3]}, outside the core {outside[:3]}")

    # partitions at the top
    if args.level == "mub_top":
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        report.item("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                    f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {aspect:.3f} wide to tall, "
                    f"target {ASPECT} +- {ASPECT_TOLERANCE}")
        partitions = {inst.getName(): inst for inst in macros if inst.getMaster().getName() == "mub_part"}
        expected = {"u_part_nw": "R0", "u_part_ne": "R0", "u_part_sw": "MX", "u_part_se": "MX"}
        found = {name: partitions[name].getOrient() if name in partitions else "missing"
                 for name in expected}
        report.item("partitions", found == expected and len(partitions) == 4,
                    ", ".join(f"{name} {orient}" for name, orient in found.items()))
        for west, east in (("u_part_nw", "u_part_ne"), ("u_part_sw", "u_part_se")):
            if west not in partitions or east not in partitions:
                continue
            left = rect_um(partitions[west].getBBox(), dbu)
            right = rect_um(partitions[east].getBBox(), dbu)
            channel = right[0] - left[2]
            report.item(f"channel {west[-2:]}-{east[-2:]}", 0 < channel <= CHANNEL_MAX_UM,
                        f"{channel:.2f} um, at most {CHANNEL_MAX_UM}")
        north = [rect_um(partitions[name].getBBox(), dbu) for name in ("u_part_nw", "u_part_ne")
                 if name in partitions]
        south = [rect_um(partitions[name].getBBox(), dbu) for name in ("u_part_sw", "u_part_se")
                 if name in partitions]
        if north and south:
            report.item("partition rows",
                        all(box[3] >= die[3] - 5 for box in north) and all(box[1] <= die[1] + 5 for box in south),
                        "NW and NE along the north edge, SW and SE along the south edge")

    # signal and supply pins
    misplaced = []
    high = []
    supply = []
    for term in block.getBTerms():
        boxes_of_pin = pin_boxes(term, dbu)
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND"):
            layers = {layer for layer, _ in boxes_of_pin}
            if layers != {supply_layer}:
                supply.append(f"{name} on {sorted(layers)}")
            continue
        if not boxes_of_pin:
            misplaced.append(f"{name} not placed")
            continue
        layer, box = boxes_of_pin[0]
        if LAYERS.index(layer) > LAYERS.index(top_layer):
            high.append(f"{name} on {layer}")
        side = side_of(box, die)
        if args.level == "mub_part":
            wanted = "south"
            if layer != "M5":
                misplaced.append(f"{name} on {layer}")
        else:
            wanted = next((want for prefix, want in TOP_SIDES if name.startswith(prefix)), "any")
        if wanted != "any" and side != wanted:
            misplaced.append(f"{name} {side}, wanted {wanted}")
    report.item("pin sides", not misplaced,
                "every signal pin on its edge" if not misplaced else f"{len(misplaced)}: {misplaced[:4]}")
    report.item("supply pins", not supply, f"on {supply_layer}" if not supply else ", ".join(supply))

    if args.level == "mub_part":
        clock = pin_boxes(block.findBTerm("clk"), dbu)
        middle = (die[0] + die[2]) / 2
        offset = abs((clock[0][1][0] + clock[0][1][2]) / 2 - middle) if clock else float("inf")
        report.item("clock pin", offset <= 1.0, f"clk {offset:.2f} um from the middle of the spine edge")

    # routing layers
    max_layer = settings.get("MAX_ROUTING_LAYER", "")
    report.item("routing layer setting", max_layer == top_layer,
                f"MAX_ROUTING_LAYER {max_layer or 'unset'}, limit {top_layer}")
    report.item("pin layers", not high, f"no signal pin above {top_layer}" if not high else ", ".join(high[:4]))
    if routed:
        wires_above = set()
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            for shape in net.getWire().getShapes() if hasattr(net.getWire(), "getShapes") else []:
                layer = shape.getTechLayer()
                if layer is not None and layer.getName() in LAYERS \
                        and LAYERS.index(layer.getName()) > LAYERS.index(top_layer):
                    wires_above.add(net.getName())
        report.item("routed layers", not wires_above,
                    f"no signal wire above {top_layer}" if not wires_above else f"{len(wires_above)} nets")

    # scan flops
    flops = [inst for inst in instances if is_flop(inst.getMaster().getName())]
    asynchronous = [inst.getName() for inst in flops if inst.getMaster().getName().startswith("DFFASRHQN")]
    plain = [inst.getName() for inst in flops
             if inst.getMaster().getName().startswith("DFF") and inst.getName() not in asynchronous]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
    floating = [inst.getName() for inst in scan
                if inst.findITerm("SE").getNet() is None or inst.findITerm("SI").getNet() is None]
    report.item("scan flops", bool(scan) and not plain and not floating,
                f"{len(scan)} scan flops, {len(plain)} plain, {len(floating)} with SE or SI open")
    expected = ASYNCHRONOUS_FLOPS[args.level]
    plain_name = lambda name: name.replace("\\", "").replace("/", ".").split("$")[0]
    unexpected = [name for name in asynchronous if plain_name(name) not in expected]
    absent = [name for name in expected if name not in {plain_name(other) for other in asynchronous}]
    report.item("flops outside the chains", not unexpected and not absent,
                f"{len(asynchronous)} with an asynchronous set or reset (want {len(expected)})"
                + (f"; unexpected {unexpected[:4]}" if unexpected else "")
                + (f"; missing {absent[:4]}" if absent else ""))

    # scan chains, as the stitch wrote them beside the database
    own_loop = [inst.getName() for inst in scan
                if inst.findITerm("SI").getNet() is not None
                and inst.findITerm("SI").getNet() == inst.findITerm("QN").getNet()]
    chain_file = pathlib.Path(args.database).parent / "scan_chains.txt"
    chains = []
    flops_in_chains = set()
    if chain_file.exists():
        for line in chain_file.read_text().splitlines():
            words = line.split()
            if words and words[0] == "chain":
                chains.append(words)
            elif words and words[0] == "flop":
                flops_in_chains.add(words[1])
    missing = [inst.getName() for inst in scan
               if inst.getName() not in flops_in_chains and inst.getName().replace("\\", "") not in flops_in_chains]
    report.item("scan chains", len(chains) == CHAINS[args.level] and not own_loop and not missing,
                f"{len(chains)} chains (want {CHAINS[args.level]}), {len(scan) - len(missing)} of "
                f"{len(scan)} scan flops in them, {len(own_loop)} unstitched"
                + ("" if chain_file.exists() else f"; no {chain_file.name}"))

    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} items failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
