"""Tests of the budget check on the hand-off summary of release 1.0."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "budget_check.py")
RELEASE = os.path.join(ROOT, "tests", "data", "handoff_summary_release.rpt")


def run(tmp_path, text):
    path = tmp_path / "summary.rpt"
    path.write_text(text)
    result = subprocess.run([sys.executable, SCRIPT, str(path)], capture_output=True, text=True)
    return result.returncode, result.stdout


def release_text():
    with open(RELEASE) as handle:
        return handle.read()


def test_release_misses(tmp_path):
    status, output = run(tmp_path, release_text())
    assert status == 1
    assert "7 budget misses" in output
    assert "FF se hold in: cfg_timeout[7]" in output
    assert output.rstrip().endswith("FAIL")


def test_all_margins_positive(tmp_path):
    lines = []
    for line in release_text().splitlines():
        if line.endswith("  MISS") and "..." not in line:
            fields = line[:-len("  MISS")].split()
            fields[7] = fields[7].lstrip("-")
            line = "  " + " ".join(fields)
        lines.append(line)
    status, output = run(tmp_path, "\n".join(lines) + "\n")
    assert status == 0, output
    assert output.rstrip().endswith("PASS")


def test_missing_row(tmp_path):
    lines = [line for line in release_text().splitlines() if "  FF     se    setup out" not in line]
    status, output = run(tmp_path, "\n".join(lines) + "\n")
    assert status == 1
    assert "no row for FF se setup out" in output


def test_missing_section(tmp_path):
    text = release_text().replace("partition boundary in func", "partition boundary")
    status, output = run(tmp_path, text)
    assert status == 1
    assert "no section" in output


def test_unread_line(tmp_path):
    text = release_text().replace("mem_rdata[8]", "mem_rdata[8] extra")
    status, output = run(tmp_path, text)
    assert status == 1
    assert "unread line" in output
