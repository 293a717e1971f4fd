Functional ECO 1 on release 1.1
===============================

Release 1.2 drops an inspected packet when
``map_hit & (evidence | (port_hit & dst_flag))``. Release 1.1 dropped only on
``map_hit & evidence`` and marked the packet with sig_hit 0, port_hit 1,
src_heavy 0, map_hit 1 and dst_flag 1. The change was made as an ECO on
release 1.1's signed-off lane (``build/arf_lane/results/asap7/arf_lane/eco``,
byte for byte the lane of ``make_signoff_5``), which it reads and never
writes. Everything below ran in the work tree on the build of
``make_signoff_4``, whose lane and top databases are byte for byte those of
``make_signoff_5``, with the ECO's own make targets.

Patch
-----

``eco/eco1_rtl.patch`` adds one term to the drop condition in
``arf_verdict``. ``eco/eco1_model.patch`` and ``eco/eco1_tb.patch`` change
the reference model, the case generator and its tests, and the bench (the
directed entries at the end of ``test=map``). ``make eco1-src`` applies all
three to a copy in ``build/eco1/src`` and generates the cases again.

The patched RTL was synthesised with the lane's own settings (``make
eco1-lane-synth``). Its netlist is ``files.synth`` of ``arf_lane_eco1``.
The changed registers were found by name (``make eco1-changes``,
``flow/scripts/changed_registers.py``): both netlists are flattened with the
flip-flops, clock gates and SRAMs cut into ports, and Yosys proves every
register input and lane output of one equal to the other's::

    released: 3709 state cells cut, 25816 logic cells
    patched: 3709 state cells cut, 25816 logic cells
    3237 points compared, 3235 equal, 2 changed
    changed: u_verdict.vd_data[14]$_SDFF_PN1_.D
    changed: u_verdict.vd_data[15]$_SDFF_PP1_.D

The two registers are the action bits of the verdict register. A textual
difference would have named more, because the new synthesis also reorders
cells of ``arf_dest_table`` without changing their function.

Hand-written patch, not the new cones
-------------------------------------

The new synthesis builds the two bits from nine cells (five AO21 and AND3
cells, two inverters, a NAND2 and a shared buffer). Copying those cones
would add eight cells and leave most of the released cone without loads. The
released cone already has the terms the change needs: the NAND2 of bit 15
(``u_verdict/_2942_``) takes the inspected register and the net
``keep = !(map_hit & evidence)``. The patch (``flow/scripts/eco1_patch.tcl``)
therefore adds three cells and removes one:

==================  ====================  ======================================
cell                type                  function
==================  ====================  ======================================
``eco1_flagged``    OR3x1_ASAP7_75t_R     !(map_hit & port_hit & dst_flag), from
                                          the three registers' QN
``eco1_drop``       NAND3x1_ASAP7_75t_R   bit 15 = NAND(inspected, keep,
                                          flagged_n); replaces ``_2942_``
``eco1_mark``       OA21x2_ASAP7_75t_R    bit 14 = (!inspected | flagged_n) &
                                          released bit 14
==================  ====================  ======================================

``equiv`` and ``rtl`` of ``arf_lane_eco1`` then proved the routed netlist
against the new synthesis and against the patched RTL. The stage stops unless
the changed-register list is exactly the two bits it patches. Given an empty
list it stopped as it should::

    Error: eco1_patch.tcl, 22 changed registers are {}, the patch covers {{u_verdict/vd_data[14]$_SDFF_PN1_} {u_verdict/vd_data[15]$_SDFF_PP1_}}

Placement and routing
---------------------

Each new cell took the site of the nearest decap cell wide enough for it,
at the centre of its pins, so no released cell moved. The gaps left over
and the NAND2's site were filled again (``DPL-0001 Placed 7 filler
instances``)::

    placed: eco1_flagged (OR3x1_ASAP7_75t_R) at (23.328, 93.420) in place of FILLER_345_428 (DECAPx10_ASAP7_75t_L), 0.3 um from its pins' centre
    placed: eco1_drop (NAND3x1_ASAP7_75t_R) at (22.302, 86.130) in place of FILLER_318_409 (DECAPx10_ASAP7_75t_R), 0.2 um from its pins' centre
    placed: eco1_mark (OA21x2_ASAP7_75t_R) at (26.838, 103.140) in place of FILLER_381_493 (DECAPx6_ASAP7_75t_L), 0.6 um from its pins' centre
    nets to route again: 10 (u_verdict/_0361_, u_verdict/_0069_, u_verdict/_0353_, u_verdict/_0358_, u_verdict/_1511_, u_verdict/_0395_, u_verdict/_0385_, u_verdict/_0383_, eco1_flagged_n, eco1_mark_next)

