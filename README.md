# Kettledrum-ARF

Kettledrum-ARF is the amplification-reflection fingerprint filter of a 1.6 Tb/s scrubbing ASIC. It looks at the first
64 payload bytes of every UDP packet on four 400GbE ports, matches them against programmable signatures, keeps
decaying per-source hit counts and per-destination reflector byte ratios in SRAM tables, and returns one 32-bit verdict
per packet. It is built in ASAP7 at 1.2 GHz as a top level (`arf_top`) holding four copies of one hardened lane
partition (`arf_lane`, six 256x64 SRAMs each) around a spine with an AHB-Lite slave, an epoch timer and a 512-entry
mitigation map.

Release 1.2 is the design at this commit: release 1.1's frozen RTL with the patches of two functional ECOs, and both
levels built again from synthesis. `make signoff SIGNOFF_FLAGS=--record` on the work tree (`make_signoff_6`,
`runs/make_signoff_6.rst`) ended SIGNOFF PASS at `arf_lane` and `arf_top`, and every one of the project's own steps
passed except the routed clock check: the lane's own clock spread is 86.3 ps at SS against its 65 ps share of the
skew budget, although the core domain as a whole stays at 94.0 ps against 100 ps. That check fails `make signoff`,
and no release run from an empty `build/` has been made, so release 1.2 is not yet released.

Release 1.1 is commit f9adb55. `make signoff SIGNOFF_FLAGS=--release` from an empty `build/` on that commit ended
SIGNOFF PASS at both levels with every own step passing (`runs/make_signoff_5.rst`), and it is the signed-off
design. Release 1.0 is commit affe1c4 (`runs/make_signoff_3.rst`); release 1.1 replaced its timing views, which
were optimistic for hold (R-16).

| release | commit | behaviour | signed off by |
|---|---|---|---|
| 1.0 | affe1c4 | drops on `map_hit & (sig_hit \| (port_hit & src_heavy))` | `make_signoff_3` |
| 1.1 | f9adb55 | as 1.0; new timing views of both levels | `make_signoff_5` |
| 1.2 | not yet released | also drops a reflector-port packet to a mapped, flagged destination (ECO 1); one comparator setting per packet and a scrubber that reaches every free bank (ECO 2) | `make_signoff_6` on the work tree: both levels SIGNOFF PASS, the lane's clock spread share missed |

<img src="runs/arf_top_route.png" alt="Routed top level" width="360"> <img src="runs/arf_lane_route.png" alt="Routed lane" width="300">

*The routed top (258.336 x 257.04 um) and lane (108.432 x 111.24 um) of `make_signoff_6`: the flow's own routing
pictures, scaled by `make top-route-picture` and `make lane-route-picture`. The four lanes are the pink blocks of the
top, whose spine, channel and edge strips carry the top's cells and wires. In the lane the six SRAMs stand in two
rows of three, with the logic around them. The top's timing ECO swapped 22 cells to a faster flavour and changed no
wire.*

## Targets and results

