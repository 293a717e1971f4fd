#!/usr/bin/env python3
"""Writes a copy of a SPEF file in which every coupling capacitor is a grounded capacitor on the node of the
net whose section lists it, as a timer without crosstalk analysis counts it.

The flat sessions read each level's SPEF under its instance (read_spef -path). A node on a net that crosses
the level's edge is then a hierarchical pin, and sta dropped every coupling capacitor on such a node: the
lane's vd_data[14] came to 1.9 fF in flat timing where the lane alone reads 5.3 fF. Grounded in the file,
the same capacitance stays on the net. The copy is a build file, written by this script."""
import argparse
import sys


def ground(source, target):
    """Returns (grounded, kept) counts; raises ValueError on a line that it cannot place."""
    grounded = kept = 0
    net = None
    nodes = set()
    section = None
    with open(source) as inp, open(target, "w") as out:
        for number, line in enumerate(inp, 1):
            words = line.split()
            if words[:1] == ["*D_NET"]:
                if len(words) != 3:
                    raise ValueError(f"{source}:{number}: unparsed net line: {line.rstrip()}")
                net, nodes, section = words[1], set(), None
            elif words[:1] == ["*END"]:
                net, section = None, None
            elif net is not None and words[:1] in (["*CONN"], ["*CAP"], ["*RES"], ["*INDUC"]):
                section = words[0]
            elif net is not None and section == "*CONN" and words[:1] in (["*P"], ["*I"]):
                nodes.add(words[1])
            elif net is not None and section == "*CAP" and words:
                if len(words) == 4:
                    index, first, second, value = words
                    mine = [node for node in (first, second) if node in nodes or node.startswith(net + ":")]
                    if len(mine) != 1:
                        raise ValueError(f"{source}:{number}: coupling capacitor with {len(mine)} nodes on "
                                         f"net {net}: {line.rstrip()}")
                    line = f"{index} {mine[0]} {value}\n"
                    grounded += 1
                elif len(words) == 3:
                    kept += 1
                else:
                    raise ValueError(f"{source}:{number}: unparsed capacitor line: {line.rstrip()}")
            out.write(line)
    if grounded + kept == 0:
        raise ValueError(f"{source}: no capacitor read")
    return grounded, kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    try:
        grounded, kept = ground(arguments.source, arguments.target)
    except (OSError, ValueError) as error:
        print(f"FAIL  spef ground: {error}")
        return 1
    print(f"PASS  spef ground: {arguments.target}, {grounded} coupling capacitors grounded, {kept} kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
