# Kettledrum-ARF

Kettledrum-ARF is the amplification-reflection fingerprint filter of a 1.6 Tb/s scrubbing ASIC. It looks at the first
64 payload bytes of every UDP packet on four 400GbE ports, matches them against programmable signatures, keeps
decaying per-source hit counts and per-destination reflector byte ratios in SRAM tables, and returns one 32-bit verdict
per packet. It is built in ASAP7 at 1.2 GHz as a top level (`arf_top`) holding four copies of one hardened lane
partition (`arf_lane`, six 256x64 SRAMs each) around a spine with an AHB-Lite slave, an epoch timer and a 512-entry
mitigation map.

Release 1.1 is commit f9adb55. The design is signed off: `make signoff SIGNOFF_FLAGS=--release` from an empty
`build/` on that commit ended SIGNOFF PASS at `arf_lane` and `arf_top`, and every one of the project's own steps
passed, the comparison of both levels' timing views with flat timing included (`runs/make_signoff_5.rst`). The
hand-off was written from that build with `make handoff`. Release 1.0 is commit affe1c4 (`runs/make_signoff_3.rst`)
and stays buildable from it; release 1.1 replaces its timing views, which were optimistic for hold (R-16).

Release 1.2 is in progress: functional ECO 1 (`runs/eco_1.rst`) changes one entry of the action table on release
1.1's routed lane, and its own sign-off configurations are run by `make signoff` beside release 1.1's. Its release
run is still to come, so release 1.1 is the signed-off design.

