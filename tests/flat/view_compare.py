#!/usr/bin/env python3
import argparse
import statistics
import sys

HEADER_KEYS = ("style", "level", "mode", "corner", "part")
CHECKS = ("setup", "hold")
DIRECTIONS = ("input", "output")


def read_table(path, style, problems):
    """Pins as {name: (direction, setup, hold)}, with None where unconstrained."""
    header = {"reference": {}}
    pins = {}
    declared = None
    columns = False
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        problems.append(f"{style} table: cannot read {path}: {error.strerror}")
        return header, pins

    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        words = line.split()
        if declared is not None:
            problems.append(f"{where}: line after the row count")
            continue
        if words[:1] == ["#"]:
            key = words[1] if len(words) > 1 else ""
            if key in HEADER_KEYS and len(words) == 3 and not columns:
                header[key] = words[2]
            elif key == "reference" and len(words) == 5 and not columns:
                try:
                    header["reference"][words[2]] = (float(words[3]), words[4])
                except ValueError:
                    problems.append(f"{where}: unparsed reference line: {line}")
            elif key == "rows" and len(words) == 3 and columns:
                try:
                    declared = int(words[2])
                except ValueError:
                    problems.append(f"{where}: unparsed row count: {line}")
                    declared = -1
            else:
                problems.append(f"{where}: unparsed line: {line}")
            continue
        if words == ["pin", "direction", "setup_ps", "hold_ps"] and not columns:
            columns = True
            continue
        if not columns or len(words) != 4 or words[1] not in DIRECTIONS:
            problems.append(f"{where}: unparsed line: {line}")
            continue
        name, direction = words[0], words[1]
        slacks = []
        for word in words[2:]:
            if word == "-":
                slacks.append(None)
                continue
            try:
                slacks.append(float(word))
            except ValueError:
                slacks.append("bad")
        if "bad" in slacks:
            problems.append(f"{where}: unparsed slack: {line}")
            continue
        if name in pins:
            problems.append(f"{where}: pin {name} listed twice")
            continue
        pins[name] = (direction, *slacks)

    for key in HEADER_KEYS:
        if key not in header:
            problems.append(f"{style} table {path}: no '# {key}' line")
    if header.get("style", style) != style:
        problems.append(f"{style} table {path}: written in style {header['style']}")
    if not columns:
        problems.append(f"{style} table {path}: no column line")
    if declared is None:
        problems.append(f"{style} table {path}: no row count, the session stopped while writing it")
    elif declared != len(pins):
        problems.append(f"{style} table {path}: {len(pins)} pins read, {declared} declared")
    if not pins:
        problems.append(f"{style} table {path}: no pins")
    return header, pins


def show(value):
    return "-" if value is None else f"{value:.1f}"


