#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--signoff", action="append", required=True, help="LEVEL=REPORT_JSON")
    parser.add_argument("--commit", required=True, help="commit of the checkout, with a note if it is modified")
    parser.add_argument("--design", required=True, help="the release and design that the views are of")
    arguments = parser.parse_args()

    # SIGN-OFF RUNS
    runs = {}
    for entry in arguments.signoff:
        level, report = entry.split("=", 1)
        data = json.loads(Path(report).read_text())
        runs[level] = {"report": report, "verdict": data["verdict"], "release": data["release"],
                       "inputs": set(data["inputs"].values())}

    # FILES
    rows = []
    for level in ("arf_lane", "arf_top"):
        folder = arguments.handoff / level
        files = sorted(path for path in folder.iterdir() if path.is_file()) if folder.is_dir() else []
        if not files:
            sys.exit(f"manifest: nothing in {folder}")
        for path in files:
            size = path.stat().st_size
            if size == 0:
                sys.exit(f"manifest: {path} is empty")
            digest = sha256(path)
            judged = [name for name, run in runs.items() if digest in run["inputs"]]
            rows.append((path.relative_to(arguments.handoff).as_posix(), size, digest, ",".join(judged) or "-"))

    # A GDS that no sign-off run read is not the layout that sign-off judged, although the SPEF and
    # netlists come from its run.
    notes = [f"{name} is not the file that its sign-off run read"
             for name, size, digest, judged in rows if name.endswith(".gds") and Path(name).stem not in judged.split(",")]

    width = max(len(row[0]) for row in rows)
    lines = [f"{'file':<{width}}  {'bytes':>10}  {'sha256':<64}  input of sign-off"]
    lines += [f"{name:<{width}}  {size:>10}  {digest}  {judged}" for name, size, digest, judged in rows]
    lines.append("")
    lines.append(f"design: {arguments.design}")
    lines.append(f"commit: {arguments.commit}")
    lines += [f"sign-off {level}: {run['verdict']}{' with the release bars' if run['release'] else ''} ({run['report']})"
              for level, run in runs.items()]
    lines += [f"note: {note}" for note in notes]
    (arguments.handoff / "manifest.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
