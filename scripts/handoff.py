#!/usr/bin/env python3
"""Hand-off folder of mub_part and mub_top: views, summaries of the flat timing and clock reports, manifest."""

import argparse
import datetime
import hashlib
import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

LEVELS = ("mub_part", "mub_top")
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
SOURCES = ".sources.json"


class HandoffError(Exception):
    pass


def sha_of(path, kind="sha1"):
    digest = hashlib.new(kind)
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checkout_commit(root):
    head = subprocess.run(["git", "-C", str(root), "rev-parse", "--short=7", "HEAD"],
                          capture_output=True, text=True)
    if head.returncode != 0:
        raise HandoffError(f"no git commit in {root}: {head.stderr.strip()}")
    changed = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return head.stdout.strip() + ("-dirty" if changed else "")


def shown(path, root):
    path = Path(path).resolve()
    return str(path.relative_to(root)) if path.is_relative_to(root) else str(path)


# views

def level_files(level, root, flow, run, modes):
    """(name in the hand-off, source, run folder) of one level."""
    results = flow / level / "results" / "asap7" / level / "base"
    files = [
        (f"{level}.odb", results / "6_final.odb", results),
        (f"{level}.gds", results / "6_final.gds", results),
        (f"{level}.lef", results / f"{level}.lef", results),
        (f"{level}.v", run / "layout" / "final.v", run),
    ]
    for corner, role in CORNERS.items():
        files.append((f"{level}_{corner}.lib", results / f"{level}_{role}.lib", results))
        files.append((f"{level}_{corner}.spef", run / "parasitics" / f"{corner}.spef", run))
    for mode, sdc_files in modes.items():
        for corner in CORNERS:
            files.append((f"{level}_{mode}_{corner}.sdc", run / "timing" / mode / corner / "effective.sdc", run))
        for sdc in sdc_files:
            source = root / sdc
            files.append((f"constraints/{source.name}", source, root / "flow" / "constraints"))
            # files that the SDC sources from its own folder
            if source.is_file():
                for name in re.findall(r"source \[file join \[file dirname \[info script\]\] (\S+?)\]", source.read_text()):
                    files.append((f"constraints/{name}", source.parent / name, root / "flow" / "constraints"))
    unique = {}
    for name, source, folder in files:
        unique.setdefault(name, (source, folder))
    return [(name, source, folder) for name, (source, folder) in unique.items()]


def modes_of(root, level):
    config = tomllib.loads((root / "signoff" / f"{level}.toml").read_text())
    modes = {mode["name"]: mode["sdc"] for mode in config.get("mode", [])}
    if not modes:
        raise HandoffError(f"signoff/{level}.toml names no mode")
    return modes


def check_run(level, root, flow, run, copied):
    """The sign-off run must have judged this level's database and the constraints handed over.

    Returns the run's verdict and the other sources of the checkout that differ from those it read."""
    report = run / "report.json"
    if not report.is_file():
        raise HandoffError(f"{report} is missing")
    data = json.loads(report.read_text())
    if data.get("top") != level:
        raise HandoffError(f"{report} is of {data.get('top')}, not {level}")
    problems = []
    others = []
    for key, digest in data.get("inputs", {}).items():
        parts = Path(key).parts
        if parts[0] == "build":
            # build/FLOW/LEVEL/... is the flow folder given to the hand-off
            path = flow.joinpath(*parts[2:])
        else:
            path = root / key
        same = path.is_file() and sha_of(path, "sha256") == digest
        if parts[0] == "build" or path in copied:
            if not same:
                problems.append(f"{path} is missing or differs from the file that the run read as {key}")
        elif not same:
            others.append(key)
    if problems:
        raise HandoffError(f"{run} did not judge these files:\n  " + "\n  ".join(problems))
    return data["verdict"], others


def check_abstracts(level, flow):
    """Each Liberty view comes from a session that read its own corner alone, after the final database."""
    results = flow / level / "results" / "asap7" / level / "base"
    logs = flow / level / "logs" / "asap7" / level / "base"
    database = results / "6_final.odb"
    problems = []
    for role in CORNERS.values():
        log = logs / f"abstract_{role}.log"
        view = results / f"{level}_{role}.lib"
        if not log.is_file():
            problems.append(f"{log} is missing")
            continue
        corners = set(re.findall(r"^read_liberty -corner (\S+)", log.read_text(errors="replace"), re.MULTILINE))
        if corners != {role}:
            problems.append(f"{log} read the corners {sorted(corners) or 'none'}, not {role} alone")
        if view.is_file() and database.is_file() and view.stat().st_mtime < database.stat().st_mtime:
            problems.append(f"{view} is older than {database}")
    lef = results / f"{level}.lef"
    if lef.is_file() and database.is_file() and lef.stat().st_mtime < database.stat().st_mtime:
        problems.append(f"{lef} is older than {database}")
    if problems:
        raise HandoffError("abstract views of " + level + ":\n  " + "\n  ".join(problems))


