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
SRAM_MODELS = [ROOT / "tb" / "fakeram_256x64.sv", ROOT / "tb" / "fakeram_256x128.sv"]
CLOCK_GATE_MODEL = ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_R.sv"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Benches, the reset orders that each runs by default, and their own files
BENCHES = {
    "reset_x_tb": {"sequences": ["pclk_first", "pclk_late", "preset_late"], "files": []},
    "apb_powerup_tb": {"sequences": ["pclk_late", "preset_late"],
                       "files": [ROOT / "tb" / "mub_tb_apb_master.sv"]},
}

# Power-up state of the APB slave for apb_powerup_tb: a write of 0 to
# TIMEOUT requested, every reset synchronizer of the slave released, the
# request seen on the clk side and the acknowledge low. Flops not listed
# start X.
POWER_UP_REQUIRED = {
    "u_apb.request": 1,
    "u_apb.request_write": 1,
    "u_apb.request_index": 6,
    "u_apb.request_wdata": 0,
    "u_apb.u_preset_sync.stage1_n": 1,
    "u_apb.u_preset_sync.stage2_n": 1,
    "u_apb.u_acknowledge_sync.stage1": 0,
    "u_apb.u_acknowledge_sync.stage2": 0,
}
POWER_UP_PATTERNS = [
    (re.compile(r"u_apb\.(\w+\.)*stage\d_n"), 1),
    (re.compile(r"u_apb\.u_request_sync\.stage\d"), 1),
]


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


def generic_netlist(rtl, out):
    # mub_top alone, mapped to yosys gates, with the partitions, SRAMs and
    # clock gates left as instances for their RTL and models
    netlist = out / "mub_top_generic.v"
    boxes = ["mub_part", "fakeram_256x64", "fakeram_256x128", "ICGx1_ASAP7_75t_R"]
    sources = [*rtl, *SRAM_MODELS, CLOCK_GATE_MODEL]
    script = out / "generic.ys"
    script.write_text(
        "read_slang -DSYNTHESIS --top mub_top " + " ".join(f"--blackboxed-module {box}" for box in boxes) + " "
        + " ".join(str(path) for path in sources) + "\n"
        "hierarchy -top mub_top\n"
        "synth -flatten -top mub_top\n"
        f"write_verilog -noattr {netlist}\n")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "generic.log"), "-s", str(script)],
                            capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not netlist.is_file():
        print(result.stdout.strip()[-2000:] + result.stderr.strip()[-2000:])
        fail(f"yosys failed, see {out / 'generic.log'}")
    partition = [path for path in rtl if path.name != "mub_top.sv"]
    return [netlist, *partition, CLOCK_GATE_MODEL]