Every figure comes from `make_signoff_6` on the work tree at commit 2ba6800: the lane's and the top's `signoff run`,
the routed checks (the lane's at FF and its layout check run by hand after the step stopped), the scan flushes,
flat timing on both levels' sign-off netlists and extraction, and the view comparison. The SRAM has a typical timing
view only, so every timing figure that involves it rests on that view with a 10% derate.

| target | limit | measured |
|---|---|---|
| throughput per lane | at least 600 Mpps (595 Mpps line rate) | 600.02 Mpps (bench `test=workload`) |
| latency, last beat to verdict | at most 11 cycles | 9 cycles |
| lane setup at SS, 1.2 GHz, 5% OCV | 0 ps | +11.6 ps, on a map pin |
| lane hold at SS and FF | 0 ps | +6.1 ps at FF |
| top setup at SS (lanes as timing views) | 0 ps | +19.0 ps |
| top hold, func and shift | 0 ps | +9.8 ps at FF in func, +7.9 ps in shift; +23.0 ps at SS on the min views |
| flat setup at SS, both levels | 0 ps | +18.6 ps in func; the map link +108.3 ps |
| flat hold, both levels | 0 ps | +17.8 ps at SS in func and shift; +6.1 ps at FF in func, +3.0 ps in shift |
| lane cells | about 26,000 (limit 52,000) | 29,182 in synthesis |
| top's own cells | about 14,000 (limit 28,000) | 16,033 in synthesis |
| lane starting utilisation | 54% | 54.7% |
| channel between partitions | at most 12 um | 11.88 um |
| SLVT share | at most 28% of cells | lane 0.69%, top 0% |
| hold buffers | under 10% of cell area | lane 6.66%, top 3.86% |
| tap arrivals | within 15 ps | 0.9 ps at SS, 0.7 ps at FF |
| insertion delay | at most 590 ps | 465.9 ps at SS; 298.6 ps inside the lane (its share 300 ps) |
| core-domain skew | at most 100 ps | 94.0 ps at SS, 87.2 ps at FF, SRAM pins included |
| lane clock spread | its 65 ps share of the skew | **86.3 ps at SS, 70.8 ps at FF: missed** |
| H-tree layers | M6 and M7 only | M6 40.5 um, M7 254.1 um, drops to the pins only |
| static IR drop | at most 3% per rail (top 2%, lane 1%) | lane 0.56% VDD, 0.54% VSS; top 1.09% VDD, 0.82% VSS |
| detailed route markers | none | lane 0, top 0 |
| DRC and LVS | clean | lane and top pass |
| mutants | 85% of 30 and 70% of 20 | lane 93% and 80%, top 87% and 85% |
| coverage | 90% lines and branches | lane 98.8% and 98.0%, top 99.5% and 98.6% |
| scan chains | 4 per lane, 3 in the spine | 19 of 19 chains flushed on the routed netlists |
| timing views against flat timing | none optimistic by more than 2 ps | every lane pin and top port in func and shift at SS and FF; worst +1.8 ps for hold |

## Status

Release 1.1 is signed off at both levels from a clean checkout. Release 1.2 passes `signoff` at both levels on the
work tree and misses the lane's own clock spread share. `signoff/pending` holds only the rows of ECO 1's former
top configuration (below). The way there is recorded in `runs/`:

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
- ECO 1 was signed off as a patch of release 1.1's routed lane (`runs/eco_1.rst`). ECO 2 then mended two faults of
  the lane's RTL, and release 1.2 built both levels again (`runs/eco_2.rst`, `runs/make_signoff_6.rst`).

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

### Release 1.2

Release 1.2 is release 1.1's frozen RTL, bench and model with two sets of patches in `eco/`, which `make release-src`
applies to a copy in `build/r12/src` that both levels read. The lane is built again from synthesis of the patched
RTL, and the top again on the new lane's views, with release 1.1's flow scripts, constraints and floorplan.

- ECO 1 (`eco1_*.patch`, `runs/eco_1.rst`) drops an inspected packet when
  `map_hit & (evidence | (port_hit & dst_flag))`, where release 1.1 marked a reflector-port packet to a mapped,
  flagged destination.
- ECO 2 (`eco2_*.patch`, `runs/eco_2.rst`) mends two faults of the lane. A CMP_CONTROL write during traffic gave
  one packet sig_hit from one setting and port_hit or sig_class from the other, and its reflector count could
  disagree with its verdict; each comparator now registers its port match and class beside `qualify`. With every
  packet in one source bank the scrubber reached only the next bank, so two free banks set `sweep_late` and their
  rows decayed wrongly once the stamps wrapped; it now steps over every free bank.
- `test=signature` ends with a rewrite sequence, and `make scrub` runs a 64-epoch scrubber test outside the
  sign-off bench, whose runs must stay under 40 s together. `make check-unmended` applies every patch but ECO 2's
  RTL mend and requires both tests to fail on their own checks. All three run in CI and in `make signoff`.
- The lane's timing ECO also gives a register over the clock slew limit a buffer of its own. The new lane's tree
  left one register on a trunk net at 77 ps of clock slew at TT against 60 ps.
- ECO 1 was first signed off as a three-cell patch of release 1.1's routed lane (`flow/eco1.mk`,
  `flow/eco1_bench.mk`, `flow/scripts/eco1_patch.tcl`, `flow/scripts/changed_registers.py`,
  `signoff/arf_lane_eco1.toml`, `signoff/arf_top_eco1.toml` and the `arf_top_eco1` rows of `signoff/pending`).
  The new lane does not need that patch, so these files are outside the build and CI. They run at commit 2d419f1,
  where `arf_lane_eco1` ended SIGNOFF PASS and `arf_top_eco1` SIGNOFF OPEN on two `tool:` rows.

## Known weaknesses

- The lane's clock spread is 86.3 ps at SS and 70.8 ps at FF against its 65 ps share (30 ps of SRAM advance and 35
  ps of spread), and `make signoff` fails on it. The new lane's tree left `u_source_table/packet_a_valid` on a
  level-1 net (212.3 ps) and seven leaf buffers 45 to 69 um from their level-1 buffer (up to 298.6 ps). In trials on
  the routed lane a buffer for that register alone gave 79.0 ps, and moving the level-1 buffer up to 30 um towards
  the late leaves or enlarging it to BUFx24 moved the latest register by 3 ps at most (placement estimates), so the
  tree needs to be built again. The core domain stays within its 100 ps
  (94.0 ps at SS), since the spine is balanced to the lanes' mean register arrival.
