#!/usr/bin/env python3
"""The top's testbench on a copy of the RTL with a change applied, for the bad
inputs of the bench's own protocol checks (make check-own-cases).

The bench is built as scripts/part_flush_check.py builds it, from a patched
copy of rtl/, and the named runs of designs/mub_top.json are simulated. The
script passes only when every run ends in BENCH PASS, so a bad input must
make it fail, and the caller looks for the expected error in its output.
"""

import argparse
import json
import pathlib
import shlex
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import part_flush_check as bench  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", type=pathlib.Path, required=True, help="a change applied to a copy of rtl/")
    parser.add_argument("--run", action="append", required=True,
                        help="a plusargs line of designs/mub_top.json, as written there (repeatable)")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(bench.DESIGN.read_text())
    unknown = [run for run in args.run if run not in design["bench"]["plusargs"]]
    if unknown:
        bench.fail(f"not a run of the design file: {', '.join(unknown)}")

    rtl_root = bench.patched_rtl(args.patch, out)
    print(f"design: RTL with {args.patch}")
    binary = bench.build(design, rtl_root, out)
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    seconds_limit = design["bench"]["seconds"]

    failed = []
    for index, plusargs in enumerate(args.run, 1):
        log = out / f"run{index:02d}.log"
        start = time.monotonic()
        problems = []
        try:
            result = subprocess.run([str(binary), *shlex.split(plusargs), f"+period_ns={period}"], cwd=bench.ROOT,
                                    capture_output=True, text=True, timeout=seconds_limit)
            text = result.stdout + result.stderr
            if result.returncode != 0:
                problems.append(f"exit code {result.returncode}")
        except subprocess.TimeoutExpired as error:
            text = bench.output_text(error.stdout) + bench.output_text(error.stderr)
            problems.append(f"time-out after {seconds_limit} s")
        log.write_text(text)
        lines = text.splitlines()
        last = [line for line in lines if line.strip() and not line.startswith("- ")
                and not bench.COUNT_LINE.match(line)]
        if not last or last[-1] != "BENCH PASS" or "BENCH FAIL" in lines:
            problems.append("no BENCH PASS")
        errors = [line for line in lines if line.startswith("ERROR")]
        verdict = "FAIL" if problems else "PASS"
        print(f"{verdict}  {time.monotonic() - start:5.1f} s  {plusargs}")
        for note in [*problems, *errors[:5]]:
            print(f"      {note}")
        if problems:
            failed.append(plusargs)

    if failed:
        print(f"failed: {'; '.join(failed)}")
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
