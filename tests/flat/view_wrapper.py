#!/usr/bin/env python3
"""Writes the wrapper that the top level of the view comparison times: a module with the ports of one module
of a netlist, holding that module as the one instance u_top, port for port. The same wrapper serves the
module's netlist and its Liberty view. The output is a build file, written by this script."""
import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;\s*$")


def ports_of(path, module):
    """[(direction, range, name)] of the module's port declarations, in their order."""
    ports = []
    inside = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not inside:
                if re.match(rf"^\s*module\s+{re.escape(module)}\s*\(", line):
                    inside = True
                continue
            if re.match(r"^\s*(endmodule|wire|reg|assign|supply[01])\b", line) or (
                    ports and not line.strip()):
                break
            found = DECLARATION.match(line)
            if found:
                ports.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
            elif re.match(r"^\s*(input|output|inout)\b", line):
                raise ValueError(f"{path}:{number}: unparsed port declaration: {line.rstrip()}")
            elif ports:
                break
    if not inside:
        raise ValueError(f"{path}: no module {module}")
    if not ports:
        raise ValueError(f"{path}: module {module} declares no ports")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--wrapper", default="arf_view_wrapper")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        ports = ports_of(arguments.netlist, arguments.module)
    except (OSError, ValueError) as error:
        print(f"FAIL  wrapper: {error}")
        return 1
    names = [name for _, _, name in ports]
    lines = [f"// Written by tests/flat/view_wrapper.py from {arguments.netlist}: {arguments.module} as u_top.",
             f"module {arguments.wrapper} ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {arguments.module} u_top (\n    {connections});", "endmodule", ""]
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines))
    print(f"PASS  wrapper: {len(ports)} ports of {arguments.module} in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
