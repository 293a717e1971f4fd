#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ACTIONS = ["forward", "mark", "drop", "not inspected"]
CHANGED_ENTRY = "sig_hit 0 port_hit 1 src_heavy 0 map_hit 1 dst_flag 1"
ENTRY_BITS = [("sig_hit", 13), ("port_hit", 8), ("src_heavy", 7), ("map_hit", 5), ("dst_flag", 6)]

# Both benches print a wrong verdict word beside the expected one. The bench of release 1.2 also names the
# entry, in the order of the interface specification's action table.
VERDICT_WORDS = re.compile(r"lane (\d+) verdict for L=(-?\d+) is (\S{8}), expected ([0-9a-fA-F]{8})")
NAMED_ENTRY = re.compile(r"lane (\d+) tag (\S+): action table entry ((?:\w+ [01] ?){5}) gave ([a-z ]+), expected ([a-z ]+)$")


def entry_name(word):
    return " ".join(f"{name} {(word >> bit) & 1}" for name, bit in ENTRY_BITS)


def classify(line, seen, expected):
    match = VERDICT_WORDS.search(line)
    if match:
        lane, last, seen_text, expected_text = match.groups()
        try:
            seen_word = int(seen_text, 16)
        except ValueError:
            return False, f"lane {lane} L={last}: verdict {seen_text}, expected {expected_text}"
        expected_word = int(expected_text, 16)
        found = (entry_name(seen_word), ACTIONS[seen_word >> 14 & 3], ACTIONS[expected_word >> 14 & 3])
        same_fields = (seen_word ^ expected_word) & ~0xC000 == 0
        text = f"lane {lane} L={last} {seen_text} (expected {expected_text})"
        if found[0] != CHANGED_ENTRY:
            text += f" on entry {found[0]}"
        return same_fields and found == (CHANGED_ENTRY, seen, expected), text

    match = NAMED_ENTRY.search(line)
    if match:
        lane, tag, entry, seen_action, expected_action = match.groups()
        entry = entry.strip()
        text = f"lane {lane} tag {tag} gave {seen_action} (expected {expected_action})"
        if entry != CHANGED_ENTRY:
            text += f" on entry {entry}"
        return (entry, seen_action, expected_action) == (CHANGED_ENTRY, seen, expected), text

    if "verdict" in line or "CK_ACTION_ENTRY" in line:
        return False, line.split(": ", 1)[-1]
    return None, line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("log", type=Path)
    parser.add_argument("--seen", required=True, choices=ACTIONS)
    parser.add_argument("--expected", required=True, choices=ACTIONS)
    arguments = parser.parse_args()

    lines = arguments.log.read_text(errors="replace").splitlines() if arguments.log.exists() else []
    failed = "BENCH FAIL" in lines and "BENCH PASS" not in lines
    failures = next((line for line in lines if re.fullmatch(r"\d+ failures", line)), "no failure count")
    changed = []
    other = []
    for line in lines:
        if not line.startswith("mismatch"):
            continue
        on_entry, text = classify(line, arguments.seen, arguments.expected)
        if on_entry:
            changed.append(text)
        elif on_entry is False:
            other.append(text)

    # RESULT
    if not lines:
        print(f"{arguments.name}: FAIL, no log at {arguments.log}")
        return 1
    if not failed:
        print(f"{arguments.name}: FAIL, the bench passed or did not finish, so it cannot tell the releases apart")
        return 1
    change = f"{CHANGED_ENTRY} giving {arguments.seen} for {arguments.expected}"
    if other:
        print(f"{arguments.name}: FAIL, {len(other)} wrong verdicts besides {change}, first {other[0]}")
        return 1
    if not changed:
        print(f"{arguments.name}: FAIL, the bench failed but shows no {change}")
        return 1
    print(f"{arguments.name}: fails as required ({failures}), {len(changed)} wrong verdicts in the log, "
          f"all {change}, first {changed[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