- Release 1.2 has no release run from an empty `build/`. `make_signoff_6` ran on the work tree, where the lane's flow
  up to finishing came from a run of the same inputs earlier the same day, made before the clock sink step was
  added to the timing ECO, which that step does not read.
- The scrubber test lasts 64 epochs and runs outside the sign-off bench, so the mutant check does not repeat it. The
  lane's six surviving mutants at `make_signoff_6` lie in the scrubber and in a register word that the spine
  answers with ERROR, and most of the top's seven in the scrubber (`doc/verification.rst`). The scrubber test
  caught two of them when tried by hand, and the others were not tried.
- The rewrite sequence runs inside `test=signature`, since the bench takes at most 12 runs. The lane's bench took
  37.1 s of its 40 s budget once on a loaded machine.
- ECO 1's `arf_top_eco1` rows in `signoff/pending` could not be tried again: that configuration needs release
  1.1's databases, which the build at this commit no longer makes. They stand for commit 2d419f1.
- Core-domain skew is 94.0 ps at SS against the 100 ps limit (release 1.1: 86.8 ps).
- The views hold for a clock edge of at least 10 ps at each clock pin, an assumption that only the comparison on
  each build checks (R-22). The top's H-tree gave the lanes 12.9 ps at FF on release 1.0's build.
- The views declare no `max_capacitance` on their outputs (R-23). On the release build no driver of the assembled
  design, lane outputs with the top's load included, exceeds its limit (`runs/make_signoff_5.rst`), but a top that
  reads only the views cannot check it.
- `make signoff` compares the views at SS and FF only. The lane's typical pair passed a one-off comparison at TT on
  the release build's inputs, and the top has no typical view. Sign-off's TT corner times hold on the lane's
  typical max view, which is not the view for hold.
- Before its ECO the routed top missed setup by 7.6 ps at SS on the lane's views, and 22 flavour swaps closed it.
- The SRAM has a typical timing view only, so every figure on a path through an SRAM pin is an estimate.
- The DRT-1231 stops in the top's ECO were cured by routing again the nets whose wire is split on a global-route
  grid line over their own pin. The router's loss of the pin was not observed directly, and no control run
  rerouted four unrelated nets.
- The top's RSZ-2008 stop is an internal error of the resizer. The fix keeps the resizer off the nets that it
  stopped on during global placement, and the cause inside the tool is not known.
- The lane ECO removes surplus hold buffers before it adds its own delay cells, and a cell that it adds at a
  register's D pin can leave the input-side cells with room to spare. No second removal pass follows.
- A net's slew after routing depends on the placement. In release 1.2's lane the worst is 293.7 ps at FF against
  320 ps, on a comparator net, and the ECO needed no load split.
- The lane's hold margin is +6.1 ps at FF, and flat hold in shift at FF is +3.0 ps. Flat timing has read hold inside
  a block some picoseconds worse than the block alone.

## RTL freeze

The RTL was frozen at commit 4fc12fc. From there an RTL change needs a reason from a report, a review or a failing
test. One was made in `rtl/` since: the map lookup in two stages (commit f09da93), for the reason in review row R-14. Release 1.2's changes are patches in `eco/`, for the faults in `runs/eco_1.rst` and `runs/eco_2.rst`. The freeze fixes these outlines, which the locked limits hold as goals on the die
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
| `make bench` | `signoff run --only lock,design,bench` at both levels, on release 1.2's sources |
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
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels into `build/handoff` |
| `make release-src` | release 1.2's sources: `rtl/`, `tb/` and `model/` with the patches in `eco/`, and the cases generated again, in `build/r12/src` |
| `make scrub`, `make check-unmended` | the 64-epoch scrubber test, and both ECO 2 tests on the copy without ECO 2's RTL mend, where they must fail |

`build/` holds every result and is rebuilt from committed files. `LANE_ROUTE_ITERATIONS` and
`TOP_ROUTE_ITERATIONS` stop each level's detailed router after that many passes (20 by default at both levels), and `SIGNOFF_FLAGS=--record` lets the sign-off runs write their figures to `runs/signoff.csv`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the project's model of `fakeram_256x64` |
| `model/` | the Python reference model and the case generator |
| `tests/` | generated cases, four-state simulation and the project's own checks |
| `eco/` | release 1.2's patches of the RTL, bench and model |
| `flow/` | constraints by mode, flow settings and stage scripts of both levels |
| `designs/`, `signoff/` | sign-off configuration, with the locked limits |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | the run table and a record of each run that decided something |
