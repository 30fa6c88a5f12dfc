#!/usr/bin/env python3
"""Wall time of each flow step of one level, from the ORFS logs, as rows of runs/stage_times.csv."""

import argparse
import re
import sys
from pathlib import Path

HEADER = "run,level,step,wall_min,cpu_min,threads"
ELAPSED = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec\. "
                     r"CPU time: user (\d+(?:\.\d+)?) sys (\d+(?:\.\d+)?)")


def flow_threads(makefile, name="NUM_CORES"):
    match = re.search(rf"^{name}\s*:?=\s*(\d+)\s*$", makefile.read_text(), re.MULTILINE)
    if not match:
        raise ValueError(f"{makefile} sets no {name}")
    return int(match.group(1))


def step_time(log):
    """Wall and CPU minutes of the last timed command in the log."""
    found = None
    for line in log.read_text(errors="replace").splitlines():
        match = ELAPSED.match(line)
        if match:
            found = match
    if found is None:
        raise ValueError(f"{log} has no 'Elapsed time:' line")
    hours, minutes, seconds, user, system = found.groups()
    wall = int(hours or 0) * 60 + int(minutes) + float(seconds) / 60
    return wall, (float(user) + float(system)) / 60


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="mub_part or mub_top")
    parser.add_argument("--run", required=True, help="name of the run, as in runs/runs.csv")
    parser.add_argument("--flow", default="build/flow", help="flow folder of the build (WORK_HOME's parent)")
    parser.add_argument("--makefile", default="flow/Makefile", help="where NUM_CORES is set")
    parser.add_argument("--pattern", action="append", help="logs that are steps of the flow (default [0-9]_*.log)")
    parser.add_argument("--append", help="CSV file to append to; its header is written when it is new")
    args = parser.parse_args()

    logs = Path(args.flow) / args.level / "logs" / "asap7" / args.level / "base"
    rows = []
    problems = []
    try:
        threads = flow_threads(Path(args.makefile))
        route_threads = flow_threads(Path(args.makefile), "ROUTE_CORES")
        patterns = args.pattern or ["[0-9]_*.log"]
        paths = sorted({path for pattern in patterns for path in logs.glob(pattern)})
        if not paths:
            raise ValueError(f"no logs {' '.join(patterns)} in {logs}")
        for log in paths:
            try:
                wall, cpu = step_time(log)
            except ValueError as error:
                problems.append(str(error))
                continue
            # the top's detailed routing and the routing of its ECO steps run on their own thread count
            routed = log.stem == "5_2_route" or (log.stem.startswith("5_") and log.stem.endswith("_route"))
            step_threads = route_threads if args.level == "mub_top" and routed else threads
            rows.append(f"{args.run},{args.level},{log.stem},{wall:.2f},{cpu:.2f},{step_threads}")
    except (OSError, ValueError) as error:
        problems.append(str(error))

    if problems:
        for problem in problems:
            print(f"stage_times: {problem}", file=sys.stderr)
        print("FAIL", file=sys.stderr)
        sys.exit(1)

    if args.append:
        target = Path(args.append)
        new = not target.is_file() or target.stat().st_size == 0
        with open(target, "a") as handle:
            if new:
                handle.write(HEADER + "\n")
            handle.write("\n".join(rows) + "\n")
    else:
        print(HEADER)
        print("\n".join(rows))
    total = sum(float(row.split(",")[3]) for row in rows)
    print(f"{len(rows)} steps of {args.level}, {total:.1f} min in all", file=sys.stderr)


if __name__ == "__main__":
    main()
