# Kettledrum-ARF

Kettledrum-ARF is the amplification-reflection fingerprint filter of a 1.6 Tb/s scrubbing ASIC. It looks at the first
64 payload bytes of every UDP packet on four 400GbE ports, matches them against programmable signatures, keeps
decaying per-source hit counts and per-destination reflector byte ratios in SRAM tables, and returns one 32-bit verdict
per packet. It is built in ASAP7 at 1.2 GHz as a top level (`arf_top`) holding four copies of one hardened lane
partition (`arf_lane`, six 256x64 SRAMs each) around a spine with an AHB-Lite slave, an epoch timer and a 512-entry
mitigation map.

<img src="runs/arf_top_route.png" alt="Routed top level" width="360">

*The routed top (258.336 x 257.04 um) of `arf_top_route_5`: the flow's own routing picture, scaled by
`make top-route-picture`. The four lanes are the pink blocks, and the spine, the channel and the edge strips carry the
top's cells and wires. The top's timing ECO (`arf_top_eco_3`) swaps threshold flavours only and changes no wire.*

## Targets and results

Both levels end SIGNOFF PASS, on databases built step by step in a work tree (see Status below), from the RTL before
the map lookup took two stages (commit f09da93). Figures come from the runs named, recorded in `runs/`. The SRAM has a typical timing view only, so every timing figure that involves it
rests on that view with a 10% derate. Lane figures come from `signoff run` on the lane of `arf_lane_eco_6`
(`arf_lane_signoff_6`), top figures from `signoff run` on the top of `arf_top_eco_3`, which was built on that lane's
views (`arf_top_signoff_4`), and flat figures from `make flat-timing` on both runs' netlists and extraction
(`flat_timing_4`). The commit that holds these figures is the one that adds `runs/signoff_pass_4.rst`.

| target | limit | measured | run |
|---|---|---|---|
| throughput per lane | at least 600 Mpps (595 Mpps line rate) | 600.02 Mpps | bench `test=workload` |
| latency, last beat to verdict | at most 11 cycles | 9 cycles | every bench run |
| lane setup at SS, 1.2 GHz, 5% OCV | 0 ps | +10.7 ps | `arf_lane_signoff_6` |
| lane hold at SS and FF | 0 ps | +5.3 ps | `arf_lane_signoff_6` |
| top setup at SS (lanes as timing views) | 0 ps | +8.8 ps on a stream input | `arf_top_signoff_4` |
| top hold, func and shift | 0 ps | +8.7 ps at FF in func, +11.7 ps in shift | `arf_top_signoff_4` |
| flat setup at SS, both levels | 0 ps | +14.9 ps in func; the map link +15.4 ps | `flat_timing_4` |
| flat hold, both levels | 0 ps | +12.9 ps at SS, +7.3 ps at FF, in func and shift | `flat_timing_4` |
| lane cells | about 26,000 (limit 52,000) | 29,053 in synthesis | `arf_lane_signoff_6` |
| top's own cells | about 14,000 (limit 28,000) | 16,033 | `arf_top_signoff_4` |
| lane starting utilisation | 54% | 53.9% | `make check-floorplan` |
| channel between partitions | at most 12 um | 11.88 um | `arf_top_floorplan_1` |
| SLVT share | at most 28% of cells | lane 0.56%, top 0% | `make check-lane-routed`, `make check-top-routed` |
| hold buffers | under 10% of cell area | lane 5.63%, top 3.38% | `make check-lane-routed`, `make check-top-routed` |
| tap arrivals | within 15 ps | 1.4 ps at SS, 1.3 ps at FF | `make check-top-routed` |
| insertion delay | at most 590 ps | 484.7 ps at SS; 291.6 ps inside the lane | `make check-top-routed`, `make check-lane-routed` |
| core-domain skew | at most 100 ps | 90.9 ps at SS, 56.9 ps at FF, SRAM pins included; lane alone 61.4 ps | `make check-top-routed`, `make check-lane-routed` |
| H-tree layers | M6 and M7 only | M6 40.5 um, M7 253.9 um, drops to the pins only | `make check-top-routed` |
| static IR drop | at most 3% per rail (top 2%, lane 1%) | lane 0.97% VDD, 0.58% VSS; top 1.09% VDD, 1.09% VSS | `arf_lane_signoff_6`, `arf_top_signoff_4` |
| detailed route markers | none | lane 0, top 0 | `arf_lane_eco_6`, `arf_top_route_5` |
| DRC and LVS | clean | lane and top pass | `arf_lane_signoff_6`, `arf_top_signoff_4` |
| mutants | 85% of 30 and 70% of 20 | lane 93% and 80%, top 90% and 85% | `arf_lane_signoff_6`, `arf_top_signoff_4` |
| coverage | 90% lines and branches | lane 98.7% and 97.9%, top 99.5% and 98.6% | `arf_lane_signoff_6`, `arf_top_signoff_4` |
| scan chains | 4 per lane, 3 in the spine | 19 chains flushed on the routed netlists | `make scan-lane scan-top` |

## Status

No release has been declared. The recorded clean run below passes at both levels, and release 1.0 waits for a
release run (`--release`) from another empty `build/` to repeat its figures. The figures above come from databases
built stage by stage in one work tree, on which both levels end SIGNOFF PASS and the project's own scripts pass, from
the RTL before the current one.

The first `make signoff` from a clean checkout (`runs/make_signoff_1.rst`) found that the committed flow did not
rebuild those databases. Its faults were fixed one by one (review rows R-11 to R-13), and the map lookup now runs in
two stages (R-14, `runs/map_lookup_1.rst`). On development builds of the current RTL the lane ended SIGNOFF PASS, and
the top, taken from its tree on over the new lane's views, passed sign-off's slack, clock and electrical checks with
the map link at +20.3 ps, and its DRC, LVS, IR, power and gate simulation checks (IR 1.09%).

