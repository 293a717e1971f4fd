# Kettledrum-ARF

Kettledrum-ARF is the amplification-reflection fingerprint filter of a 1.6 Tb/s scrubbing ASIC. It looks at the first
64 payload bytes of every UDP packet on four 400GbE ports, matches them against programmable signatures, keeps
decaying per-source hit counts and per-destination reflector byte ratios in SRAM tables, and returns one 32-bit verdict
per packet. It is built in ASAP7 at 1.2 GHz as a top level (`arf_top`) holding four copies of one hardened lane
partition (`arf_lane`, six 256x64 SRAMs each) around a spine with an AHB-Lite slave, an epoch timer and a 512-entry
mitigation map.

<img src="runs/arf_top_route.png" alt="Routed top level" width="360">

*The routed top (258.336 x 257.04 um, run `arf_top_route_3`), drawn by `flow/scripts/layout_image.py`. The four
lanes are the grey blocks, and the top's own cells are coloured by unit in the spine, the channel and the edge strips.*

## Targets and results

Several targets are still missed, so the design is not signed off (see Status below). Figures come from the runs
named, recorded in `runs/`. The SRAM has a typical timing view only, so every timing figure that involves it rests on
that view with a 10% derate. The lane figures come from `signoff run` on the routed lane of `arf_lane_route_3` and the
top figures from `signoff run` on the routed top of `arf_top_route_3`, unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| throughput per lane | at least 600 Mpps (595 Mpps line rate) | 600.02 Mpps | bench `test=workload` |
| latency, last beat to verdict | at most 11 cycles | 9 cycles | every bench run |
| lane setup at SS, 1.2 GHz, 5% OCV | 0 ps | -51.7 ps, 57 endpoints, TNS -711 ps | `signoff run`, lane |
| lane hold at FF | 0 ps | -0.26 ps, one endpoint | `signoff run`, lane |
| top setup at SS (lanes as timing views) | 0 ps | -26.7 ps, 22 endpoints | `signoff run`, top |
| flat setup at SS, both levels | 0 ps | -29.0 ps, TNS -610.5 ps | `make flat-timing` |
| flat hold at FF, both levels | 0 ps | func -0.3 ps; shift -204 ps on the bridge synchronisers | `make flat-timing` |
| lane cells | about 26,000 (limit 52,000) | 29,053 in synthesis | `signoff run`, lane |
| top's own cells | about 14,000 (limit 28,000) | 16,033 | `runs/first_synthesis.rst` |
| lane starting utilisation | 54% | 53.9% | `make check-floorplan` |
| channel between partitions | at most 12 um | 11.88 um | `arf_top_floorplan_1` |
| SLVT share | at most 28% of cells | lane 0.45%, top 0% | `make check-lane-routed`, `make check-top-routed` |
| hold buffers | under 10% of cell area | lane 10.25% (over), top 3.44% | `make check-lane-routed`, `make check-top-routed` |
| tap arrivals | within 15 ps | 1.7 ps at SS and at FF | `make check-top-routed` |
| insertion delay | at most 590 ps | 470.6 ps at SS | `make check-top-routed` |
| core-domain skew | at most 100 ps | 66.8 ps at SS, 63.1 ps at FF, SRAM pins included | `make check-top-routed` |
| H-tree layers | M6 and M7 only | also 42.6 um on M4 and 141.9 um on M5 (over) | `make check-top-routed` |
| static IR drop | at most 3% per rail (top 2%, lane 1%) | lane 0.91% VDD, 0.49% VSS; top 1.12% VDD, 0.85% VSS; 2.03% in all on VDD | `signoff run`, lane; `arf_top_signoff_1b` |
| global route overflow | none | lane 99 edges, top 0 | `arf_lane_grt_3`, `arf_top_route_3` |
| detailed route markers | none | lane 123, top 4 | `arf_lane_route_3`, `arf_top_route_3` |
| mutants | 26 of 30 and 14 of 20 | lane 93% and 75% | `signoff run`, lane |
| coverage | 90% lines and branches | lane 98.7% and 97.9% | `signoff run`, lane |
| scan chains | 4 per lane, 3 in the spine | 19 chains flushed on the routed netlists | `make scan-lane scan-top` |

