import argparse
import gzip
import json
import pathlib
import re
import subprocess
import sys

PLATFORM = pathlib.Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
COMBINATIONAL = ["AO", "INVBUF", "OA", "SIMPLE"]
STATE_CELL = re.compile(r"(DFF|SDF|ICG|fakeram)")

parser = argparse.ArgumentParser()
parser.add_argument("released")
parser.add_argument("patched")
parser.add_argument("--work", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
work = pathlib.Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)

# CELL LIBRARIES
# Yosys reads no compressed Liberty, so the combinational libraries are unpacked into the work folder. Their
# cells are read as white boxes and flattened into logic; flip-flops, clock gates and the SRAM stay black boxes.
combinational = []
for group in COMBINATIONAL:
    for flavour in ["L", "R", "SL"]:
        packed = sorted(PLATFORM.glob(f"asap7sc7p5t_{group}_{flavour}VT_TT_nldm_*.lib.gz"))
        if len(packed) != 1:
            sys.exit(f"changed registers: expected one {group} {flavour} library, found {len(packed)}")
        unpacked = work / packed[0].name[:-3]
        unpacked.write_bytes(gzip.decompress(packed[0].read_bytes()))
        combinational.append(str(unpacked))
sequential = [str(path) for path in sorted(PLATFORM.glob("asap7sc7p5t_SEQ_*VT_TT_nldm_*.lib"))]
sequential.append(str(PLATFORM / "fakeram_256x64.lib"))


def yosys(script, log):
    path = work / f"{log}.ys"
    path.write_text(script)
    result = subprocess.run(["yosys", "-q", "-l", str(work / f"{log}.log"), str(path)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        sys.exit(f"changed registers: yosys failed in {log}: {result.stderr.strip()[-400:]}")


# FLATTEN AND CUT
# Each state cell becomes a set of ports named after its instance and pin: its outputs feed the logic as inputs,
# and its inputs become outputs. Only port names are kept, so the comparison matches registers by name alone.
for side, netlist in [("released", arguments.released), ("patched", arguments.patched)]:
    yosys("\n".join([
        f"read_liberty -lib {' '.join(sequential)}",
        f"read_verilog {netlist}",
        "hierarchy -top arf_lane",
        "setattr -mod -unset keep_hierarchy *",
        "flatten",
        "opt_clean -purge",
        f"write_json {work / side}.json",
    ]) + "\n", f"{side}_flatten")
    design = json.loads((work / f"{side}.json").read_text())
    module = design["modules"]["arf_lane"]
    logic = {}
    cut = 0
    for name, cell in module["cells"].items():
        if STATE_CELL.match(cell["type"]):
            cut += 1
            for pin, bits in cell["connections"].items():
                direction = "input" if cell["port_directions"][pin] == "output" else "output"
                module["ports"][f"{name}.{pin}"] = {"direction": direction, "bits": bits}
        else:
            logic[name] = cell
    module["cells"] = logic
    module["netnames"] = {name: {"hide_name": 0, "bits": port["bits"]} for name, port in module["ports"].items()}
    (work / f"{side}_cut.json").write_text(json.dumps({"modules": {"arf_lane": module}}))
    print(f"{side}: {cut} state cells cut, {len(logic)} logic cells")

# COMPARE
# Every register input and lane output is an equivalence point. Points that equiv_simple cannot prove equal are
# listed, so an undecided point counts as changed.
yosys("\n".join([
    f"read_json {work / 'released_cut.json'}",
    "rename arf_lane gold",
    f"read_json {work / 'patched_cut.json'}",
    "rename arf_lane gate",
    f"read_liberty -wb -ignore_miss_func {' '.join(combinational)}",
    "setattr -mod -unset top gold gate",
    "flatten -wb",
    "rename -hide w:* x:* %d",
    "equiv_make gold gate equiv",
    "hierarchy -top equiv",
    "equiv_struct",
    "equiv_simple",
    "equiv_status",
]) + "\n", "compare")
log = (work / "compare.log").read_text()
status = re.search(r"Found (\d+) \$equiv cells in equiv:\s+Of those cells (\d+) are proven and (\d+) are unproven",
                   log)
if not status:
    sys.exit("changed registers: no equiv_status summary in the comparison log")
total, proven, unproven = (int(group) for group in status.groups())
points = sorted({match for match in re.findall(r"Unproven \$equiv \S+: \\(\S+)_gold ", log)})
if len(points) != unproven:
    sys.exit(f"changed registers: {unproven} unproven points counted, {len(points)} named")
changed = sorted({point.rsplit(".", 1)[0] if "." in point else f"port {point}" for point in points})
pathlib.Path(arguments.out).write_text("".join(f"{name}\n" for name in changed))
print(f"{total} points compared, {proven} equal, {unproven} changed")
for point in points:
    print(f"changed: {point}")
