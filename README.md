# Kettledrum-ARF

Kettledrum-ARF is the amplification-reflection fingerprint filter of a 1.6 Tb/s scrubbing ASIC. It looks at the first
64 payload bytes of every UDP packet on four 400GbE ports, keeps per-source hit counts and per-destination reflector
byte ratios in SRAM tables that decay every epoch, matches each packet against programmable signatures, and returns a
32-bit verdict per packet (forward, mark, drop or not inspected). It is built in ASAP7 at 1.2 GHz as a top level
(`arf_top`) holding four copies of one hardened lane partition (`arf_lane`, six 256x64 SRAMs each) around a spine with
an AHB-Lite slave, an epoch timer and a 512-entry mitigation map.

The design is **not signed off**. Both levels are placed, their clock trees are built and both are globally routed.
The lane's detailed route does not converge yet: global routing leaves overflow at the source banks' pin channels, and
the router removes about a quarter of its markers a pass. The lane has a first GDS from a route stopped after four
passes with 4,309 markers. No level has a clean GDS or a full `signoff run`, and the RTL freeze is not declared,
because the lane outline has not yet been shown to route. The table below says what has been
measured and by which run.

![Routed lane](runs/arf_lane_route.png)

*The lane after a route stopped at four passes (108.4 x 111.2 um, run `arf_lane_route_2b`): the SRAM rows north and
south, the band between them, and the router's markers (white) at the mouths of the source pin channels and in the
outer column's north-west corner. The placed top is in `runs/arf_top_place.png`.*

## Targets and results

Figures come from the runs named, recorded in `runs/`. A figure taken before routing is marked as an estimate. The
SRAM has a typical timing view only, so every timing figure that involves it rests on that view with a 10% derate.

| target | limit | measured | run |
|---|---|---|---|
| throughput per lane | at least 600 Mpps (595 Mpps line rate) | 600.02 Mpps | bench `test=workload` |
| latency, last beat to verdict | at most 11 cycles | 9 cycles | every bench run |
| lane setup at SS, 1.2 GHz, 5% OCV | 0 ps | +7.0 ps after CTS (placement RC), -54.1 ps after global route with overflow (estimates) | `arf_lane_cts_2b`, `arf_lane_grt_2b` |
| lane hold at FF | 0 ps | +10.5 ps after CTS, -21.2 ps after global route (estimates) | `arf_lane_cts_2b`, `arf_lane_grt_2b` |
| lane cells | about 26,000 (limit 52,000) | 29,246 at N = 6 | `runs/first_synthesis.rst` |
| top's own cells | about 14,000 (limit 28,000) | 16,033 | `runs/first_synthesis.rst` |
| lane starting utilisation | 54% | 54.1% | `arf_lane_floorplan_1` |
| channel between partitions | at most 12 um | 11.88 um | `arf_top_floorplan_1` |
| SLVT share | at most 28% of cells | 0.49% of the routed lane | `arf_lane_route_2b` |
| hold buffers | under 10% of cell area | lane 10.04% (5,915 cells) routed, over; top 4.4% after CTS (estimate) | `arf_lane_route_2b`, `arf_top_cts_2` |
| tap arrivals | within 15 ps | 0.5 ps after CTS, on lane views from the placed lane (estimate) | `arf_top_cts_1` |
| insertion delay | at most 590 ps | latest spine register 597 ps at SS with derate, on lane views from the placed lane (estimate, over) | `arf_top_route_2a` |
| core-domain skew | at most 100 ps | lane alone 85.7 ps at SS with SRAM pins, against its 65 ps share (dirty route) | `arf_lane_route_2b` |
| H-tree layers | M6 and M7 only | not yet routed | |
| static IR drop | at most 3% per rail (top 2%, lane 1%) | top 1.16% on the placed top at 45 mW a lane, own analysis (estimate) | `arf_top_power_1` |
| global route overflow | none | lane 474 edges, top 0 | `arf_lane_grt_2b`, `arf_top_route_2c` |
| detailed route markers | none | lane 4,309 after four passes, not converged; top 1,660 after two passes on scratch lane views | `arf_lane_route_2b`, `arf_top_route_2a` |
| lane setup after routing, SS | 0 ps | -87.6 ps, flow's extraction on the dirty route | `arf_lane_route_2b` |
| top setup at SS after global route | 0 ps | +0.86 ps on lane views from the placed lane (estimate) | `arf_top_route_2c` |
| mutants | 26 of 30 and 14 of 20 | top 27 and 17, lane 28 and 15 | `signoff --only mutants` |
| coverage | 90% lines and branches | passed | `signoff --only coverage` |
| scan chains | 4 per lane, 3 in the spine | 19 chains flushed on the placed netlists | `tests/scan` |

## Tools

The project needs the machine's installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD and OpenSTA, Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the lock check, the reference model's tests and the
freshness of the generated cases, the bench and mutants through `signoff run --only`, the four-state simulation, the
lane flow through placement with its floorplan and scan checks and its early sign-off, and the top's synthesis with
its early sign-off.

| target | what it does |
|---|---|
| `make ci` | everything CI runs |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make lane-place`, `make top-place` | each level's flow through placement |
| `make check-floorplan` | floorplan and scan targets of the placed lane |
| `make lane-final`, `make lane-views` | the lane to GDS, and its LEF abstract and Liberty per corner |
| `make top-final` | the top to GDS with the lane as a hardened macro |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own scripts |
| `make checks` | floorplan, clock-tree and routed-layout targets of both levels |
| `make scan-top`, `make flat-timing` | scan shift simulation and flat timing across both levels |

`build/` holds every result and is rebuilt from committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the project's model of `fakeram_256x64` |
| `model/` | the Python reference model and the case generator |
| `tests/` | generated cases, four-state simulation and the project's own checks |
| `flow/` | constraints by mode, flow settings and stage scripts of both levels |
| `designs/`, `signoff/` | sign-off configuration, with the locked limits |
| `doc/` | specification, interface, design review, verification plan |
| `runs/` | the run table and a record of each run that decided something |