## Status

The design is **not signed off**. Both levels have been taken to GDS and through a full `signoff run`, and both
verdicts are SIGNOFF FAIL. These items stand open in `signoff/pending`:

- The lane's route ends with 123 markers after thirteen router passes, most of them in the outer column's north-west
  corner beside the stream pins and their hold chains. The same unfinished route leaves 35 DRC markers and 15 LVS
  shorts.
- The lane misses setup by 51.7 ps at SS on 57 stream-input endpoints, and hold by 0.26 ps at FF on one register
  path.
- One lane port register is 1.5 ps over its port-skew bar, and eight clock pins of one window leaf see 78.7 ps of
  clock slew at TT against 60 ps.
- Hold buffers take 10.25% of the routed lane's cell area, against under 10%.
- The top's route leaves four M5 markers and two M5 spacing errors where two AHB pins meet the ends of VSS straps at
  the south edge.
- The top misses setup by 26.7 ps at SS on 22 endpoints, from the map's alarm registers to its group clock gate
  enables.
- In shift mode the top misses hold by up to 293 ps on the bridge synchronisers and 197 ps on the output hold of
  `ahb_hreadyout`.
- 61 spine pins exceed the 320 ps slew limit at SS (worst 361.5 ps), and `scan_in[16]` to `scan_in[18]` have no port
  buffers.
- The H-tree also runs on M4 (42.6 um) and M5 (141.9 um) besides M6 and M7.
- Flat timing across both levels misses setup by 29.0 ps at SS in func, and hold by 0.3 ps at FF in func and by
  293 ps at SS and 204 ps at FF in shift.
- The top's level check fails while the lane's own run fails.

The closure findings R-1 to R-7 of the design review describe most of these with their fixes. A hold-buffer ECO
tried on a copy of the routed lane (`runs/arf_lane_eco_1.rst`) took the hold share from 10.25% to 8.97%, but it has
not yet reached GDS. The hand-off views that `make handoff` writes come from these routed databases and are not
signed off either.

## RTL freeze

The RTL is frozen at commit 4fc12fc, the last change under `rtl/`. From here an RTL change needs a reason from a
report, a review or a failing test. The freeze fixes these outlines, which the locked limits hold as goals on the die
area:

| level | outline | growth slack |
|---|---|---|
| `arf_lane` | 108.432 um x 111.24 um | 131 um2 of cell area (3.5%) before the starting utilisation passes 56% |
| `arf_top` | 258.336 um x 257.04 um | none beyond the lanes' own; the channel between lanes is 11.88 um of the 12 um allowed |

## Tools

The project needs the machine's installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD and OpenSTA, Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`. The verification plan lists what each of its steps
checks.

| target | what it does |
|---|---|
| `make ci` | everything CI runs |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make lane-place`, `make top-place` | each level's flow through placement |
| `make check-floorplan` | floorplan and scan targets of the placed lane |
| `make lane-final`, `make lane-views` | the lane to GDS, and its LEF abstract and Liberty per corner |
| `make top-final` | the top to GDS with the lane as a hardened macro |
| `make top-merge`, `make top-refinish` | the top's GDS merge again, or its finishing steps and merge, after a lane route |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own scripts |
| `make checks` | floorplan, clock-tree and routed-layout targets of both levels |
| `make scan-top`, `make flat-timing` | scan shift simulation and flat timing across both levels |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels into `build/handoff` |

`build/` holds every result and is rebuilt from committed files. `LANE_ROUTE_ITERATIONS` and
`TOP_ROUTE_ITERATIONS` stop each level's detailed router after that many passes (12 and 20 by default, as in the runs
above), and `SIGNOFF_FLAGS=--record` lets the sign-off runs write their figures to `runs/signoff.csv`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the project's model of `fakeram_256x64` |
| `model/` | the Python reference model and the case generator |
| `tests/` | generated cases, four-state simulation and the project's own checks |
| `flow/` | constraints by mode, flow settings and stage scripts of both levels |
| `designs/`, `signoff/` | sign-off configuration, with the locked limits |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | the run table and a record of each run that decided something |
