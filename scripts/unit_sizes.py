#!/usr/bin/env python3
"""Cells and register bits per unit of a synthesized netlist, printed as the size tables of the design plan."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

# A unit holds the cells of the named instances and its register groups:
# (label, name patterns, shape). The shape is checked against the bits found,
# so a change of width stops the script. Registers that no group names are
# listed as the unit's control and status.
TOP_UNITS = [
    ("Ingress", ("u_ingress",), [
        ("port buffer entries", ["u_ingress.entry_data[*]"], (2, 64)),
        ("corridor hop records", ["u_ingress.u_hop_*.in_data[*]"], (4, 64)),
        ("steering register", ["u_ingress.steer_data[*]"], (64,)),
        ("parity capture", ["u_ingress.parity_record[*]"], (64,)),
        ("credit counters", ["u_ingress.credit_count[*]"], (4, 4)),
    ]),
    ("DMA bus stages", ("u_dma",), [
        ("two stages of write data", ["u_dma.stage1_data[*]", "u_dma.dma_out_data[*]"], (2, 288)),
    ]),
    ("AXI engine", ("u_axi",), [
        ("write-back word buffer", ["u_axi.buffer_q[*]"], (6, 128)),
        ("read beat, W data, skid and bank write data",
         ["u_axi.beat_data_q[*]", "u_axi.m_axi_wdata[*]", "u_axi.skid_data_q[*]", "u_axi.eng_wdata[*]"], (4, 128)),
        ("AR and AW addresses", ["u_axi.m_axi_araddr[*]", "u_axi.m_axi_awaddr[*]"], (2, 28)),
    ]),
    ("Page cache", ("u_cache",), [
        ("tags", ["u_cache.tag_q[*]"], (8, 18)),
        ("owners and LRU ranks", ["u_cache.owner_q[*]", "u_cache.rank_q[*]"], (8, 8)),
        ("requested segments", ["u_cache.seg_q[*]"], (4, 18)),
    ]),
    ("APB port and registers", ("u_apb",), [
        ("event counters", ["u_apb.u_regs.g_counter[*].count_byte[*]", "u_apb.u_regs.batches[*]"], (5, 32)),
        ("request and response words", ["u_apb.request_wdata[*]", "u_apb.response_data[*]", "u_apb.apb_prdata[*]"], (3, 32)),
    ]),
    ("Top-level reset and corridor registers", ("", "u_reset_sync"), [
        ("corridor timeouts", ["corridor_timeout[*]"], (4, 16)),
    ]),
    ("Crossbar, corridor stage", ("u_xbar",), [
        ("write data", ["u_xbar.part_wdata_q[*]"], (4, 128)),
        ("address, request, write", ["u_xbar.part_addr_q[*]", "u_xbar.part_req_q[*]", "u_xbar.part_we_q[*]"], (4, 10)),
    ]),
    ("Crossbar, bank input stage", ("u_xbar",), [
        ("write data", ["u_xbar.g_bank[*].wdata_q[*]"], (8, 128)),
        ("address, request, write, read tag",
         ["u_xbar.g_bank[*].addr_q[*]", "u_xbar.g_bank[*].req_q", "u_xbar.g_bank[*].we_q",
          "u_xbar.g_bank[*].dest_q[*]"], (8, 15)),
    ]),
    ("Crossbar, bank output stage", ("u_xbar",), [
        ("read data", ["u_xbar.bank_out_q[*]"], (8, 128)),
        ("read tags at the macro and output", ["u_xbar.g_bank[*].macro_dest_q[*]", "u_xbar.bank_out_dest_q[*]"], (8, 10)),
    ]),
    ("Crossbar, return stage", ("u_xbar",), [
        ("read data", ["u_xbar.ret_data_q[*]"], (5, 128)),
        ("read valid", ["u_xbar.*_rvalid"], (5,)),
    ]),
]

PART_UNITS = [
    ("Fill", ("u_fill",), [
        ("input queue", ["u_fill.queue_data[*]"], (8, 64)),
        ("input and buffer write registers", ["u_fill.in_data_q[*]", "u_fill.buffer_data[*]"], (2, 64)),
        ("first-digit bucket counters", ["u_fill.bucket_counts[*]"], (64, 9)),
    ]),
    ("Sort", ("u_sort",), [
        ("bucket offsets", ["u_sort.g_bucket[*].rotate_in[*]"], (64, 9)),
        ("next-digit bucket counters", ["u_sort.next_counts[*]"], (64, 9)),
        ("one-hot digit of the current and next record", ["u_sort.bucket_hot[*]", "u_sort.next_hot[*]"], (2, 64)),
        ("record and write data", ["u_sort.record[*]", "u_sort.write_data[*]"], (2, 64)),
    ]),
    ("Merge", ("u_merge",), [
        ("in-flight word slots", ["u_merge.slot_data[*]"], (6, 128)),
        ("slot words and lane masks", ["u_merge.slot_word[*]", "u_merge.slot_mask[*]"], (6, 12)),
        ("record queue and head", ["u_merge.queue[*]", "u_merge.head[*]"], (5, 61)),
        ("word read and write data", ["u_merge.rdata_q[*]", "u_merge.mem_wdata[*]"], (2, 128)),
    ]),
    ("Buffer select", ("u_bufsel",), [
        ("SRAM read data", ["u_bufsel.sram_data[*]"], (8, 64)),
        ("SRAM write data and address", ["u_bufsel.g_buffer[*].wdata_q[*]", "u_bufsel.g_buffer[*].addr_q[*]"], (4, 72)),
    ]),
    ("Control", ("u_ctrl",), []),
    ("Reset", ("",), []),
]

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out"}


def glob(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")


def read_netlist(netlist, top):
    with tempfile.TemporaryDirectory() as work:
        flat = os.path.join(work, "flat.json")
        script = (f"read_verilog {netlist}; hierarchy -top {top}; "
                  f"setattr -mod -unset keep_hierarchy; flatten; write_json {flat}")
        subprocess.run(["yosys", "-q", "-p", script], check=True)
        with open(flat) as handle:
            return json.load(handle)["modules"][top]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["mub_top", "mub_part"])
    parser.add_argument("netlist")
    args = parser.parse_args()

    units = TOP_UNITS if args.level == "mub_top" else PART_UNITS
    module = read_netlist(args.netlist, args.level)

    cells = {name: cell for name, cell in module["cells"].items() if "_ASAP7_" in cell["type"]}
    macros = {name: cell for name, cell in module["cells"].items()
              if "_ASAP7_" not in cell["type"] and not cell["type"].startswith("$")}

    def is_flop(cell):
        return re.match(r"(DFF|SDF)", cell["type"]) is not None

    def register_name(name):
        return re.sub(r"\$_\w+_$", "", name)

    def prefix(name):
        return name.split(".")[0] if "." in name else ""

    # registers into groups and units
    patterns = []
    for unit, _, groups in units:
        for label, names, shape in groups:
            patterns += [(glob(pattern), unit, label) for pattern in names]

    unit_of = {}
    group_bits = collections.Counter()
    for name, cell in cells.items():
        if not is_flop(cell):
            continue
        register = register_name(name)
        found = next(((unit, label) for regex, unit, label in patterns if regex.match(register)), None)
        if found is None:
            candidates = [unit for unit, scopes, _ in units if prefix(register) in scopes]
            if len(candidates) != 1:
                sys.exit(f"register {register} belongs to no single unit")
            found = (candidates[0], None)
        unit_of[name] = found[0]
        group_bits[found] += 1

    for unit, _, groups in units:
        for label, _, shape in groups:
            expected = 1
            for size in shape:
                expected *= size
            if group_bits[(unit, label)] != expected:
                sys.exit(f"{unit}, {label}: {group_bits[(unit, label)]} bits, shape {shape} gives {expected}")

    # SRAMs as loads, so that the inverters at their pins count with the
    # registers that feed them
    for name in macros:
        if prefix(name) == "u_xbar":
            unit_of[name] = "Crossbar, bank input stage"
        elif prefix(name) == "u_bufsel":
            unit_of[name] = "Buffer select"

    # nets: driver and loads
    driver = {}
    loads = collections.defaultdict(list)
    for name, cell in list(cells.items()) + list(macros.items()):
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if pin in OUTPUT_PINS:
                    driver[bit] = name
                else:
                    loads[bit].append(name)

    def outputs(name):
        return [bit for pin, bits in cells[name]["connections"].items() if pin in OUTPUT_PINS
                for bit in bits if isinstance(bit, int)]

    def inputs(name):
        return [bit for pin, bits in cells[name]["connections"].items() if pin not in OUTPUT_PINS
                for bit in bits if isinstance(bit, int)]

    fanout_memo = {}
    fanin_memo = {}

    def fanout_units(name):
        if name in fanout_memo:
            return fanout_memo[name]
        fanout_memo[name] = frozenset()
        found = set()
        for bit in outputs(name):
            for load in loads[bit]:
                if load in unit_of:
                    found.add(unit_of[load])
                elif load in cells:
                    found |= fanout_units(load)
        fanout_memo[name] = frozenset(found)
        return fanout_memo[name]

    def fanin_units(name):
        if name in fanin_memo:
            return fanin_memo[name]
        fanin_memo[name] = frozenset()
        found = set()
        for bit in inputs(name):
            source = driver.get(bit)
            if source in unit_of:
                found.add(unit_of[source])
            elif source in cells:
                found |= fanin_units(source)
        fanin_memo[name] = frozenset(found)
        return fanin_memo[name]

    sys.setrecursionlimit(100000)

    # Logic goes with the registers that it feeds, and logic that feeds only
    # ports or macro pins with the registers that feed it. At the top every
    # module but the crossbar keeps its own cells.
    shared = "Shared between units"
    unit_cells = collections.Counter()
    unit_flops = collections.Counter()
    unit_inverters = collections.Counter()
    unit_buffers = collections.Counter()
    for name, cell in cells.items():
        if name in unit_of:
            unit = unit_of[name]
            unit_flops[unit] += 1
        elif args.level == "mub_top" and prefix(name) != "u_xbar":
            scope = [unit for unit, scopes, _ in units if prefix(name) in scopes]
            unit = scope[0] if scope else shared
        else:
            local = {unit for unit, scopes, _ in units if args.level == "mub_part" or prefix(name) in scopes}
            found = (fanout_units(name) & local) or (fanin_units(name) & local)
            unit = next(iter(found)) if len(found) == 1 else shared
        unit_cells[unit] += 1
        if cell["type"].startswith("INV"):
            unit_inverters[unit] += 1
        if cell["type"].startswith("BUF"):
            unit_buffers[unit] += 1

    # tables
    names = [unit for unit, _, _ in units] + ([shared] if unit_cells[shared] else [])
    counts = [unit_cells, unit_flops, unit_inverters, unit_buffers]
    rows = [[unit] + [count[unit] for count in counts] for unit in names]
    rows.append(["Total"] + [sum(count.values()) for count in counts])
    print_table(["unit", "cells", "register bits", "inverters", "buffers", "other logic"],
                [(unit, f"{total:,}", f"{flops:,}", f"{inverters:,}", f"{buffers:,}",
                  f"{total - flops - inverters - buffers:,}")
                 for unit, total, flops, inverters, buffers in rows])

    print()
    group_rows = []
    for unit, _, groups in units:
        named = 0
        for label, _, shape in groups:
            bits = group_bits[(unit, label)]
            named += bits
            group_rows.append((unit, label, " x ".join(str(size) for size in shape), f"{bits:,}"))
        rest = unit_flops[unit] - named
        if rest:
            group_rows.append((unit, "control and status" if groups else "all registers", "", f"{rest:,}"))
    print_table(["unit", "registers", "shape", "bits"], group_rows)


def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