Global routing cannot start again from this database (GRT-0703), so the ten
nets kept their guides and got more by hand. The first attempt gave each net
only a box around the new cells, and the detailed router stopped with
``DRT-0218 Guide is not connected to design`` on the three nets of the
removed NAND2, whose released guides led to the NAND2's old site. Each net
now also gets the box around all its pins on M2 to M5. The detailed router
then left 45 markers after its first pass and none after its second, and
``check_antennas`` found 0 net and 0 pin violations, so no antenna repair
ran. No timing, slew or hold repair was needed. A second attempt stopped in
sign-off's ``rtl`` check, because the new net ``eco1_mark`` and the new cell
of that name collide in Verilog; the net is now ``eco1_mark_next``.

The stage runs on 4 threads (``ECO1_CORES``), as in ``make signoff``. A trial
on 8 threads gave the same placement, markers and timing.

A repeat of the whole lane stage into a fresh folder (``make eco1-lane
ECO1_WORK=build/eco1_repeat``, 43 min 41 s on 4 threads from synthesis of the
patched RTL) gave the same synthesised netlist (apart from its source-path
attributes), the same changed-register list, and a database, DEF and netlist
equal byte for byte. Its GDS differs only in the date fields of its library
and structure headers, and its SPEF only in its date line.

Frozen figures
--------------

``[frozen]`` of ``arf_lane_eco1`` starts from release 1.1's lane and keeps
ports, pins, pin order, outline, clock tree and placement, with
``u_verdict/_2942_`` under ``except``. Filler and decap cells are not
counted by the check, so the first run failed only on an ``except`` entry
for them that matched nothing (``frozen.except names that match no change:
FILLER_*``), which was removed. The goals were set before the patch first
ran and were not moved:

==================  =====  ============
figure              goal   measured
==================  =====  ============
cells_added         11     3
cells_removed       4      1
cells_resized       none   0
cells_moved         0      0
nets_rerouted       40     10
==================  =====  ============

The lane's LEF, written from the ECO's database by ``lane_views.tcl``, is
byte for byte release 1.1's. Its six Liberty views changed in 803 to 810
numbers each, by at most 1.42 ps (a clock-to-output table of the slow view).

Lane sign-off
-------------

``signoff run signoff/arf_lane_eco1.toml -j 6 --record``::

    SIGNOFF PASS arf_lane_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================  =============  =============
figure                      release 1.1    ECO 1
==========================  =============  =============
setup at SS                 +11.6 ps       +10.7 ps
hold at FF                  +5.3 ps        +5.3 ps
hold at SS                  +11.4 ps       +11.4 ps
cell area                   4149.7 um2     4150.0 um2
placed cells                32,391         32,393
wire length                 195,075 um     195,219 um
power (workload)            42.164 mW      42.167 mW
IR drop                     0.62%          0.62%
DRC                         0              0
mutants (all, control)      93%, 80%       93%, 80%
lines, branches             98.8%, 97.9%   98.8%, 97.9%
==========================  =============  =============

The worst setup path is the same in both (``map_active[188]`` to
``u_verdict/map_group[23]``), 0.9 ps slower after the ECO. The rerouted
nets lie in the verdict's corner, near the map registers, and add 144 um of
wire, most of it on M3 and M5; their coupling is the likely cause, which was
not traced. The patched registers' own D pins have
about 500 ps of setup to spare. With the flow's extraction the stage read::

    before: u_verdict/vd_data[14]$_SDFF_PN1_/D setup 530.3 ps, hold 37.1 ps
    before: u_verdict/vd_data[15]$_SDFF_PP1_/D setup 538.8 ps, hold 27.6 ps
    after: u_verdict/vd_data[14]$_SDFF_PN1_/D setup 501.7 ps, hold 40.3 ps
    after: u_verdict/vd_data[15]$_SDFF_PP1_/D setup 536.1 ps, hold 28.5 ps

The own checks on the ECO's lane (``make eco1-checks``, ``make
eco1-scan-lane``) passed: insertion 263.1 ps, skew 48.8 ps, hold buffers
6.04%, SLVT 0.62%, and 4 of 4 chains flushed.

Top with the ECO's lane
-----------------------

