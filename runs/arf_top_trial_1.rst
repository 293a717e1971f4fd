Top trial on the frozen lane: shift clocks, map enables, slews, H-tree layers
=============================================================================

The top went from synthesis to GDS in build/arf_top_trial on the frozen routed
lane of ``arf_lane_route_3`` (views, GDS, database and SPEF in
build/arf_lane_r3), with six threads up to global route and five for the
detailed router. The old routed top stays in build/arf_top_r3 for comparison.
Two more runs took the same changes to global route only: ``v2`` (balancing
on an M7 clock wire estimate throughout) and ``v3`` (the final scripts, with
the M7 estimate for the fabric clock balance only and the shift ports timed in
the flow).

Causes and fixes
----------------

* Shift hold. In shift one scan clock drives both clock ports, and the hclk
  tree reached its registers at 91 ps against 426 ps for the core tree. The
  CTS hook now puts a chain of BUFx2 ahead of the hclk tree's root buffer,
  one first to measure the step (17.5 ps at SS), then as many as the
  difference needs. In the first trial the chain drove the tree's first level
  itself (160 ps slew) and the core tree's 125 um trunk was estimated at the
  platform's 51 ohm/um, so the hclk tree came out 76 ps late at global route.
  The chain now sits on the port's net, and both trees are measured with clock
  wires on M7. The flow SDC (``SCAN_FREE``) keeps hold on the hclk and core
  crossings, where OpenSTA aligns both edges at zero as shift does, and times
  the scan outputs and ``core_rst_n`` as the shift SDC does, so hold repair
  covers them. Sign-off's func mode keeps its false paths.
* Map enables. The failing paths started at the lanes' alarm registers, which
  sit on the free branch, clocked about 200 ps after the map's clock gates::

      u_spine.u_map.alarm_dst_q[0][6] CLK at 0.4678 ns, group 14 gate CLK at 0.2687 ns (SS)
      OR3x1 to ICG ENA: 14.8 fF, 177 ps slew, 83 ps setup; slack -26.7 ps

  The hook moves each register that launches into the map with less than
  100 ps to spare onto the nearest gate's clock net through one buffer, where
  its inputs can give up the advance and its outputs can give it up for hold
  at FF, then adds delay buffers until it is no more than 80 ps ahead of the
  latest spine register (the first trial, without that cap, read 124.9 ps of
  core skew once routed). A setup margin of 30 ps covers the loss from global
  route to the routed top.
* Slews. All 61 pins were map valid bits (an INVx2 or BUFx2 driving the
  ``map_active`` pins of all four lanes through 180 to 240 um). Repairs now
  aim under the limit by a margin: 20% in the routed trial, 40% now.
* H-tree layers. The global router does not hold the clock layer range on
  these nets: the old guides ran the trunk on M5 for 110.6 um, and a probe of
  ``global_route`` on the old CTS database gave M7 without ``pin_access`` and
  M3 to M5 pieces with it. flow/arf_top/htree_guides.tcl rewrites the guides
  of every H-tree net above the leaf buffers after global route: a via stack in
  each pin's gcell, M7 along columns and M6 along rows.

Results
-------

Old figures are sign-off's on ``arf_top_route_3``. The routed trial was judged
by ``signoff run --only slack,electrical`` (build/signoff/top_trial) and by
``make check-top-routed`` pointed at it (build/arf_top_trial/checks). The v3
figures are global-route parasitics of the v3 database with the sign-off SDC
of each mode (build/arf_top_trial/judge/v3)::

    JUDGE func SS   worst slack max 6.47, min 25.13; core_clk 436.6 ps, hclk 446.3 ps; slew violators 0
    JUDGE shift SS  worst slack min -61.97 (scan_in[17] to the reset synchroniser's SI)
    h-tree layers   9 nets to 4 lane pins, M2 4.1 um, M3 1.7 um, M4 6.7 um, M5 2.0 um, M6 40.6 um, M7 254.4 um (routed trial)

================================  ====================  ====================  ====================
item                              old                   trial, routed         v3, global route
================================  ====================  ====================  ====================
setup func SS                     -26.7 ps, 22 ends     -13.7 ps, 5 ends      +6.5 ps
map gate enables, SS              -26.7 ps              -13.7 ps (rst_n)      +11.2 ps
hold shift SS                     -293 ps, 262 ends     -115.8 ps, 18 ends    -62.0 ps, 2 ends
hold shift FF                     -204 ps               -49.8 ps, 5 ends      -53.2 ps, 2 ends
output hold shift SS              -197 ps, 35 ends      pass                  pass
hclk and core mean at SS          91 and 426 ps         n/a                   446 and 437 ps
slews over 320 ps at SS           61, worst 361.5 ps    59, worst 358.9 ps    0 (estimate)
scan_in[16..18] port buffers      missing               pass                  present
H-tree off M6/M7 (um)             M4 42.6, M5 141.9     M4 6.7, M5 2.0 (pass) stacks only
route markers                     4                     0 after 5 passes      not routed
core skew SS / FF                 66.8 / 63.1 ps        124.9 / 94.5 ps       not routed
tap spread SS                     1.7 ps                2.5 ps                not routed
hold buffers                      3.44%                 4.79%                 not routed
================================  ====================  ====================  ====================

The stream paths from the rx ports to the lane pins, against the lane's mean
register arrival (tap plus 267.4 ps at SS and 158.8 ps at FF from the frozen
lane), were, worst and typical over the 354 pins of each lane:

==========================  =======================  =======================
lane                        max at SS                min at FF
==========================  =======================  =======================
old top, sign-off SPEF      411.7 to 414.7, 373      -33.9 to -32.3, -30
routed trial, flow SPEF     449.9 to 453.4, 411      -14.2 to -11.9, -10
==========================  =======================  =======================

Tap spreads were 1.7 ps at SS, TT and FF on the old top and 2.5, 2.4 and
2.3 ps on the trial.

Not done
--------

* The trial was routed with the first form of the CTS hook and 20% slew
  margin. The final hook and the 40% margin have been run to global route only.
* Shift hold from ``scan_in[17]`` and ``scan_in[18]`` to their chains' first
  flops stays open: the stitch makes the port buffers dont_touch, and hold
  repair stops with RSZ-3009 when it must put a buffer behind one.
* The spine came out about 40 ps later than the lanes once routed, since the
  H-tree now runs on M6 and M7 and its taps are faster than the placement
  estimate (171 ps routed at SS against 215 ps estimated). The stream paths
  read up to 453 ps against the lane's 400 ps, and the rx_tuser[85] paths keep
  only 6.5 ps at global route.
* The skew cap on the moved map registers has been run to global route only.
* The clocks check of sign-off, DRC and LVS were not run on the trial.

Changes after the trial
-----------------------

* The flow SDC (``SCAN_FREE``) times the scan inputs on their chain's clock
  from the mean arrival, as the shift SDC does, and the CTS hook makes the
  scan port nets dont_touch before repair, as the lane's hook does, so that
  hold repair puts the delay after the port buffer instead of stopping with
  RSZ-3009.
* The spine balance measures clock wires on M7, like the fabric clock
  balance, since the platform's estimate put the taps 44 ps later than
  routed and the spine 40 ps late.

Both go into the next top run, on the lane of ``arf_lane_eco_3``.