def views(args):
    root = Path(args.root).resolve()
    flow = Path(args.flow).resolve()
    out = Path(args.out).resolve()
    runs = {"mub_part": Path(args.part_run).resolve(), "mub_top": Path(args.top_run).resolve()}
    commit = checkout_commit(root)
    commits = {"mub_part": args.part_commit, "mub_top": args.top_commit}

    # inputs
    plan = {level: level_files(level, root, flow, runs[level], modes_of(root, level)) for level in LEVELS}
    missing = [str(source) for files in plan.values() for _, source, _ in files if not source.is_file()]
    budgets = root / "doc" / "budgets.rst"
    if not budgets.is_file():
        missing.append(str(budgets))
    if missing:
        raise HandoffError("missing inputs:\n  " + "\n  ".join(missing))
    copied = {source for files in plan.values() for _, source, _ in files}
    verdicts = {}
    changed = {}
    for level in LEVELS:
        verdicts[level], changed[level] = check_run(level, root, flow, runs[level], copied)
    for level in LEVELS:
        check_abstracts(level, flow)

    # copies, into a folder emptied of every earlier hand-off
    for name in (*LEVELS, "timing", "clocks"):
        if (out / name).is_dir():
            shutil.rmtree(out / name)
    for name in ("budgets.rst", "summary.rpt", "manifest.csv", SOURCES):
        (out / name).unlink(missing_ok=True)
    records = {}
    for level in LEVELS:
        for name, source, folder in plan[level]:
            target = out / level / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)
            given = commits[level] and not name.startswith("constraints/")
            records[f"{level}/{name}"] = {"source": shown(source, root), "run": shown(folder, root),
                                          "commit": commits[level] if given else commit}
    shutil.copy2(budgets, out / "budgets.rst")
    records["budgets.rst"] = {"source": shown(budgets, root), "run": shown(root, root) or ".", "commit": commit}

    # assembled GDS
    top_gds = out / "mub_top" / "mub_top.gds"
    merged = out / "mub_top" / "mub_top_assembled.gds"
    result = subprocess.run(["klayout", "-b", "-r", str(root / "scripts" / "gds_assembly.py"),
                             "-rd", f"top={top_gds}", "-rd", f"part={out / 'mub_part' / 'mub_part.gds'}",
                             "-rd", "cell=mub_part", "-rd", f"empty={args.gds_empty}", "-rd", f"merged={merged}"],
                            capture_output=True, text=True)
    print(result.stdout.strip())
    assembly = [line for line in result.stdout.splitlines() if line.startswith("assembly ")]
    if result.returncode != 0 or len(assembly) != 1:
        raise HandoffError(f"GDS assembly failed: {result.stdout.strip()} {result.stderr.strip()}")
    if merged.is_file():
        records["mub_top/mub_top_assembled.gds"] = {"source": "scripts/gds_assembly.py", "run": shown(out, root),
                                                    "commit": commit}

    notes = [f"written {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC from checkout {commit}"]
    for level in LEVELS:
        origin = "as given to the hand-off" if commits[level] else "the checkout's, not recorded by the build"
        notes.append(f"{level}: sign-off run {shown(runs[level], root)} says {verdicts[level]}; "
                     f"database commit {commits[level] or commit} ({origin})")
    for level in LEVELS:
        if changed[level]:
            notes.append(f"{level}: the checkout's {', '.join(changed[level])} "
                         f"{'differs' if len(changed[level]) == 1 else 'differ'} from what its sign-off run read")
    notes.extend(line for line in result.stdout.splitlines()
                 if line.startswith(("assembly ", "empty cells", "shared cells")))
    for level in LEVELS:
        spef = {sha_of(out / level / f"{level}_{corner}.spef") for corner in CORNERS}
        if len(spef) == 1:
            notes.append(f"{level}: the SS, TT and FF SPEF are one extraction (the kit has one set of rules)")
    (out / SOURCES).write_text(json.dumps({"records": records, "notes": notes, "commit": commit,
                                           "runs": {level: shown(path, root) for level, path in runs.items()}},
                                          indent=1))
    print(f"views of {', '.join(LEVELS)} in {out}")


