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
    (["view_good.txt"], [], 0, ["PASS  view compare lane func slow: 6 pins"]),
    (["view_optimistic.txt"], [], 1, [
        "FAIL  u_lane0/vd_valid setup: view 231.0 ps, flat 224.1 ps, view optimistic by 6.9 ps",
        "FAIL  u_lane1/vd_valid: missing from the view table",
    ]),
    (["view_unconstrained.txt"], ["--shown", "1"], 1, [
        "FAIL  u_lane0/map_active[5] setup: constrained flat only",
        "FAIL  ... 1 more not shown",
    ]),
    (["view_truncated.txt"], [], 1, ["no row count, the session stopped while writing it"]),
    (["view_garbled.txt"], [], 1, ["unparsed slack: u_lane0/cfg_valid input 3x8.49", "unparsed line: Warning:"]),
    (["view_empty.txt"], [], 1, ["no column line", "no pins"]),
    (["view_shift.txt"], [], 1, ["tables differ in mode: view shift, flat func"]),
    (["view_absent.txt"], [], 1, ["view table: cannot read"]),
    (["view_part_1_of_2.txt", "view_part_2_of_2.txt"], [], 0, ["PASS  view compare lane func slow: 6 pins"]),
    (["view_part_1_of_2.txt"], [], 1, ["FAIL  view tables: part 2/2 is missing"]),
    (["view_part_1_of_2.txt", "view_part_1_of_2.txt"], [], 1, ["also in", "pin u_lane0/alarm_valid also in another part"]),
    (["view_reference.txt"], [], 1, [
        "FAIL  reference core_clk: the view counts from u_spine/u_other/CLK, flat timing from u_spine/u_ref/CLK"]),
]

failures = 0
for views, options, status, wanted in cases:
    view = " ".join(views)
    command = [sys.executable, str(COMPARE), "--view", *(str(CASES / name) for name in views),
               "--flat", str(CASES / "flat.txt"),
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
