#!/usr/bin/env python3
"""Four-state reset simulation of mub_top in Icarus, on the RTL or on netlists."""

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "reset_x_tb.sv"
SRAM_MODELS = [ROOT / "tb" / "fakeram_256x64.sv", ROOT / "tb" / "fakeram_256x128.sv"]
CLOCK_GATE_MODEL = ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_R.sv"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(text):
    print(text)
    print("FAIL")
    sys.exit(1)


def rtl_files(root):
    design = json.loads((ROOT / "designs" / "mub_top.json").read_text())
    return [root / name for name in design["files"]]


def patched_rtl(patch, out):
    # The patch is applied to a copy, so the checkout never changes.
    copy = out / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    result = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        fail(f"patch {patch} does not apply: {result.stderr.strip()}")
    return rtl_files(copy)


def cell_models(netlists, out):
    # The kit ships behavioural models for RVT only. The LVT and SLVT cells
    # have the same function, so each missing flavour gets a copy of the RVT
    # model under its own name, written here at run time.
    models = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    sources = sorted(models.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        fail(f"no cell models in {models}")
    text = "".join(source.read_text() for source in sources)
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))

    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", netlist.read_text(), re.M))

    lines = []
    missing = []
    for cell in sorted(used):
        base, flavour = re.match(r"(\w+_ASAP7_75t_)(R|L|SL)$", cell).groups()
        if cell in defined:
            continue
        if base + "R" not in defined:
            missing.append(cell)
            continue
        body = re.search(rf"^module\s+{base}R\b.*?^endmodule", text, re.M | re.S).group(0)
        lines.append("`celldefine\n" + body.replace(f"{base}R", cell, 1) + "\n`endcelldefine\n")
    for flavour, name in FLAVOURS.items():
        count = sum(1 for cell in used if cell.endswith("_75t_" + flavour))
        print(f"cells {name}: {count} types used")
    if missing:
        fail(f"no model for {len(missing)} cell types: {', '.join(sorted(missing)[:8])}")

    flavoured = out / "cell_flavours.v"
    flavoured.write_text("`timescale 1ns/10ps\n" + "".join(lines))
    print(f"models: {len(sources)} RVT files, {len(lines)} LVT and SLVT types copied under their names")
    return sources + [flavoured]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", type=pathlib.Path, default=[],
                        help="gate netlists in place of the RTL (top and partition)")
    parser.add_argument("--patch", type=pathlib.Path, help="a change applied to a copy of rtl/ first")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "h_checks" / "reset_x")
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    for path in [BENCH, *SRAM_MODELS, CLOCK_GATE_MODEL, *args.netlist]:
        if not path.is_file():
            fail(f"missing {path}")

    if args.netlist:
        if args.patch:
            fail("--patch applies to the RTL only")
        design = args.netlist + cell_models(args.netlist, out)
        print("design: " + ", ".join(str(path) for path in args.netlist))
    elif args.patch:
        design = patched_rtl(args.patch, out) + [CLOCK_GATE_MODEL]
        print(f"design: RTL with {args.patch}")
    else:
        design = rtl_files(ROOT) + [CLOCK_GATE_MODEL]
        print("design: RTL")

    # Simulation checks inside the RTL are left out, since their initial
    # values would hide the four-state start.
    image = out / "reset_x.vvp"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-DSYNTHESIS", "-s", "reset_x_tb", "-o", str(image),
               *map(str, design), *map(str, SRAM_MODELS), str(BENCH)]
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
    if result.returncode != 0 or not image.is_file():
        print("\n".join(errors[:20]))
        fail(f"iverilog failed, see {out / 'compile.log'}")

    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=1800)
    (out / "sim.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    for line in lines:
        if not line.startswith("VCD") and "$finish" not in line:
            print(line)
    verdicts = [line for line in lines if line in ("PASS", "FAIL")]
    if result.returncode != 0 or not verdicts:
        fail(f"the simulation ended without a verdict, see {out / 'sim.log'}")
    if verdicts[-1] != "PASS":
        sys.exit(1)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"error: {error!r}")
        print("FAIL")
        sys.exit(1)
