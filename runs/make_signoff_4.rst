Recorded run of the new timing views
====================================

``make signoff SIGNOFF_FLAGS=--record`` was run in the work tree on commit
e8fab50, with the top-level comparison and the top's views of commit 97f67eb
(committed while the run was in its top flow; neither script is an input of
any flow stage). It started at 03:34:21 and wrote each level's figures to
``runs/signoff.csv``.

How the build was made
----------------------

This is a work-tree build, not a clean one. The lane's databases were those
of the release build ``make_signoff_3`` (commit affe1c4), copied into
``build/`` and dated after every input of the lane's flow, since no input of
the lane's flow changed between affe1c4 and e8fab50: ``make lane-eco`` found
nothing to do. ``build/arf_lane/views``, the whole of ``build/arf_top`` and
every sign-off and check folder were removed first, so the lane's views, the
top from synthesis, both sign-off runs and every own step ran afresh on the
committed scripts. The flows repeat byte for byte at their pinned thread
counts (``runs/make_signoff_3.rst``), and the lane's views of this run are
byte-identical to those written from the same database in the sessions of
``runs/view_compare_2.rst``. The clean release run of these views has not
been made.

A first attempt on commit 6d3409c was stopped 15 minutes into the top's flow,
when its views were found to be missing R-19 and R-20.

Steps
-----

.. list-table:: steps (``build/signoff/status``)
   :header-rows: 1

   * - step
     - verdict
     - wall time
     - ``make_signoff_3``
   * - four-state
     - PASS
     - 3 s
     - 2 s
   * - lane-views
     - PASS
     - 453 s (views only)
     - 5,529 s (lane flow and views)
   * - lane-signoff
     - PASS
     - 1,814 s
     - 1,785 s
   * - floorplan
     - PASS
     - 32 s
     - 26 s
   * - top-eco
     - PASS
     - 4,790 s
     - 4,049 s
   * - top-signoff
     - PASS
     - 2,209 s
     - 2,345 s
   * - checks
     - PASS
     - 198 s
     - 281 s
   * - scan-lane
     - PASS
     - 56 s
     - 65 s
   * - scan-top
     - PASS
     - 380 s
     - 422 s
   * - flat-timing
     - PASS
     - 145 s
     - (after the scans)
   * - top-views
     - PASS
     - 63 s
     - (new)
   * - view-compare-lane
     - PASS
     - 1,534 s
     - (new)
   * - view-compare-top
     - PASS
     - 1,035 s
     - (new)

Other work ran beside it at ``nice 19``: the release build's view comparison of
``runs/view_compare_2.rst`` and two CI runs. The top's detailed route took
longer than in ``make_signoff_3``, and part of the wall time is that load.

Sign-off
--------

::

    SIGNOFF PASS arf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS arf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable with ``--record``; the lock check ran and passed
at both levels. The lane's figures are those of release 1.0 to the last
digit, as its database is. The top was rebuilt on the new views:

