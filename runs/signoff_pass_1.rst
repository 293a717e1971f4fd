First sign-off pass at both levels
==================================

Both levels went through a full ``signoff run`` on their routed databases:
the lane of ``arf_lane_route_3`` (24 minutes on four
jobs) and the top of ``arf_top_route_3`` (80 minutes, most of it mutants and
DRC). Both runs recorded their figures in runs/signoff.csv::

    SIGNOFF FAIL arf_lane (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks
    SIGNOFF FAIL arf_top (not signed off): 22 passed; failed: grid, routing, ir, drc, slack, electrical, levels

Every failure is a row of signoff/pending. The lane's first run
(``arf_lane_signoff_1``) had failed seven more checks on a name clash in the
netlist, which is gone.

Lane
----

* routing, drc and lvs: the router's last 123 markers, most in the outer
  column's north-west corner, where the stream pins and their hold chains sit
  (24 shorts in the routing check, 15 in lvs, 35 DRC markers).
* slack: -51.7 ps at SS on 57 stream-input endpoints, and -0.26 ps of hold at
  FF on one register path.
* clocks: one port register 1.5 ps over the port-skew bar, and eight clock pins
  of one window leaf at 78.7 ps of slew at TT (bar 60 ps).
* ir: 0.91% on VDD and 0.49% on VSS against the lane's 1%, with the worst
  point beside the north destination bank's clock buffer.
* Passed, among others: equiv, structure, crossings, gatesim (24 runs),
  bench, mutants (93% and 75%), coverage (98.7% lines, 97.9% branches),
  parasitics, electrical, power (43.5 mW) and corners.

Top
---

* grid and ir: 24 supply pins on no net (the H-tree buffers and two scan port
  buffers, all dont_touch, which global_connect passes over), so the drop
  could not be computed. Fixed in a30af6a and applied to the routed top with
  ``make top-refinish``; the partial run that checks it is in
  ``arf_top_signoff_1b``.
* routing and drc: two AHB pins against the ends of M5 VSS straps at the south
  edge (82301a0 moves the pins at the next placement).
* slack: -26.7 ps at SS on the map's group clock gate enables (22 endpoints).
  In shift mode both clock trees carry ``scan_clk``, whose arrival is 91 ps on
  the ``hclk`` tree and 426 ps on the core tree at SS, so the bridge's
  synchroniser inputs miss hold by up to 293 ps and ``ahb_hreadyout`` its
  output hold by up to 197 ps.
* electrical: 61 spine pins over the 320 ps slew limit at SS (worst 361.5 ps),
  and ``scan_in[16]`` to ``scan_in[18]`` without port buffers (fixed for the
  next placement in 82301a0).
* levels: the lane's own run is FAIL.
* Passed, among others: lvs, clocks, equiv, crossings, gatesim (24 runs),
  bench, mutants, coverage and power.

Project scripts on the same databases
-------------------------------------

=============================  ====================================  ========
script                         result                                verdict
=============================  ====================================  ========
``make scan-lane``             4 of 4 chains flushed                 pass
``make scan-top``              19 of 19 chains flushed               pass
``make check-lane-routed``     insertion 295.0 ps, skew 63.7 ps SS   fail
                               and 49.2 ps FF, hold buffers 10.25%
``make check-top-routed``      insertion 470.6 ps, skew 66.8 ps SS   fail
                               and 63.1 ps FF, taps 1.7 ps apart,
                               hold buffers 3.44%, H-tree on M4 and
                               M5 as well as M6 and M7
``make flat-timing``           func: -29.0 ps setup at SS (TNS       fail
                               -610.5 ps), -0.3 ps hold at FF;
                               shift: -293 ps hold at SS
=============================  ====================================  ========

Flat timing first failed its own annotation count on 1,080 outputs of the
tree builder's dummy loads, which drive nothing and have no parasitics. The
count now leaves out outputs without a load, and the self-test still catches
its four damaged inputs. It also named sign-off's parasitics ``slow.spef``
and ``fast.spef``, where signoff 1.6d writes ``SS.spef`` and ``FF.spef``.

After ``make top-refinish`` a partial run (``arf_top_signoff_1b``, ``--only
grid,ir,power,lvs,routing,electrical,goals``) passed grid and ir::

    drop/VDD pass 1.1243 % (at most 2), 7.87 mV at u_lane1 (61.416, 70.74)
    drop/VSS pass 0.85086 % (at most 2), 5.96 mV at u_lane3 (197.112, 70.74)

Its power counts each lane at the 43.54 mW of the lane's own run (177 mW in
all). routing and electrical failed as before, and goals could not be judged
in a partial run, which measures neither the bench nor the die.

Not run: a second full top run after ``make top-refinish`` (only the checks
that the change touches were run again), and the top on the lane's new timing
views from placement onward.