# summaries

def read_report(path, final_words):
    if not path.is_file():
        raise HandoffError(f"{path} is missing")
    lines = path.read_text(errors="replace").splitlines()
    if not lines or lines[-1].strip() not in final_words:
        raise HandoffError(f"{path} is incomplete: its last line is '{lines[-1] if lines else ''}'")
    return lines


def section(lines, title, path):
    for number, line in enumerate(lines):
        if line.startswith(title):
            return lines[number + 1:]
    raise HandoffError(f"{path} has no section '{title}'")


def summary(args):
    out = Path(args.out).resolve()
    problems = []
    text = []

    # flat timing
    groups = {}
    boundary = {}
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    for mode, corner in sessions:
        path = out / "timing" / f"flat_{mode}_{corner}.rpt"
        try:
            lines = read_report(path, {"COMPLETE"})
            rows = section(lines, "path groups:", path)[1:]
            for line in rows:
                match = re.match(r"^(setup|hold)\s+(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\d+)\s", line)
                if not match:
                    break
                check, group, worst, total, failing = match.groups()
                groups.setdefault((check, group), {})[(mode, corner)] = (float(worst), float(total), int(failing))
            rows = section(lines, "partition boundary:", path)[1:]
            found = 0
            for line in rows:
                match = re.match(r"^(nw|ne|sw|se)\s+(setup|hold)\s+(in|out)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+"
                                 r"(-?\d+\.\d+)\s+(\S+)\s+(-?\d+\.\d+)\s+(\S+)\s+(.*)$", line)
                if not match:
                    break
                place, check, direction, slack, reference, outside, budget, margin, port, route = match.groups()
                boundary[(mode, corner, place, check, direction)] = (slack, outside, budget, margin, port, route)
                found += 1
            if found != 16:
                raise HandoffError(f"{path}: {found} boundary rows, 16 expected")
        except HandoffError as error:
            problems.append(str(error))

    names = [f"{mode} {corner}" for mode, corner in sessions]
    for check in ("setup", "hold"):
        text.append(f"{check}: worst slack by path group (ps), MISS where negative")
        text.append(f"  {'group':16}" + "".join(f"{name:>10}     " for name in names))
        for (row_check, group), figures in groups.items():
            if row_check != check:
                continue
            cells = []
            for session in sessions:
                if session in figures:
                    worst = figures[session][0]
                    cells.append(f"{worst:10.1f}{' MISS' if worst < 0 else '     '}")
                else:
                    cells.append(f"{'-':>10}     ")
            text.append(f"  {group:16}" + "".join(cells))
        text.append("")

    text.append("partition boundary in func, worst path per placement (ps): outside delay against the "
                "partition's port budget")
    text.append(f"  {'corner':6} {'place':5} {'check':5} {'dir':3} {'slack':>8} {'outside':>8} {'budget':>9} "
                f"{'margin':>8}  port")
    for corner in args.boundary_corners:
        for place in ("nw", "ne", "sw", "se"):
            for check in ("setup", "hold"):
                for direction in ("in", "out"):
                    key = ("func", corner, place, check, direction)
                    if key not in boundary:
                        problems.append(f"no func {corner} boundary row for {place} {check} {direction}")
                        continue
                    slack, outside, budget, margin, port, route = boundary[key]
                    text.append(f"  {corner:6} {place:5} {check:5} {direction:3} {slack:>8} {outside:>8} {budget:>9} "
                                f"{margin:>8}  {port}{'  MISS' if float(margin) < 0 else ''}")
    text.append("")

    # clocks
    bars = {"clk insertion", "clk skew", "pclk insertion"}
    clocks = {}
    verdicts = {}
    for corner in args.clock_corners:
        path = out / "clocks" / f"clock_{corner}.rpt"
        try:
            lines = read_report(path, {"PASS", "FAIL"})
            verdicts[corner] = lines[-1].strip()
            for line in lines:
                if line.startswith("error:"):
                    raise HandoffError(f"{path}: {line}")
                failed = re.match(r"^failed: (.*)$", line)
                if failed:
                    other = set(failed.group(1).split(", ")) - bars
                    if other:
                        raise HandoffError(f"{path} could not be completed: {', '.join(sorted(other))}")
            rows = section(lines, "group ", path)
            for line in rows:
                match = re.match(r"^(.+?)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)$", line)
                if not match:
                    if line.startswith("  note:"):
                        continue
                    break
                clocks.setdefault(match.group(1), {})[corner] = match.groups()[1:]
            for line in lines:
                if re.match(r"^(clk insertion|clk skew|pclk insertion)", line):
                    clocks.setdefault("bars", {}).setdefault(corner, []).append(line)
            if len(clocks.get("bars", {}).get(corner, [])) != 3:
                raise HandoffError(f"{path} lacks the insertion or skew lines")
        except HandoffError as error:
            problems.append(str(error))
    text.append("clock insertion delay (min, max, mean) and skew per sink group (ps)")
    text.append(f"  {'group':22}" + "".join(f"{corner + ' sinks':>10}{'min':>8}{'max':>8}{'mean':>8}{'skew':>8}"
                                             for corner in args.clock_corners))
    for group, figures in clocks.items():
        if group == "bars":
            continue
        text.append(f"  {group:22}" + "".join(
            "".join(f"{value:>10}" if index == 0 else f"{value:>8}" for index, value in enumerate(figures[corner]))
            if corner in figures else f"{'-':>10}{'':32}" for corner in args.clock_corners))
    for corner in args.clock_corners:
        for line in clocks.get("bars", {}).get(corner, []):
            text.append(f"  {corner}: {line}")
        if corner in verdicts:
            text.append(f"  {corner}: bars {'met' if verdicts[corner] == 'PASS' else 'MISSED'}")

    if problems:
        print("summary incomplete:\n  " + "\n  ".join(problems))
        raise HandoffError("the flat timing or clock reports are incomplete")
    text = "\n".join(line.rstrip() for line in text)
    (out / "summary.rpt").write_text(text + "\n")
    print(text)