``make eco1-top`` found the ECO's LEF equal to release 1.1's, copied release
1.1's finished top (database, DEF, netlist, SDC and SPEF) and merged its GDS
again with the new lane. No change at the top was needed.
``signoff run signoff/arf_top_eco1.toml -j 8 --record``::

    SIGNOFF FAIL arf_top_eco1 (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults, record

Every check but two passed, ``levels`` among them, on the ECO lane's own
sign-off run (``build/signoff/arf_lane_eco1/report.json says PASS``), with
DRC and LVS of the merged GDS. The two that failed are a limit of the
command:

- ``frozen`` stops with ``error run: frozen.start is the final layout
  itself``. The ECO's top database is byte for byte its start, release 1.1's
  signed-off top, as a faithful read and write of that database in openroad
  also is, so there is no change for the check to judge.
- ``goals`` then fails on the four ECO targets, each ``this run measured no
  figure cells_added`` and so on, because those figures come from ``frozen``.

Both stand in ``signoff/pending`` as ``tool:`` rows. A second whole run
with the rows listed, and without ``--record``, ended::

    SIGNOFF OPEN arf_top_eco1 (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults

with its record check passing (17 of 17 figures within 2% of the first
run's). The own check ``check-eco1-top-frozen`` (part of ``make
eco1-checks``) stands in: it compares the ECO top's database, DEF and netlist
and the lane's LEF with release 1.1's byte for byte. It passed, and it failed
as it should when pointed at the top before its timing ECO::

    FAIL  top 6_final.odb differs from release 1.1's (build/arf_top/results/asap7/arf_top/base/6_final.odb)

The top's figures are release 1.1's within rounding: setup +13.2 ps, hold
+10.2 ps at FF in func and +8.7 ps in shift, +36.4 ps at SS on the min views,
IR drop 1.09%, mutants 90% and 85%, lines 99.5% and branches 98.6%.

Own checks on the ECO's design
------------------------------

==========================  =========  =============================================
step                        verdict    figures
==========================  =========  =============================================
four-state (patched RTL)    PASS       no control output unknown after reset
checks (lane and top)       PASS       insertion 440.3 ps, taps 2.1 ps apart, skew
                                       86.8 ps at SS and 67.6 ps at FF, hold buffers
                                       6.04% and 3.56%, SLVT 0.62% and 0%, H-tree on
                                       M6 and M7
scan-lane, scan-top         PASS       4 of 4 and 19 of 19 chains flushed
flat timing                 PASS       setup +15.5 ps, hold +19.1 ps at SS and +7.0 ps
                                       at FF, map link +84.2 ps
top views                   PASS       SS and FF, max and min
view comparison             PASS       4,008 lane pins and 1,680 top ports in func and
                                       shift at SS and FF, worst +1.8 ps for hold
==========================  =========  =============================================

Each ran with the ECO's make targets on its own folders under
``build/eco1``. The flat check read both ECO sign-off runs' netlists and
extraction.

Hand-off
--------

``make handoff`` now writes release 1.2 by default (``HANDOFF_RELEASE=1.1``
writes release 1.1 into ``build/handoff_1.1``). From this build it took
5 min 22 s. Its manifest names the design and both ECO sign-off runs::

    design: release 1.2, functional ECO 1 on release 1.1 (sign-off configurations arf_lane_eco1 and arf_top_eco1)
    commit: b1c4eb64a7ae8740487e4fcd4259859dd7d40317
    sign-off arf_lane: PASS (build/signoff/arf_lane_eco1/report.json)
    sign-off arf_top: FAIL (build/signoff/arf_top_eco1/report.json)

The top's verdict is FAIL in that manifest because its run came before the
``tool:`` rows were listed. Both GDS files are those that the sign-off runs
read, and the lane's LEF in the hand-off is release 1.1's byte for byte.

Cross-runs of the benches
-------------------------

``make eco1-cross-bench`` runs the six runs whose verdicts differ: the
patched bench, model and cases on release 1.1's RTL, and the committed bench
and cases on the patched RTL. Every run failed in both copies, and every
wrong verdict in the logs was the changed entry::

    cross_tb  test=map: fails as required (54 failures), 34 wrong verdicts in the log, all sig_hit 0 port_hit 1 src_heavy 0 map_hit 1 dst_flag 1 giving mark for drop, first lane 0 L=199622 021b4161 (expected 021b8161)
    cross_rtl test=map: fails as required (18 failures), 18 wrong verdicts in the log, all sig_hit 0 port_hit 1 src_heavy 0 map_hit 1 dst_flag 1 giving drop for mark, first lane 1 L=1599 00368161 (expected 00364161)
    lane 0 tag 03e4: action table entry sig_hit 0 port_hit 1 src_heavy 0 map_hit 1 dst_flag 1 gave mark, expected drop
    lane 0 DROP_COUNT reads 2 after the directed entries, expected 4

With the RTL patch applied to both copies the target failed, as it
should (``cross_tb  test=map: FAIL, the bench passed or did not finish, so
it cannot tell the releases apart``). The cross-runs use the four-state
run's model of the clock gate, not sign-off's cell model.

Not done or weak
----------------

- These runs are a work-tree build, and the ECO's steps were started by
  hand, one after another, not by ``make signoff``. The release run of
  ``make signoff`` with both releases is still to come, and no whole
  ``make signoff`` has run with the ECO's steps in it yet.
- ``arf_top_eco1`` cannot reach SIGNOFF PASS while the frozen check refuses
  an unchanged top; it ends OPEN on two ``tool:`` rows.
- The patched lane bench took 37.1 s of its 40 s budget once on a loaded
  machine (review row E-5).
- No drawn mutant fell on the changed line. Three hand-made variants of it
  were each caught by the patched ``test=map``; they are not part of any
  committed check.
