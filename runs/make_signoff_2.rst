Recorded make signoff from a clean checkout
===========================================

``make signoff SIGNOFF_FLAGS=--record`` runs the whole sign-off from an
empty ``build/``: the lane from synthesis to its views, the lane's sign-off,
the top from synthesis to its ECO, the top's sign-off, the routed clock and
layout checks of both levels, both scan flushes and flat timing. With
``--record`` each level's run writes its figures to ``runs/signoff.csv``,
which a later release run compares against. Each attempt below was a fresh
clone of the named commit with ``build/`` linked to a new, empty folder
under ``/var/cache``, started detached.

Before the run
--------------

The top of ``map_lookup_1_top`` had been through sign-off's parasitic,
slack, clock and electrical checks only. While the first attempt built its
lane, the other checks ran on it with its lane's views (``signoff run
signoff/arf_top.toml --only ...`` on 6 jobs, with ``-D`` for the four
database paths), in 3,112 s::

    PASS  routing      6 of 6 items passed, 586 s
    PASS  lvs          7 of 7 items passed, 722 s
    PASS  power        4 of 4 items passed, 948 s
    PASS  ir           2 of 2 items passed, 1151 s
    PASS  gatesim      24 of 24 items passed, 1428 s
    PASS  drc          3 of 3 items passed, 3112 s

Placement, size, design, structure, grid, equivalence, macros, corners,
crossings, constraints, exceptions, SDC and levels passed too. IR drop was
1.09% (7.6 mV), DRC 0 and power 171.9 mW. The goals check failed only
because the bench was not in the list, so its two figures were missing.

First attempt, commit 833f3b4
-----------------------------

Started at 07:23:05. The lane failed sign-off on one slew, so the attempt
was left to finish the top for what it could show, at the lowest
scheduling priority once the second attempt had started (see below).

.. list-table:: steps of the first attempt (``build/signoff/status``)
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - four-state
     - PASS
     - 3 s
   * - lane-views
     - PASS
     - 6,184 s
   * - lane-signoff
     - FAIL
     - 1,958 s
   * - floorplan
     - PASS
     - 35 s
   * - top-eco
     - PASS
     - 7,441 s
   * - top-signoff
     - stopped
     - see below
   * - checks
     - PASS
     - 426 s
   * - scan-lane
     - PASS
     - 180 s
   * - scan-top
     - PASS
     - 783 s
   * - flat-timing
     - not run
     -