def power_up_state(netlist, out):
    # Plain assignments at time 0 act as deposits on the netlist's flops.
    regs = {}
    for match in re.finditer(r"^\s*reg\s*(?:\[(\d+):(\d+)\])?\s*\\(\S+)\s*;", netlist.read_text(), re.M):
        high, low, name = match.groups()
        regs[name] = abs(int(high) - int(low)) + 1 if high else 1
    state = {}
    for name, value in POWER_UP_REQUIRED.items():
        if name not in regs:
            fail(f"no flop {name} in {netlist}")
        state[name] = value
    for name in regs:
        for pattern, value in POWER_UP_PATTERNS:
            if pattern.fullmatch(name):
                state.setdefault(name, value)
    if "u_apb.acknowledge" not in regs:
        fail(f"no flop u_apb.acknowledge in {netlist}")
    lines = [f"    apb_powerup_tb.dut.\\{name} = {regs[name]}'d{value};" for name, value in sorted(state.items())]

    # The clk side acknowledges an access only while the master holds psel.
    monitor = ("  always @(posedge apb_powerup_tb.dut.\\u_apb.acknowledge )\n"
               "    if (apb_powerup_tb.apb_psel !== 1'b1)\n"
               "      apb_powerup_tb.fail($sformatf(\"the clk side performed an access with psel %b\",\n"
               "                                    apb_powerup_tb.apb_psel));\n")
    module = out / "power_up_state.v"
    module.write_text("`timescale 1ps / 1ps\n\nmodule power_up_state;\n\n  initial begin\n"
                      + "\n".join(lines) + "\n  end\n\n" + monitor + "\nendmodule\n")
    for name, value in sorted(state.items()):
        print(f"power-up state: {name} = {value}")
    return module


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", type=pathlib.Path, default=[],
                        help="gate netlists in place of the RTL (top and partition)")
    parser.add_argument("--generic", action="store_true", help="mub_top as a yosys gate netlist of the RTL")
    parser.add_argument("--patch", type=pathlib.Path, help="a change applied to a copy of rtl/ first")
    parser.add_argument("--bench", type=pathlib.Path, default=ROOT / "tests" / "reset_x_tb.sv")
    parser.add_argument("--sequence", action="append", default=[], help="reset order, every one of the bench by default")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "h_checks" / "reset_x")
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    top = args.bench.stem
    if top not in BENCHES:
        fail(f"unknown bench {args.bench}")
    bench_files = [*BENCHES[top]["files"], args.bench]
    sequences = args.sequence or BENCHES[top]["sequences"]
    for path in [*bench_files, *SRAM_MODELS, CLOCK_GATE_MODEL, *args.netlist]:
        if not path.is_file():
            fail(f"missing {path}")

    if args.netlist:
        if args.patch or args.generic:
            fail("--patch and --generic apply to the RTL only")
        design = args.netlist + cell_models(args.netlist, out)
        print("design: " + ", ".join(str(path) for path in args.netlist))
    else:
        rtl = patched_rtl(args.patch, out) if args.patch else rtl_files(ROOT)
        if args.generic:
            design = generic_netlist(rtl, out)
        else:
            design = rtl + [CLOCK_GATE_MODEL]
        print("design: " + ("generic netlist of " if args.generic else "") + "RTL"
              + (f" with {args.patch}" if args.patch else ""))

    # The power-up state names flops as yosys writes them.
    tops = [top]
    if top == "apb_powerup_tb":
        if not args.generic:
            fail("apb_powerup_tb runs on the generic netlist only")
        design.append(power_up_state(design[0], out))
        tops.append("power_up_state")

    # Simulation checks inside the RTL are left out, since their initial
    # values would hide the four-state start.
    image = out / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-DSYNTHESIS", *[f"-s{name}" for name in tops],
               "-o", str(image), *map(str, design), *map(str, SRAM_MODELS), *map(str, bench_files)]
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
    if result.returncode != 0 or not image.is_file():
        print("\n".join(errors[:20]))
        fail(f"iverilog failed, see {out / 'compile.log'}")

    # One simulation per reset order
    failed = []
    for sequence in sequences:
        log = out / f"sim_{sequence}.log"
        result = subprocess.run(["vvp", "-n", str(image), f"+sequence={sequence}"], capture_output=True, text=True,
                                timeout=1800)
        log.write_text(result.stdout + result.stderr)
        lines = [line for line in result.stdout.splitlines() if line.strip()]
        for line in lines:
            if not line.startswith("VCD") and "$finish" not in line and line not in ("PASS", "FAIL"):
                print(line)
        verdicts = [line for line in lines if line in ("PASS", "FAIL")]
        if result.returncode != 0 or not verdicts:
            print(f"{sequence}: the simulation ended without a verdict, see {log}")
            failed.append(sequence)
        elif verdicts[-1] != "PASS":
            failed.append(sequence)
        print(f"{top} {sequence}: {'PASS' if sequence not in failed else 'FAIL'}")

    if failed:
        print(f"failed: {', '.join(failed)}")
        print("FAIL")
        sys.exit(1)
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"error: {error!r}")
        print("FAIL")
        sys.exit(1)
