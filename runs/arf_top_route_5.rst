Top rebuilt on the final lane's views
=====================================

The top went from synthesis to GDS again on the views of ``arf_lane_eco_6``
written by the new view script (``arf_lane_views_1``), with the lane clock of
that lane, so that the top is placed, routed and signed off on one lane
(R-6). The run also carries the fixes for the scan-link hold (R-8). The flow
ran on 11 threads.

Changes against ``arf_top_route_4``
-----------------------------------

* Views: derated checks at the lane pins, setup at each interface's slew
  bound, and each bound as the pin's ``max_transition``.
* Scan stitch: each spine chain sweeps one clock branch at a time, and each
  link between branches gets an HB4 delay cell at stitching. The last link
  of a chain runs through a buffer of its own at the port.
* Global route: hold repaired again on global-route parasitics with a 15 ps
  margin, before the detailed router starts.

Placement and tree
------------------

The stitch found 28 links between clock branches in the three spine chains.
The view's slew limits gave the placement's repair 283 slew violations, the
map nets to the far lanes among them, and it inserted 393 buffers in 281
nets. The first placement on views with one 120 ps bound for every stream
input stopped in that repair (RSZ-3006), because a chain ended on a
dont_touch port buffer far from its port. The scan-out link buffer fixed
that.

From the tree step's log::

    Spine balance: 4 delay buffers, -5.5 ps short of the lanes' mean register arrival
    Fabric clock balance: 19 delay buffers of 17.5 ps, fabric clock at 428.2 ps against 426.3 ps
    [INFO RSZ-0062] Unable to repair all setup violations.   (WNS -13.5 ps on u_lane1/rx_tdata[131])
    [INFO RSZ-0032] Inserted 922 hold buffers.

The setup left after the tree is on stream inputs, timed there against the
spine's mean register arrival on the platform's clock wire estimate, and
does not come back on the routed top.

Global route and detailed route
-------------------------------

Global route left no overflow. Hold before its repair read -6.8 ps, and the
repair inserted 378 cells to +15.0 ps. Setup read -18.6 ps on the
global-route estimate and -7.1 ps on the placement estimate, on stream
inputs only. The detailed router finished in seven passes and 42 min 22 s::

    pass      0      1     2    3   4   5   6
    markers  5,767   818   493  16  1   1   0

Against 59 minutes on seven threads for ``arf_top_route_4``.

Finished top and timing ECO
---------------------------

The flow's final report (flow SDC with scan enable free, flow extraction)
read -32.8 ps of setup, from ``u_reset_ctrl.rst_n`` into the map entries, and
+10.5 ps of hold. The timing ECO (``make top-eco``, no hold repair) then
gave, from its log::

    before: 1328 hold buffers, 97.6 of 2887.7 um2 (3.38%)
    before: slow setup -32.8 ps (tns -696.9), hold 37.8 ps
    before: fast setup 233.3 ps (tns 0.0), hold 8.7 ps
    threshold round 1: 59 failing endpoints, 109 cells swapped, setup 2.2 ps
    threshold round 2: 4 failing endpoints, 14 cells swapped, setup 8.0 ps
    slew: place7915 BUFx5_ASAP7_75t_R to BUFx5_ASAP7_75t_L
    repaired: slow setup 8.0 ps (tns 0.0), hold 37.8 ps
    repaired: fast setup 233.3 ps (tns 0.0), hold 8.7 ps
    nets to route again: 0

Hold cells fell from 5.12% to 3.38% of the cell area, since the chains now
cross clock branches 28 times instead of at random.

Step times
----------

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - synthesis, floorplan and placement
     - 8 min 16 s
   * - lane clock (two corners) and clock tree
     - 11 min 7 s
   * - global route with hold repair
     - 4 min 4 s
   * - detailed route (11 threads)
     - 42 min 22 s
   * - finishing and final report
     - 4 min 48 s
   * - timing ECO, report and GDS
     - 5 min 16 s