The lane's sign-off, on 4 jobs::

    FAIL  electrical   11 of 13 items passed, 813 s
            fail slew/func/FF: 15 pins over; worst u_signature.g_comparator[1].u_comparator/_2662_/C 0.331 ns (at most 0.32), ...
            fail slew/shift/FF: 15 pins over; ...
    SIGNOFF FAIL arf_lane (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed: setup +11.6 ps at SS, hold +6.4 ps at FF, DRC 0,
LVS, IR 0.62%, mutants 28 of 30 and 16 of 20, lines 98.76% and branches
97.95%.

The 15 pins are loads of one net in comparator 1, ``_0336_``, driven by
``_2462_``. Read in an OpenSTA session on sign-off's own database and
extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - driver output slew
     - 35.5 ps
     - 21.2 ps
   * - worst load slew (``_2662_/C``)
     - 307.3 ps
     - 331.0 ps

The driver sits at (13, 36) um and drives 52 loads, most of them in two
groups 55 to 68 um away near y = 90 to 104 um (47 OA211 and AO21 pins and
five buffers of the placement's repair). The slew at the far end is the
wire's. The ECO saw the driver: it swapped it from INVx8 in LVT through SLVT
and INVx11 to INVx13, the largest inverter of the kit, and then reported
``drivers over the slew limit less its margin: 1``, with nothing more it
could do. The net is placement-dependent. The development lane of
``runs/map_lookup_1.rst`` was placed under the old map budgets and had no
such net, and this lane, placed under the new ones, does.

Fix (commits 54967e2 and a209fea): a driver still over the target after
the ECO's resizing rounds has its loads over the target split off onto a
BUFx4 at their centre, which is legalised and routed with the ECO's other
new cells. The ECO was run on a copy of this attempt's routed lane (4
threads, so its routing is not the clean run's). The first version split 33
loads onto a buffer at (15.4, 101.4) um and left no driver over the target,
but the buffer was not among the cells to legalise, since it is named
inside the driver's hierarchy, and the flow's report stopped::

    [WARNING PSM-0039] Unconnected instance u_signature.g_comparator\[1\].u_comparator/slew_split7175/VDD at location (15.623um, 101.704um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The buffer sat at y = 101.434 um, between the rows at 101.250 and 101.520
um. a209fea finds it by the last part of its name. Run again on the same copy,
the ECO split the same 33 loads, the buffer was legalised, the router
finished with 0 markers and the report passed its supply check. Sign-off's
parasitic, electrical, slack, LVS and routing checks on that copy (``--only``,
4 jobs) passed, with no slew over the limit in any mode or corner (the worst
303.6 ps at FF, on ``u_signature.g_comparator[0].u_comparator/_4497_/A2``),
setup +11.6 ps and hold +5.3 ps.

The top of the first attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was built from synthesis on the first attempt's lane views, from
09:06 on 11 threads, and at the lowest priority from 10:00. Its placement
read +19.0 ps after detailed placement (``runs/map_lookup_1.rst``: +51.6 ps
on the earlier lane's views). Global route read -123.6 ps, and the routed
top -141.7 ps, on the epoch count into lane 0::

    place5570/Y (BUFx2_ASAP7_75t_L)     59.62 fF   296.22   73.41   658.31
    place5569/A (BUFx2_ASAP7_75t_L)               574.35  184.48   842.79
    u_lane0/epoch_count[5] (arf_lane)                               952.65
    library setup time                            -163.58           810.93
    slack                                                         -141.71

``place5570`` sits in the spine column at (139.6, 73.0) um and
``place5569`` at (139.6, 184.5) um beside the north lanes' pins, so one
BUFx2 drives 111 um of wire. The top's global-route step repaired hold only,
so nothing between placement and the ECO looked at that slew. The ECO swapped
61 cells to a faster flavour and resized four slew drivers through all
their sizes (``place5570`` to BUFx5), left ``drivers over the slew limit
less its margin: 4`` and its own timing at -68.2 ps (TNS -160.9 ps). The
step ended PASS, since the flow has no bar on the ECO's result; sign-off
would have failed it.

Fix (commit 21e63be): the top's global-route step repairs slew and setup on
global-route parasitics before its hold repair, as the lane's does, with the
stream nets held as they are (RSZ-2008, R-12) and the hold cells held
through the setup repair. A first form that also held the hold cells through
``repair_design`` stopped with RSZ-3006 (``Load pin 'hold_scan_link_24/A' is
dont_touch``). On a copy of this top's tree, on 6 threads, global route then
read:

.. list-table::
   :header-rows: 1

   * - figure
     - before the fix
     - with the fix
   * - setup at global route, first pass
     - -123.6 ps
     - -123.6 ps
   * - slew repair
     - none
     - 151 slews found, 276 buffers in 147 nets, 14 cells resized
   * - setup repair
     - none
     - 13 endpoints, 1 buffer, 16 cells resized (15 to a faster flavour)
   * - setup after the repairs
     - -123.6 ps
     - +31.7 ps
   * - hold buffers at global route
     - 401
     - 402
   * - setup and hold after the hold repair
     - -123.6 ps, +13.8 ps
     - +31.7 ps, +15.0 ps

A first routed copy held the first attempt's databases from synthesis to
the tree but not every intermediate file, so the flow's own route target
rebuilt it from synthesis with the flow's stock global-route step, and it
tells nothing about this fix. A second copy held the whole results folder of
the first attempt's top up to its tree. Global route gave the same figures
on 11 threads, and it was routed (0 markers) and taken through the ECO with
the committed flow on 11 threads, with the first attempt's lane and views:

.. list-table::
   :header-rows: 1

   * - figure
     - first attempt
     - copy with the fix
   * - routed, the flow's report at SS
     - -141.7 ps (TNS -707.2 ps), epoch count into lane 0
     - -12.6 ps (TNS -23.5 ps), epoch count into lane 2
   * - slew violations, routed
     - 4 drivers left after the ECO
     - none
   * - ECO
     - 61 swaps, -68.2 ps
     - 20 swaps, +12.0 ps
   * - sign-off setup at SS (``--only parasitics,slack,electrical``)
     - not run
     - +12.0 ps, on the bridge crossing into ``bridge_read_data[19]``
   * - sign-off hold at FF, func and shift
     - not run
     - +10.0 ps, +11.6 ps
   * - sign-off slew and port buffers
     - not run
     - none over (worst 38.4 ps against 50 ps at a stream pin), every
       port buffered

Parasitics, slack and electrical passed on that copy. Its other checks,
flat timing and the routed checks were not run on it.

The routed checks, the top's floorplan check and both scan flushes ran on
this top and passed: top skew 86.0 ps at SS and 70.3 ps at FF with SRAM pins,
insertion 432.1 ps, tap arrivals within 3.8 ps, hold cells 3.62% (top) and
6.04% (lane), SLVT 0% and 0.62%, the H-tree on M6 (40.2 um) and M7 (254.3
um), lane insertion 263.1 ps and lane skew 48.9 ps, and 19 of 19 scan
chains flushed.

The sign-off step then began by running the top's ECO a second time. The
flow's finish target merges the GDS again at every call, since its merge
depends on a phony check, and the step walks the whole chain, so the ECO saw
a newer base GDS while the routed checks were reading its database. The
attempt was stopped there at 11:35, and flat timing did not run. Fix (commit
741b1ab): the finished base is a file target of its own; on a copy of this
build with the change, ``make top-eco`` found every stage up to date.

Second attempt, commit 54967e2
------------------------------

Started at 09:57:30 and stopped after 20 min, in the lane's
synthesis and placement, once the ECO on the copy had shown that the split
buffer was not legalised.

Third attempt, commit a209fea
-----------------------------

Started at 10:17:18 on a new clone and a new, empty ``build/``.

It builds with the lane's fix but not with the two top fixes, so its top
would fail as the first attempt's did, and it served to check the lane with
the split buffer on the clean run's own settings.

.. list-table:: steps of the third attempt
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - four-state
     - PASS
     - 2 s
   * - lane-views
     - PASS
     - 6,893 s
   * - lane-signoff
     - PASS
     - 1,700 s
   * - floorplan
     - PASS
     - 35 s
   * - top-eco
     - stopped
     - in the tree step, at 12:44

The lane's base database (``5_route`` through ``6_final``) is byte for byte
that of the first attempt, so the flow up to the ECO repeats on 8 threads.
The ECO split the same 33 loads, and the lane's sign-off, on 4 jobs::

    PASS  electrical   13 of 13 items passed, 446 s
    PASS  slack        36 of 36 items passed, 449 s
    SIGNOFF PASS arf_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: lane figures
   :header-rows: 1

   * - figure
     - first attempt
     - third attempt
   * - setup at SS
     - +11.6 ps
     - +11.6 ps
   * - hold at FF
     - +6.4 ps
     - +5.3 ps
   * - worst slew (limit 320 ps)
     - 331.0 ps at FF
     - 303.6 ps at FF (comparator 0)
   * - cell area
     - 4,149.6 um2
     - 4,149.7 um2
   * - wire length
     - 195,067 um
     - 195,075 um
   * - power
     - 42.16 mW
     - 42.16 mW
   * - IR drop
     - 0.62%
     - 0.62%
   * - mutants, lines, branches
     - 28 of 30 and 16 of 20, 98.76%, 97.95%
     - the same

The run wrote the lane's figures to its clone's ``runs/signoff.csv``, which
is not committed, since the top has not passed with them. Its top step had
no use once the top's fixes were committed, and the attempt was stopped at
12:44.

Fourth attempt, commit 2e2e7ae
------------------------------

Started at 14:43:46 on a new clone and a new, empty ``build/``. It is the
first clean run with the lane's load split and both top fixes (global-route
slew and setup repair, and the finished base as a file target).

It ended at 18:17:38 after 12,829 s, with every step passing and both
levels at SIGNOFF PASS::

    SIGNOFF PASS arf_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS arf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in a clone outside the project's work
area, since the locked limits are not beside it. ``signoff/`` holds them
unchanged, and CI's lock step compares them.

.. list-table:: steps of the fourth attempt (``build/signoff/status``)
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - four-state
     - PASS
     - 2 s
   * - lane-views
     - PASS
     - 5,327 s
   * - lane-signoff
     - PASS
     - 1,880 s
   * - floorplan
     - PASS
     - 29 s
   * - top-eco
     - PASS
     - 4,674 s
   * - top-signoff
     - PASS
     - 2,658 s
   * - checks
     - PASS
     - 457 s
   * - scan-lane
     - PASS
     - 98 s
   * - scan-top
     - PASS
     - 448 s
   * - flat-timing
     - PASS
     - 170 s

The lane's base database, its ECO database and netlist, and its four views
are byte for byte those of the third attempt, and the lane's sign-off gave
the same figures (setup +11.6 ps, hold +5.3 ps).

The top is the first built from synthesis with both top fixes. Its
global-route step read +30.4 ps of setup and +15.0 ps of hold after 412 hold
buffers. Routed, it read +6.3 ps at SS before the ECO, which swapped six
cells to a faster flavour for +12.1 ps and found no driver over its slew
target. The first attempt's top read -123.6 ps at global route and -141.7 ps
routed.

The project's own scripts printed::

    lane floorplan: every target met
    top floorplan: every target met
    clock tree: every target met          (lane at SS and FF, top at SS and FF)
    routed layout: every target met       (lane and top)
    PASS  scan shift arf_lane: 4 of 4 chains
    PASS  scan shift arf_top: 19 of 19 chains
    PASS  flat timing func slow: 0 misses
    PASS  flat timing func fast: 0 misses
    PASS  flat timing shift slow: 0 misses
    PASS  flat timing shift fast: 0 misses
    PASS  four-state

.. list-table:: figures of the fourth attempt
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup at SS (sign-off)
     - +11.6 ps
     - +12.1 ps
   * - hold, worst of SS and FF, func and shift
     - +5.3 ps
     - +8.7 ps (FF, shift); +10.0 ps in func
   * - flat setup and hold at SS, func
     - \-
     - +12.1 ps, +19.1 ps
   * - flat hold at FF, func and shift
     - \-
     - +7.0 ps
   * - flat map link setup at SS
     - \-
     - +89.6 ps
   * - cells in synthesis
     - 29,519
     - 16,033
   * - cell area
     - 4,149.7 um2
     - 2,905.0 um2
   * - power
     - 42.16 mW
     - 171.99 mW
   * - IR drop
     - 0.62%
     - 1.16% (8.1 mV)
   * - core-domain skew, SRAM pins included
     - 48.8 ps at SS
     - 92.8 ps at SS, 71.1 ps at FF
   * - insertion delay
     - 263.1 ps
     - 440.7 ps
   * - tap arrivals
     - \-
     - 0.5 ps at SS, 0.3 ps at FF
   * - hold cells, share of cell area
     - 6.04%
     - 3.59%
   * - mutants, lines, branches
     - 93% and 80%, 98.76%, 97.95%
     - 90% and 85%, 99.54%, 98.59%
   * - DRC, router markers
     - 0, 0
     - 0, 0

The run wrote both levels' figures to its clone's ``runs/signoff.csv``,
which is committed with this record and replaces the figures of
``arf_lane_signoff_6`` and ``arf_top_signoff_4``. The release run compares
with it.

Flat timing reads the map link at +89.6 ps at SS, where the development
build before the two-stage lookup read +15.4 ps (``flat_timing_4``), so the
margin of 20 ps asked of the lookup holds with room. The core-domain skew
of 92.8 ps is the closest figure to its limit, as in every top built so far.