# manifest

def manifest(args):
    root = Path(args.root).resolve()
    out = Path(args.out).resolve()
    sources_file = out / SOURCES
    if not sources_file.is_file():
        raise HandoffError(f"{sources_file} is missing: the views step did not finish")
    sources = json.loads(sources_file.read_text())
    records = sources["records"]
    made_here = {"source": "make handoff", "run": " ".join(sources["runs"].values()), "commit": sources["commit"]}
    rows = []
    for path in sorted(out.rglob("*")):
        if not path.is_file() or path.name in (SOURCES, "manifest.csv"):
            continue
        name = str(path.relative_to(out))
        if name in records:
            record = records[name]
        elif name.split("/")[0] in ("timing", "clocks") or name == "summary.rpt":
            record = made_here
        else:
            raise HandoffError(f"{name} in the hand-off has no known source")
        rows.append((name, path.stat().st_size, sha_of(path), record["source"], record["run"], record["commit"]))
    absent = sorted(set(records) - {row[0] for row in rows})
    if absent:
        raise HandoffError("files of the views step are gone: " + ", ".join(absent))
    lines = [f"# {note}" for note in sources["notes"]]
    lines.append("file,bytes,sha1,source,run,commit")
    lines.extend(",".join(str(value) for value in row) for row in rows)
    (out / "manifest.csv").write_text("\n".join(lines) + "\n")
    sources_file.unlink()
    print(f"manifest of {len(rows)} files in {out / 'manifest.csv'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("views")
    step.add_argument("--root", required=True)
    step.add_argument("--flow", required=True)
    step.add_argument("--part-run", required=True)
    step.add_argument("--top-run", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--part-commit", default="")
    step.add_argument("--top-commit", default="")
    step.add_argument("--gds-empty", default="fakeram_*")
    step = commands.add_parser("summary")
    step.add_argument("--out", required=True)
    step.add_argument("--modes", nargs="+", required=True)
    step.add_argument("--corners", nargs="+", required=True)
    step.add_argument("--boundary-corners", nargs="+", required=True)
    step.add_argument("--clock-corners", nargs="+", required=True)
    step = commands.add_parser("manifest")
    step.add_argument("--root", required=True)
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        {"views": views, "summary": summary, "manifest": manifest}[args.command](args)
    except (HandoffError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"handoff {args.command}: {error}")
        print("FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