The recorded clean run, `make signoff SIGNOFF_FLAGS=--record` (`runs/make_signoff_2.rst`), passed in its fourth
attempt on commit 2e2e7ae: both levels end SIGNOFF PASS, and the four-state run, both floorplan checks, the routed
clock and layout checks, both scan flushes (19 of 19 chains) and flat timing in func and shift at SS and FF pass.
It took 12,829 s from an empty `build/`. Its figures are in `runs/signoff.csv`, and the release run compares with
them. The tables above still name the development runs until the release run repeats these figures.

The first attempt, on commit 833f3b4, showed three faults of the committed flow:

- The lane failed sign-off's electrical check: one net in comparator 1 reached 331 ps at FF against 320 ps, with its
  driver already at the kit's largest inverter. The ECO now splits the loads of such a driver onto a buffer of their
  own (R-15).
- The top, built from synthesis, read -123.6 ps at global route on a 111 um spine net behind one BUFx2, and its ECO
  left -68.2 ps. The top's global-route step now repairs slew and setup before hold (R-17).
- The top's sign-off step ran the ECO a second time, since the flow's finish target merges the GDS again at every
  call. The finished base is now a file target.

The routed clock and layout checks, both floorplan checks, the four-state run and both scan flushes passed on that
attempt, and the top's sign-off and flat timing did not run. A third attempt with the lane's fix built the same base
lane byte for byte, and its lane ended SIGNOFF PASS (setup +11.6 ps, hold +5.3 ps, worst slew 303.6 ps). The top's
two fixes were tried first on a copy of the first attempt's top, and the fourth attempt built with all three fixes
from synthesis: the top read +30.4 ps at global route and +12.1 ps after its ECO.

A pin-by-pin comparison of the lane's views with flat timing (`make view-compare`, `runs/view_compare_1.rst`) found
the views optimistic for hold at every lane output (R-16). Flat timing, which times the assembled design, passes hold.

## Known weaknesses

- Core-domain skew is 90.9 ps at SS against the 100 ps limit (`arf_top_signoff_4`). Ordering the spine's chains
  by clock branch did not reduce it in a useful way (92.2 ps before).
- The DRT-1231 stops in the top's ECO were cured by routing again the nets whose wire is split on a global-route
  grid line over their own pin. The router's loss of the pin was not observed directly, and no control run
  rerouted four unrelated nets.
- The SRAM has a typical timing view only, so every figure on a path through an SRAM pin is an estimate.
- The top's RSZ-2008 stop is an internal error of the resizer. The fix keeps the resizer off the nets that it
  stopped on during global placement, and the cause inside the tool is not known.
- The lane ECO removes surplus hold buffers before it adds its own delay cells, and a cell that it adds at a
  register's D pin can leave the input-side cells with room to spare (70.9 ps at FF on a map pin of the first
  two-stage build). No second removal pass follows.
- The lane's views are optimistic for hold at every constrained lane output, by 16.9 to 24.1 ps at FF and up to
  40.6 ps at SS (`runs/view_compare_1.rst`, R-16). Each output arc follows the latest path and serves both checks.
  The top's own hold sign-off and the hand-off views carry this, and only flat timing times those paths whole.
  `make view-compare` fails on them. At SS the stream inputs also fail it on hold by up to 10.2 ps, mostly because
  the top's reference arrival differs by 14.0 ps between the views and the flat netlist.
- The lane's views list `VDD` and `VSS` as plain input pins, not power pins.
- A net's slew after routing depends on the placement: the lane placed under the new map budgets had one long net
  that no resizing could repair (R-15), where the development lane had none. The ECO's load split was tried on a
  copy of that lane only.
- The lane's hold margin is +6.2 ps (`runs/map_lookup_1.rst`), and flat timing has read hold inside a block some
  picoseconds worse than the block alone.
- `runs/signoff.csv` holds the figures of the fourth attempt of `make_signoff_2`. A release run compares with them,
  within 2% of each figure and 2% of the period for slack.

## RTL freeze

The RTL was frozen at commit 4fc12fc. From there an RTL change needs a reason from a report, a review or a failing
test. One has been made since: the map lookup in two stages (commit f09da93), for the reason in review row R-14. The freeze fixes these outlines, which the locked limits hold as goals on the die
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
| `make lane-final`, `make lane-eco`, `make lane-views` | the lane to GDS, its timing ECO (the database that is signed off), and its LEF abstract and Liberty per corner |
| `make top-final`, `make top-eco` | the top to GDS with the lane as a hardened macro, and its timing ECO (the database that is signed off) |
| `make top-merge`, `make top-refinish` | the top's GDS merge again, or its finishing steps and merge, after a lane route |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own scripts, with each step's verdict and wall time in `build/signoff/status` |
| `make checks` | floorplan, clock-tree and routed-layout targets of both levels |
| `make scan-top`, `make flat-timing` | scan shift simulation and flat timing across both levels |
| `make view-compare` | the lane's views against flat timing, pin by pin, on sign-off's netlists and extraction (not part of `make signoff`) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels into `build/handoff` |

`build/` holds every result and is rebuilt from committed files. `LANE_ROUTE_ITERATIONS` and
`TOP_ROUTE_ITERATIONS` stop each level's detailed router after that many passes (20 by default at both levels), and `SIGNOFF_FLAGS=--record` lets the sign-off runs write their figures to `runs/signoff.csv`.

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
