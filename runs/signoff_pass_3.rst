Third sign-off pass: lane PASS, top OPEN
========================================

Both levels went through a full ``signoff run`` with ``--record`` on their
timing ECO variants. The top ran after the lane, on the views and GDS of that
same lane.

.. list-table::
   :header-rows: 1

   * - run
     - database
     - jobs, time
     - verdict
   * - ``arf_lane_signoff_6``
     - lane of ``arf_lane_eco_6``
     - 5, 30 min
     - SIGNOFF PASS, 28 checks
   * - ``arf_top_signoff_3``
     - top of ``arf_top_eco_1``
     - 9, 42 min
     - SIGNOFF OPEN, 28 checks pass, slack open

From the logs::

    SIGNOFF PASS arf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN arf_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
    fail hold/func/SS: -0.01937 ns (at least 0), u_spine.u_map.g_group[5].g_entry[183].hold[2]$_DFFE_PP_/QN to u_spine.u_regs.map_clear$_SDFF_PN0_/SI; 3 of 8650 endpoints miss
    fail hold/func/FF: -0.014457 ns (at least 0), ...; 6 of 8650 endpoints miss

The top's slack items fail in both modes at SS, TT and FF on the same scan
links, each marked open by the pending row ``arf_top:slack:hold/*/*``
(``runs/arf_top_eco_1.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``arf_top_signoff_2`` (routed top)
     - ``arf_top_signoff_3`` (ECO'd top)
   * - setup, func SS
     - -51.9 ps, 25 endpoints
     - +14.1 ps
   * - hold, both modes, SS / FF
     - -19.4 / -14.5 ps
     - -19.4 / -14.5 ps
   * - slew at SS
     - 1 pin, 350.3 ps
     - pass
   * - routing, DRC, LVS
     - pass (pending rows stale)
     - pass
   * - IR drop VDD / VSS
     - pass
     - 1.09% / 0.82%
   * - mutants, all / control
     - pass
     - 90% / 85%
   * - levels
     - OPEN (lane OPEN)
     - pass (lane PASS)

The lane's figures (setup +10.7 ps, hold +5.3 ps, IR 0.97% and 0.58%, power
42.17 mW, mutants 93% and 80%, coverage 98.7% and 97.9%) are in
``runs/arf_lane_eco_5.rst`` and runs/signoff.csv.

The project's own scripts on the same databases: ``make check-lane-routed
check-top-routed scan-lane scan-top`` pass every item, and ``make
flat-timing`` fails on two classes (``runs/flat_timing_3.rst``).

``make handoff`` then wrote both levels' views from these two runs (GDS, LEF,
Liberty of the lane at SS, TT and FF and of the top at SS and FF, both
netlists, SPEF at each corner and the SDC of each mode) into build/handoff in
about 12 minutes. Its manifest ends::

    sign-off arf_lane: PASS (build/signoff/arf_lane/report.json)
    sign-off arf_top: OPEN (build/signoff/arf_top/report.json)

The three corners' SPEF of each level are the same file, since one set of RC
rules serves every corner, as sign-off's corners check notes.

``signoff run --release`` on the lane, on the same database and checkout (four
jobs, 34 minutes, no record written), compares the recorded figures too::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS arf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run: ``make signoff`` from a clean checkout, and ``signoff run --release``
on the top, which fails on any open item.