| release | commit | behaviour | signed off by |
|---|---|---|---|
| 1.0 | affe1c4 | drops on `map_hit & (sig_hit \| (port_hit & src_heavy))` | `make_signoff_3` |
| 1.1 | f9adb55 | as 1.0; new timing views of both levels | `make_signoff_5` |
| 1.2 | not yet released | also drops a reflector-port packet to a mapped, flagged destination, which 1.0 and 1.1 mark (ECO 1 on 1.1's lane) | work-tree runs only (`runs/eco_1.rst`); release run to come |

<img src="runs/arf_top_route.png" alt="Routed top level" width="360">

*The routed top (258.336 x 257.04 um) of `make_signoff_5`: the flow's own routing picture, scaled by
`make top-route-picture`. The four lanes are the pink blocks, and the spine, the channel and the edge strips carry the
top's cells and wires. The top's timing ECO swapped 36 cells to a faster flavour and changed no wire.*

## Targets and results

Every figure comes from the release run `make_signoff_5` on commit f9adb55: the lane's and the top's `signoff run`,
the routed checks (`make checks`), the scan flushes, flat timing on both levels' sign-off netlists and extraction, and
the view comparison. The recorded run before it (`make_signoff_4`) gave the same figures. The SRAM has a typical
timing view only, so every timing figure that involves it rests on that view with a 10% derate.

| target | limit | measured |
|---|---|---|
| throughput per lane | at least 600 Mpps (595 Mpps line rate) | 600.02 Mpps (bench `test=workload`) |
| latency, last beat to verdict | at most 11 cycles | 9 cycles |
| lane setup at SS, 1.2 GHz, 5% OCV | 0 ps | +11.6 ps, on a map pin |
| lane hold at SS and FF | 0 ps | +5.3 ps at FF |
| top setup at SS (lanes as timing views) | 0 ps | +13.2 ps |
| top hold, func and shift | 0 ps | +10.2 ps at FF in func, +8.7 ps in shift; +36.4 ps at SS on the min views |
| flat setup at SS, both levels | 0 ps | +15.5 ps in func; the map link +84.2 ps |
| flat hold, both levels | 0 ps | +19.1 ps at SS, +7.0 ps at FF, in func and shift |
| lane cells | about 26,000 (limit 52,000) | 29,519 in synthesis |
| top's own cells | about 14,000 (limit 28,000) | 16,033 in synthesis |
| lane starting utilisation | 54% | 54.7% |
| channel between partitions | at most 12 um | 11.88 um |
| SLVT share | at most 28% of cells | lane 0.62%, top 0% |
| hold buffers | under 10% of cell area | lane 6.04%, top 3.56% |
| tap arrivals | within 15 ps | 2.1 ps at SS, 1.9 ps at FF |
| insertion delay | at most 590 ps | 440.3 ps at SS; 263.1 ps inside the lane |
| core-domain skew | at most 100 ps | 86.8 ps at SS, 67.5 ps at FF, SRAM pins included; lane alone 48.8 ps |
| H-tree layers | M6 and M7 only | M6 41.9 um, M7 254.4 um, drops to the pins only |
| static IR drop | at most 3% per rail (top 2%, lane 1%) | lane 0.62% VDD, 0.54% VSS; top 1.09% VDD, 0.82% VSS |
| detailed route markers | none | lane 0, top 0 |
| DRC and LVS | clean | lane and top pass |
| mutants | 85% of 30 and 70% of 20 | lane 93% and 80%, top 90% and 85% |
| coverage | 90% lines and branches | lane 98.8% and 97.9%, top 99.5% and 98.6% |
| scan chains | 4 per lane, 3 in the spine | 19 of 19 chains flushed on the routed netlists |
| timing views against flat timing | none optimistic by more than 2 ps | every lane pin and top port in func and shift at SS and FF; worst +1.8 ps for hold |

## Status

Release 1.1 is signed off at both levels from a clean checkout, and `signoff/pending` is empty. The way there is
recorded in `runs/`:

- The first clean run (`runs/make_signoff_1.rst`) found that the committed flow did not rebuild the databases that
  had passed in a work tree. Its faults were fixed (review rows R-11 to R-13), and the map lookup took two stages
  (R-14, `runs/map_lookup_1.rst`).
- The recorded run (`runs/make_signoff_2.rst`) passed in its fourth attempt, after fixes to the lane's ECO (R-15),
  the top's global route (R-17) and the top's finishing target.
- Release 1.0's release run (`runs/make_signoff_3.rst`, commit affe1c4) repeated those figures from another empty
  `build/`.
- A pin-by-pin comparison of the lane's views with flat timing (`runs/view_compare_1.rst`) then found release 1.0's
  views optimistic for hold at every lane output (R-16), and its hand-off views of the top at nearly every port
  (`runs/view_compare_2.rst`). Release 1.0's flat timing passed hold on the assembled design.
- The recorded run of the new views (`runs/make_signoff_4.rst`, a work-tree build) wrote the figures in
  `runs/signoff.csv`, and the release run of 1.1 (`runs/make_signoff_5.rst`, commit f9adb55) repeated them from an
  empty `build/`, byte for byte in every database.

### What changed in release 1.1

Release 1.1 replaces the timing views of both levels (R-16). No RTL, SDC, port budget, floorplan or lane flow
input changed: the lane's databases are byte for byte release 1.0's, and only the top was rebuilt, on the new views.

- Each corner has a max view, whose clock-to-output tables follow the latest derated paths, and a min view, which
  follows the earliest (`flow/scripts/view_tables.tcl`). The views are written without the SDC's output loads,
  which `write_timing_model` counted twice (R-18), carry the slew after the level's own wire (R-20), hold for a
  clock edge from 10 ps to the clock pin's bound (R-22), and declare `VDD` and `VSS` as power pins.
- The top's flow reads the lane's slow max and fast min views, and its timing ECO the other two. Sign-off adds the
  corners `SS_rcmin` (slow min view) and `FF_rcmax` (fast max view), so that each check meets a pessimistic view
  at each library corner (`doc/integration.rst`).
- The top's views (SS and FF, max and min) are written by `make signoff` (step `top-views`) from sign-off's routed
  top with the lanes' views, and `make handoff` carries both levels' pairs.
- `make signoff` compares both levels' views with flat timing at every lane pin and top port, in func and shift at
  SS and FF (steps `view-compare-lane` and `view-compare-top`), and fails on a pin more than 2 ps optimistic. In
  the release run it passed everywhere, worst +1.8 ps for hold at the top's outputs at FF, where release 1.0's
  hand-off views were up to 52.6 ps optimistic; the run took 12,877 s, 847 s more than release 1.0's.
- Flat timing, the view comparison and the flat clock check read SPEF copies with every coupling capacitor
  grounded, since sta dropped the coupling on nodes of nets across the lane edge (R-19). Release 1.0's flat
  figures were read without those capacitors.
- The top's figures moved with its rebuild: setup +13.2 ps (+12.1), hold +10.2 ps at FF in func (+10.0), skew
  86.8 ps at SS (92.8), taps 2.1 ps apart (0.5), VSS drop 0.82% (1.16%). The routed top needed 36 flavour swaps in
  its ECO (release 1.0: six). Flat setup is +15.5 ps and the map link +84.2 ps (+12.1 and +89.6 ps in release 1.0,
  read without the coupling of R-19).

### Functional ECO 1 (release 1.2, not yet released)

ECO 1 makes the lane drop an inspected packet when `map_hit & (evidence | (port_hit & dst_flag))`. It is made on
release 1.1's signed-off databases, which it reads and never writes, so `make` still rebuilds release 1.1 from the
same files (`runs/eco_1.rst`).

- `rtl/`, `tb/`, `model/` and release 1.1's flow scripts, constraints and settings are unchanged. The RTL, model,
  case generator and bench changes are patches in `eco/`, which `make eco1-src` applies to a copy in
  `build/eco1/src`.
- The patched RTL is synthesised with the lane's settings, and the registers whose next state changes are found by
  proving the two netlists equal register by register (`flow/scripts/changed_registers.py`): the two action bits
  of the verdict register. A hand-written patch of three cells (`flow/scripts/eco1_patch.tcl`) replaces one NAND2
  on release 1.1's routed lane, takes the sites of three decap cells and routes ten nets again. No released cell
  moved, and the lane's LEF is byte for byte release 1.1's.
- The top keeps release 1.1's database, netlist and parasitics, and only its GDS is merged again with the new lane
  (`make eco1-top`).
- `signoff/arf_lane_eco1.toml` and `signoff/arf_top_eco1.toml` include the same locked limits, freeze release 1.1's
  databases and hold the ECO's own targets as goals. `make signoff` runs them and the project's own scripts on the
  ECO's design beside release 1.1's. CI runs the patched copy's model tests and four-state run, `signoff run --only
  lock,design,bench` on both ECO configurations (the top's with coverage) and the cross-runs of each release's bench
  on the other's RTL; mutants of the patched copy run only in `make signoff`.
- On the work-tree build `arf_lane_eco1` ended SIGNOFF PASS with 3 cells added, 1 removed, 0 moved and 10 nets
  rerouted; lane setup is +10.7 ps at SS (release 1.1: +11.6 ps) and hold +5.3 ps at FF. `arf_top_eco1` passed 28
  checks, and every own step passed on the ECO's design (flat timing +15.5 ps setup and +7.0 ps hold at FF, both
  view comparisons within 2 ps, 19 of 19 chains).
- `arf_top_eco1` ends SIGNOFF OPEN, not PASS. Its top database is byte for byte release 1.1's, and `signoff` stops
  its frozen check with "frozen.start is the final layout itself", so the ECO targets at the top have no figures.
  Both stand in `signoff/pending` as `tool:` rows, and the project's own `check-eco1-top-frozen` (in `make
  eco1-checks`) stands in: the top's database, DEF and netlist and the lane's LEF equal release 1.1's byte for
  byte. `make signoff` counts a level that ends OPEN as a failure.

## Known weaknesses

- Release 1.2 has no release run yet, and `make signoff` has not yet run whole with the ECO's steps in it; the
  ECO's figures come from its steps run one after another on a work-tree build (`runs/eco_1.rst`).
- `arf_top_eco1` ends OPEN on two `tool:` rows (frozen and its goals), since `signoff` will not judge a top database
  that equals its start. The byte comparison of `check-eco1-top-frozen` stands in.
- The patched lane bench took 37.1 s of its 40 s budget once on a loaded machine (review row E-5).
- No drawn mutant of the patched copy falls on the changed line; three hand-made variants were caught by the
  patched `test=map` and are not a committed check.

- Core-domain skew is 86.8 ps at SS against the 100 ps limit (92.8 ps in release 1.0). Ordering the spine's chains
  by clock branch did not reduce it in a useful way.
- The views hold for a clock edge of at least 10 ps at each clock pin, an assumption that only the comparison on
  each build checks (R-22). The top's H-tree gave the lanes 12.9 ps at FF on release 1.0's build.
- The views declare no `max_capacitance` on their outputs (R-23). On the release build no driver of the assembled
  design, lane outputs with the top's load included, exceeds its limit (`runs/make_signoff_5.rst`), but a top that
  reads only the views cannot check it.
- `make signoff` compares the views at SS and FF only. The lane's typical pair passed a one-off comparison at TT on
  the release build's inputs, and the top has no typical view. Sign-off's TT corner times hold on the lane's
  typical max view, which is not the view for hold.
- Before its ECO the routed top missed setup by 17.5 ps at SS on the new views, and 36 flavour swaps closed it.
- The SRAM has a typical timing view only, so every figure on a path through an SRAM pin is an estimate.
- The DRT-1231 stops in the top's ECO were cured by routing again the nets whose wire is split on a global-route
  grid line over their own pin. The router's loss of the pin was not observed directly, and no control run
  rerouted four unrelated nets.
- The top's RSZ-2008 stop is an internal error of the resizer. The fix keeps the resizer off the nets that it
  stopped on during global placement, and the cause inside the tool is not known.
- The lane ECO removes surplus hold buffers before it adds its own delay cells, and a cell that it adds at a
  register's D pin can leave the input-side cells with room to spare. No second removal pass follows.
- A net's slew after routing depends on the placement. In the released lane one comparator net needed the ECO's
  load split (33 loads onto a BUFx4), and its worst slew is 303.6 ps at FF against 320 ps.
- The lane's hold margin is +5.3 ps at FF, and flat timing has read hold inside a block some picoseconds worse than
  the block alone.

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
| `make lane-final`, `make lane-eco`, `make lane-views` | the lane to GDS, its timing ECO (the database that is signed off), and its LEF abstract and Liberty, a max and a min view per corner |
| `make top-final`, `make top-eco` | the top to GDS with the lane as a hardened macro, and its timing ECO (the database that is signed off) |
| `make top-merge`, `make top-refinish` | the top's GDS merge again, or its finishing steps and merge, after a lane route |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own scripts, with each step's verdict and wall time in `build/signoff/status` |
| `make checks` | floorplan, clock-tree and routed-layout targets of both levels |
| `make scan-top`, `make flat-timing` | scan shift simulation and flat timing across both levels |
| `make top-views` | the top's Liberty, a max and a min view for SS and FF, from sign-off's routed top with the lanes' views |
| `make view-compare` | each level's views against flat timing, pin by pin, on sign-off's netlists and extraction (`VIEW_LEVELS=lane` or `top`; part of `make signoff`) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels of release 1.2 into `build/handoff`; `HANDOFF_RELEASE=1.1` writes release 1.1's into `build/handoff_1.1` |
| `make eco1-src`, `make eco1-cross-bench` | the patched copy of ECO 1, and each release's bench on the other's RTL |
| `make eco1-changes`, `make eco1-lane`, `make eco1-lane-views`, `make eco1-top` | the registers that ECO 1 changes, the patch on release 1.1's routed lane, its views, and the top with the new lane |
| `make eco1-lane-signoff`, `make eco1-top-signoff`, `make eco1-checks` | sign-off of both ECO configurations and the own checks on the ECO's design |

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
