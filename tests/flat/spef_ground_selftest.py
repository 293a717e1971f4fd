#!/usr/bin/env python3
"""Self-test of spef_ground.py on hand-written SPEF files: the good case must come out with each coupling
capacitor on its own net's node and nothing else changed, and each damaged case must fail."""
import pathlib
import subprocess
import sys
import tempfile

HERE = pathlib.Path(__file__).resolve().parent
CASES = HERE.parent / "cases" / "spef_ground"
TOOL = HERE / "spef_ground.py"

failures = 0
with tempfile.TemporaryDirectory() as work:
    def run(name):
        target = pathlib.Path(work) / name
        done = subprocess.run([sys.executable, str(TOOL), str(CASES / name), str(target)],
                              capture_output=True, text=True)
        return done, target

    done, target = run("good.spef")
    wanted_lines = {"3 out 0.0010", "4 *1:2 0.0005", "1 *2:4 0.0010", "2 *2:7 0.0005"}
    text = target.read_text() if target.exists() else ""
    source = (CASES / "good.spef").read_text()
    changed = [(a, b) for a, b in zip(source.splitlines(), text.splitlines()) if a != b]
    passed = (done.returncode == 0 and "4 coupling capacitors grounded, 2 kept" in done.stdout
              and wanted_lines <= set(text.splitlines()) and len(changed) == 4
              and len(text.splitlines()) == len(source.splitlines()))
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'}  good.spef: exit {done.returncode}, {len(changed)} lines changed")
    print(f"    {done.stdout.strip()}")

    for name, wanted in (("stray.spef", "coupling capacitor with 0 nodes on net *1"),
                         ("garbled.spef", "unparsed capacitor line"),
                         ("absent.spef", "No such file")):
        done, _ = run(name)
        passed = done.returncode == 1 and wanted in done.stdout
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name}: exit {done.returncode} (wanted 1)")
        print(f"    {done.stdout.strip()}")

print(f"{'FAIL' if failures else 'PASS'}  spef ground self-test: {failures} of 4 cases wrong")
sys.exit(1 if failures else 0)