.. list-table::
   :header-rows: 1

   * - figure (``arf_top``)
     - release 1.0 (``make_signoff_3``)
     - this run
   * - setup, worst of func and shift at every corner
     - +12.1 ps
     - +13.2 ps (func, SS and ``SS_rcmin``)
   * - hold, worst
     - +8.7 ps (shift, FF)
     - +8.7 ps (shift, FF and ``FF_rcmax``)
   * - hold at FF in func
     - +10.0 ps
     - +10.2 ps, on ``rx0_tdata[92]`` into lane 0
   * - hold at SS in func
     - +38.3 ps
     - +36.4 ps, at SS and ``SS_rcmin``
   * - setup at FF in func
     - --
     - +246.3 ps, at FF and ``FF_rcmax``
   * - clock latency, skew (sign-off's figures)
     - --
     - 420.3 ps, 83.1 ps
   * - IR drop
     - 1.09% VDD, 1.16% VSS
     - 1.09% VDD, 0.82% VSS
   * - power
     - 171.99 mW
     - 172.00 mW
   * - hold buffers
     - 3.59%
     - 3.56% (1,408 cells)

The top's timing ECO found the routed top at -17.5 ps of setup at its slow
corner and swapped 36 cells to a faster flavour (+13.2 ps); release 1.0's top
was at +6.3 ps before its six swaps. The flow's clock-tree stage put in 469
hold buffers where release 1.0's put in 723, and its global-route stage 380
where release 1.0's put in 412.

Own steps
---------

The routed checks of the top, reading the SPEF copies of R-19: insertion
440.3 ps at SS (440.7 ps in release 1.0), core-domain skew 86.8 ps at SS and
67.5 ps at FF (92.8 and 71.1 ps), tap arrivals 2.1 ps apart at SS and 1.9 ps
at FF (0.5 and 0.3 ps), H-tree on M6 (41.9 um) and M7 (254.4 um), with 14.8 um
of drops on M2 to M5 to the lane pins, which the check's 3.0 um a drop passes. The lane's own checks are unchanged.
Scan: 4 of 4 lane chains and 19 of 19 top chains flushed.

Flat timing, reading the SPEF copies: setup +15.5 ps at SS and hold +19.1 ps
at SS and +7.0 ps at FF, in func and shift, 0 misses; the map link +84.2 ps
of setup at SS (+89.6 ps in release 1.0, read without the coupling of R-19).
Every lane input's slew stayed within its view's bound.

View comparison
---------------

Both steps passed: every lane pin and every top port within 2 ps of flat
timing or pessimistic, in func and shift at SS and FF, view minus flat slack in
ps (median, worst):

.. list-table::
   :header-rows: 1

   * - level, scenario
     - setup, inputs (median, worst)
     - setup, outputs
     - hold, inputs
     - hold, outputs
     - verdict
   * - lane, func slow
     - -13.3, -3.6
     - -3.1, -1.9
     - -13.6, -5.3
     - 0.9, 1.1
     - PASS, 4,008 pins
   * - lane, func fast
     - -14.4, -5.4
     - -2.5, -1.3
     - -8.0, -3.4
     - 1.3, 1.6
     - PASS, 4,008 pins
   * - lane, shift slow
     - -13.5, -3.6
     - -3.1, -1.9
     - -13.6, -5.3
     - 0.9, 1.1
     - PASS, 4,008 pins
   * - lane, shift fast
     - -14.5, -5.4
     - -2.5, -0.6
     - -8.0, -3.4
     - 1.3, 1.7
     - PASS, 4,008 pins
   * - top, func slow
     - -25.0, -2.2
     - -5.4, -2.3
     - -13.9, -6.1
     - -1.0, -0.7
     - PASS, 1,680 ports
   * - top, func fast
     - -24.3, -3.5
     - -5.4, -3.1
     - -8.8, -5.3
     - 1.3, 1.7
     - PASS, 1,680 ports
   * - top, shift slow
     - -25.0, -20.1
     - -5.4, -2.3
     - -14.0, -5.7
     - -1.1, -0.7
     - PASS, 1,680 ports
   * - top, shift fast
     - -24.3, -14.8
     - -5.4, -3.0
     - -8.8, -4.5
     - 1.3, 1.8
     - PASS, 1,680 ports

The whole run took 9,131 s of wall time, of which the lane's views took 453 s
where a clean run builds the lane first (5,529 s in ``make_signoff_3``). The
two comparisons ran side by side after flat timing and added 1,534 s.
``runs/view_compare_2.rst`` has the causes and the comparison before the
change.

Hand-off
--------

``make handoff`` ran from this build afterwards, at commit 490e0da (which
differs from the build's scripts by the records and one comment). It wrote
both levels' views into ``build/handoff``: the lane's max and min Liberty for
SS, TT and FF, the top's for SS and FF (with ``pg_pin`` supplies), LEF, GDS,
netlists, SPEF and SDC, and the manifest names both sign-off runs PASS. It is
not the release hand-off, which comes from the release run.

