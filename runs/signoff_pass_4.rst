Both levels at SIGNOFF PASS
===========================

The top of ``arf_top_eco_3`` (built in ``arf_top_route_5`` on the views of
``arf_lane_views_1``) went through ``signoff run`` with ``--record`` on eight
jobs (``arf_top_signoff_4``), with the lane of ``arf_lane_eco_6``, whose own
run ``arf_lane_signoff_6`` is SIGNOFF PASS. The routed checks and both scan
flushes ran beside it, and flat timing after it. These databases were built
step by step in this work tree, not by one ``make signoff`` from a clean
checkout.

A first run on the same database ended with every check passing but slack,
which failed only because the pending row for the old scan-link hold had
nothing left under it. It was stopped, the row removed, and the run started
again. Its last lines::

    PASS  slack        30 of 30 items passed, 148 s
    PASS  drc          3 of 3 items passed, 2311 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS arf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: top figures against ``arf_top_signoff_3``
   :header-rows: 1

   * - figure
     - ``arf_top_signoff_3``
     - ``arf_top_signoff_4``
   * - setup at SS (func)
     - +14.1 ps
     - +8.8 ps, ``rx1_tdata[86]`` into lane 1
   * - hold at SS (func and shift)
     - -19.4 ps
     - +37.8 ps, a map scan link
   * - hold at FF (func)
     - -14.5 ps
     - +8.7 ps, ``ahb_hwdata[13]``
   * - hold at FF (shift)
     - -14.5 ps
     - +11.7 ps, a register scan link
   * - worst slew at a lane pin (SS)
     - not limited
     - 34.6 ps at ``u_lane0/rx_tdata[127]``, limit 50 ps
   * - IR drop, VDD and VSS
     - 1.09%, 0.82%
     - 1.09%, 1.09%
   * - power at TT (workload)
     - 171.7 mW
     - 172.2 mW
   * - cell area
     - 2,795.4 um2
     - 2,887.7 um2
   * - wire length
     - 263,698 um
     - 258,423 um
   * - mutants, all and control
     - 90%, 85%
     - 90%, 85%
   * - lines and branches covered
     - 99.5%, 98.6%
     - 99.5%, 98.6%

The top's setup now binds on the stream inputs, which the new views time
with their derates and a 50 ps slew. ``runs/signoff.csv`` holds this run's
figures for the top.

Project scripts on the same databases::

    PASS  insertion      484.7 ps at u_spine.u_map.g_group[7].g_entry[240].hold[1]$_DFFE_PP_/CLK, target 590
    PASS  skew           90.9 ps, from 393.8 at u_lane2/u_source_table/g_bank[0].u_sram/u_macro/clk to 484.7 at ..., target 100
    PASS  tap arrivals   1.4 ps apart (u_lane0 169.2, u_lane1 170.5, u_lane2 169.1, u_lane3 170.5), target 15
    PASS  skew           56.9 ps (FF)
    PASS  hold buffers   3.38% of cell area (1328 cells, 97.6 of 2887.7 um2), target under 10%
    PASS  slvt cells     0.00% of cells (0 of 21219), target at most 28%
    PASS  h-tree layers  9 nets to 4 lane pins, ... M6 40.5 um, M7 253.9 um, target M6/M7 with drops up to 3.0 um
    PASS  scan shift arf_lane: 4 of 4 chains
    PASS  scan shift arf_top: 19 of 19 chains
    PASS  flat timing func slow: 0 misses      (and func fast, shift slow, shift fast; flat_timing_4)

The lane's routed checks repeat their figures of ``arf_lane_eco_6``
(insertion 291.6 ps, skew 61.4 ps, hold cells 5.63%, SLVT 0.56%).
signoff/pending is empty.

``make handoff`` then wrote both levels' views from these databases and
runs in 5 min 43 s, and its manifest ends::

    sign-off arf_lane: PASS (build/signoff/arf_lane/report.json)
    sign-off arf_top: PASS (build/signoff/arf_top/report.json)

Not run
-------

* ``make signoff`` from a clean checkout, whose record and step times the
  release needs.
* ``signoff run --release`` on the top.
* The four-state run and the lane's floorplan check ran only in CI.
