#!/usr/bin/env python3
"""Flush timing at the mub_part ports in every testbench run of mub_top."""

import argparse
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs" / "mub_top.json"
MODELS = [ROOT / "tb" / "fakeram_256x64.sv", ROOT / "tb" / "fakeram_256x128.sv",
          ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_R.sv"]
CHECKER = [ROOT / "tests" / "part_flush_check.sv", ROOT / "tests" / "part_flush_bind.sv"]
JOBS = 2
BUILD_SECONDS = 1800

ERROR_LINE = re.compile(r"^ERROR \S+ part_flush_check ")
COUNT_LINE = re.compile(r"^part_flush_check (\S+): (\d+) flushes, (\d+) with records, (\d+) empty, "
                        r"(\d+) cut short, (\d+) falls, (\d+) errors$")


def fail(text):
    print(text)
    print("FAIL")
    sys.exit(1)


def output_text(output):
    # A time-out leaves bytes, even with text=True.
    if isinstance(output, bytes):
        return output.decode(errors="replace")
    return output or ""


def patched_rtl(patch, out):
    # The patch is applied to a copy, so the checkout never changes.
    copy = out / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    result = subprocess.run(["patch", "-p1", "--batch", "-d", str(copy), "-i", str(patch.resolve())],
                            capture_output=True, text=True, stdin=subprocess.DEVNULL)
    print(result.stdout.strip())
    if result.returncode != 0:
        fail(f"patch {patch} does not apply: {result.stderr.strip()}")
    return copy


def build(design, rtl_root, out):
    rtl = [rtl_root / name for name in design["files"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    sources = [*MODELS, *rtl, *bench, *CHECKER]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"missing {', '.join(missing)}")

    # Same options as tb/Makefile, so the bench behaves as in make sim
    obj = out / "obj"
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(JOBS), "--top-module", design["bench"]["top"],
               "--Mdir", str(obj), "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--x-initial", "unique", "--x-assign", "unique", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               *map(str, sources)]
    log = out / "verilator.log"
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"verilator ran past {BUILD_SECONDS} s")
    log.write_text(result.stdout + result.stderr)
    binary = obj / f"V{design['bench']['top']}"
    if result.returncode != 0 or not binary.is_file():
        print("\n".join((result.stdout + result.stderr).splitlines()[-40:]))
        fail(f"verilator failed, see {log}")
    print(f"build: {time.monotonic() - start:.0f} s, {binary}")
    return binary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", type=pathlib.Path, help="a change applied to a copy of rtl/ first")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "part_flush_check")
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    for tool in ["verilator", "make", "patch"]:
        if not shutil.which(tool):
            fail(f"{tool} not found")

    design = json.loads(DESIGN.read_text())
    rtl_root = patched_rtl(args.patch, out) if args.patch else ROOT
    print("design: RTL" + (f" with {args.patch}" if args.patch else ""))

    # Every mub_part instance of the top must report in every run.
    partitions = len(re.findall(r"^\s*mub_part\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(",
                                (rtl_root / "rtl" / "mub_top.sv").read_text(), re.M | re.S))
    if partitions == 0:
        fail("no mub_part instance in mub_top")
    binary = build(design, rtl_root, out)

    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    seconds_limit = design["bench"]["seconds"]
    runs = out / "runs"
    runs.mkdir(exist_ok=True)

    # One simulation per plusargs line of the design file
    totals = {}
    failed = []
    for index, plusargs in enumerate(design["bench"]["plusargs"], 1):
        log = runs / f"{index:02d}.log"
        start = time.monotonic()
        problems = []
        try:
            result = subprocess.run([str(binary), *shlex.split(plusargs), f"+period_ns={period}"], cwd=ROOT,
                                    capture_output=True, text=True, timeout=seconds_limit)
            text = result.stdout + result.stderr
            if result.returncode != 0:
                problems.append(f"exit code {result.returncode}")
        except subprocess.TimeoutExpired as error:
            text = output_text(error.stdout) + output_text(error.stderr)
            problems.append(f"time-out after {seconds_limit} s")
        seconds = time.monotonic() - start
        log.write_text(text)
        lines = text.splitlines()

        # The checkers' final blocks print after the bench's verdict.
        last = [line for line in lines if line.strip() and not line.startswith("- ") and not COUNT_LINE.match(line)]
        if not last or last[-1] != "BENCH PASS" or "BENCH FAIL" in lines:
            problems.append("no BENCH PASS")

        # Each instance prints at most 20 errors, and its count line all of them.
        errors = [line for line in lines if ERROR_LINE.match(line)]
        counts = {}
        for line in lines:
            match = COUNT_LINE.match(line)
            if match:
                counts[match.group(1)] = [int(value) for value in match.groups()[1:]]
        error_count = max(len(errors), sum(count[5] for count in counts.values()))
        if error_count:
            problems.append(f"{error_count} checker errors")
        if len(counts) != partitions:
            problems.append(f"counts of {len(counts)} partitions, expected {partitions}")
        for instance, count in counts.items():
            total = totals.setdefault(instance, [0] * 6)
            for position, value in enumerate(count):
                total[position] += value

        flushes = sum(count[0] for count in counts.values())
        merged = sum(count[1] for count in counts.values())
        empty = sum(count[2] for count in counts.values())
        verdict = "FAIL" if problems else "PASS"
        if problems:
            failed.append(f"run {index}")
        print(f"{verdict}  {seconds:5.1f} s  {plusargs:<60} flushes {flushes:3d}, with records {merged:3d}, "
              f"empty {empty:3d}")
        for note in [*problems, *errors[:5]]:
            print(f"      {note}")

    # Each partition over all runs together
    print(f"{'instance':<36} {'flushes':>8} {'records':>8} {'empty':>8} {'cut':>8} {'falls':>8}")
    for instance, total in sorted(totals.items()):
        print(f"{instance:<36} {total[0]:8d} {total[1]:8d} {total[2]:8d} {total[3]:8d} {total[4]:8d}")
        if total[1] == 0 or total[2] == 0:
            failed.append(f"{instance} judged no flush {'with records' if total[1] == 0 else 'of an empty partition'}")
    if len(totals) != partitions:
        failed.append(f"{len(totals)} of {partitions} partitions reported")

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