def read_parts(paths, style, problems):
    """The parts of one style's table, merged: header of the first part, pins of all. Every part K/N of one
    N must be there once, with the same level, mode, corner and reference."""
    merged_header, merged = None, {}
    seen = {}
    for path in paths:
        header, pins = read_table(path, style, problems)
        part = header.get("part", "")
        try:
            index, count = (int(word) for word in part.split("/"))
            if not 1 <= index <= count:
                raise ValueError
        except ValueError:
            if "part" in header:
                problems.append(f"{style} table {path}: unparsed part {part}")
            continue
        if merged_header is None:
            merged_header = header
        else:
            for key in ("level", "mode", "corner", "reference"):
                if header.get(key) != merged_header.get(key):
                    problems.append(f"{style} table {path}: {key} differs from the first part's")
        if (index, count) in seen:
            problems.append(f"{style} table {path}: part {part} also in {seen[index, count]}")
        seen[index, count] = path
        for name, row in pins.items():
            if name in merged:
                problems.append(f"{style} table {path}: pin {name} also in another part")
            merged[name] = row
    counts = {count for _, count in seen}
    if len(counts) > 1:
        problems.append(f"{style} tables: parts of different splits {sorted(counts)}")
    for count in counts:
        for index in range(1, count + 1):
            if (index, count) not in seen:
                problems.append(f"{style} tables: part {index}/{count} is missing")
    return merged_header or {"reference": {}}, merged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, nargs="+", help="parts of the table from the views")
    parser.add_argument("--flat", required=True, nargs="+", help="parts of the table from the flat netlists")
    parser.add_argument("--tolerance", required=True, type=float,
                        help="ps by which a view slack may exceed the flat slack")
    parser.add_argument("--shown", type=int, default=20, help="FAIL lines printed before the count")
    arguments = parser.parse_args()

    problems = []
    view_header, view = read_parts(arguments.view, "view", problems)
    flat_header, flat = read_parts(arguments.flat, "flat", problems)
    scenario = " ".join(view_header.get(key, "?") for key in ("level", "mode", "corner"))
    for key in ("level", "mode", "corner"):
        if key in view_header and key in flat_header and view_header[key] != flat_header[key]:
            problems.append(f"tables differ in {key}: view {view_header[key]}, flat {flat_header[key]}")

    # Both styles must count the port budgets from the same register, so that a pin's gap is the view's own.
    for clock in sorted(set(view_header["reference"]) | set(flat_header["reference"])):
        view_mean, view_pin = view_header["reference"].get(clock, (None, None))
        flat_mean, flat_pin = flat_header["reference"].get(clock, (None, None))
        if view_mean is None or flat_mean is None:
            problems.append(f"reference {clock}: in one table only (view {show(view_mean)} ps, "
                            f"flat {show(flat_mean)} ps)")
            continue
        if view_pin == "edge" and flat_pin == "edge":
            print(f"reference {clock}: port delays count from the clock's edge at the port in both styles")
            continue
        print(f"reference {clock}: mean register arrival view {view_mean:.1f} ps, flat {flat_mean:.1f} ps, "
              f"view minus flat {view_mean - flat_mean:+.1f} ps, register {view_pin}")
        if view_pin != flat_pin:
            problems.append(f"reference {clock}: the view counts from {view_pin}, flat timing from {flat_pin}")

    pin_failures = []
    differences = {(check, direction): [] for check in CHECKS for direction in DIRECTIONS}
    for name in sorted(set(view) | set(flat)):
        if name not in view:
            pin_failures.append(f"{name}: missing from the view table")
            continue
        if name not in flat:
            pin_failures.append(f"{name}: missing from the flat table")
            continue
        if view[name][0] != flat[name][0]:
            pin_failures.append(f"{name}: {view[name][0]} in the view, {flat[name][0]} flat")
            continue
        direction = view[name][0]
        for index, check in enumerate(CHECKS, 1):
            view_slack, flat_slack = view[name][index], flat[name][index]
            if view_slack is None and flat_slack is None:
                continue
            if view_slack is None or flat_slack is None:
                side = "flat only" if view_slack is None else "in the view only"
                pin_failures.append(f"{name} {check}: constrained {side} (view {show(view_slack)} ps, "
                                    f"flat {show(flat_slack)} ps)")
                continue
            difference = view_slack - flat_slack
            differences[check, direction].append((difference, name))
            if difference > arguments.tolerance:
                pin_failures.append(f"{name} {check}: view {view_slack:.1f} ps, flat {flat_slack:.1f} ps, "
                                    f"view optimistic by {difference:.1f} ps (tolerance {arguments.tolerance:g} ps)")

    print(f"{'view minus flat':<16} {'pins':>6} {'median ps':>10} {'worst ps':>10} {'least ps':>10}  worst pin")
    for (check, direction), found in differences.items():
        label = f"{check} {direction}s"
        if not found:
            print(f"{label:<16} {0:>6} {'-':>10} {'-':>10} {'-':>10}")
            continue
        median = statistics.median(difference for difference, _ in found)
        worst, worst_pin = max(found)
        least = min(found)[0]
        print(f"{label:<16} {len(found):>6} {median:>10.1f} {worst:>10.1f} {least:>10.1f}  {worst_pin}")

    failures = problems + pin_failures
    for line in failures[:arguments.shown]:
        print(f"FAIL  {line}")
    if len(failures) > arguments.shown:
        print(f"FAIL  ... {len(failures) - arguments.shown} more not shown")
    compared = len(set(view) & set(flat))
    if failures:
        print(f"FAIL  view compare {scenario}: {len(pin_failures)} pin failures, {len(problems)} table problems, "
              f"{compared} pins in both tables")
        return 1
    print(f"PASS  view compare {scenario}: {compared} pins, none optimistic by more than {arguments.tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
