#!/usr/bin/env python3
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
CASES = HERE.parent / "cases" / "view_compare"
COMPARE = HERE / "view_compare.py"
TOLERANCE = "2"

# CASES
# Each view table is compared with flat.txt: the exit status wanted, then lines that must appear in the output.
cases = [
    ("view_good.txt", [], 0, ["PASS  view compare func slow: 6 pins"]),
    ("view_optimistic.txt", [], 1, [
        "FAIL  u_lane0/vd_valid setup: view 231.0 ps, flat 224.1 ps, view optimistic by 6.9 ps",
        "FAIL  u_lane1/vd_valid: missing from the view table",
    ]),
    ("view_unconstrained.txt", ["--shown", "1"], 1, [
        "FAIL  u_lane0/map_active[5] setup: constrained flat only",
        "FAIL  ... 1 more not shown",
    ]),
    ("view_truncated.txt", [], 1, ["no row count, the session stopped while writing it"]),
    ("view_garbled.txt", [], 1, ["unparsed slack: u_lane0/cfg_valid input 3x8.49", "unparsed line: Warning:"]),
    ("view_empty.txt", [], 1, ["no column line", "no pins"]),
    ("view_shift.txt", [], 1, ["tables differ in mode: view shift, flat func"]),
    ("view_absent.txt", [], 1, ["view table: cannot read"]),
]

failures = 0
for view, options, status, wanted in cases:
    command = [sys.executable, str(COMPARE), "--view", str(CASES / view), "--flat", str(CASES / "flat.txt"),
               "--tolerance", TOLERANCE, *options]
    run = subprocess.run(command, capture_output=True, text=True)
    missing = [line for line in wanted if line not in run.stdout]
    passed = run.returncode == status and not missing and not run.stderr
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'}  {view}: exit {run.returncode} (wanted {status})")
    for line in run.stdout.splitlines():
        print(f"    {line}")
    for line in missing:
        print(f"    not found: {line}")
    for line in run.stderr.splitlines():
        print(f"    stderr: {line}")

print(f"{'FAIL' if failures else 'PASS'}  view compare self-test: {failures} of {len(cases)} cases wrong")
sys.exit(1 if failures else 0)
