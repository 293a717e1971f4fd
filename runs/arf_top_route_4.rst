Top rebuilt on the current lane
===============================

The top went from synthesis to detailed route on the views of the lane of
``arf_lane_eco_3`` (LEF unchanged, Liberty of the ECO'd lane), with the fixes of
``arf_top_trial_1`` and the three changes made after it. The views of
``arf_lane_eco_4`` replaced those of ``eco_3`` while the top's tree step ran.
The two lanes differ only in the ECO's delay cells (45 against 48 added), and
sign-off reads the newer views.

Tree
----

From the tree step's log::

    Spine mean 414.5 ps, lane taps 149.0/149.0/148.7/148.7 ps, target 418.3 ps
    Spine balance: 3 delay buffers, 3.9 ps short of the lanes' mean register arrival
    Tap spread 0.2 ps
    Fast corner: spine mean 249.4 ps, lanes' mean register arrival 260.5 ps
    Fabric clock balance: 18 delay buffers of 17.5 ps, fabric clock at 409.7 ps against 416.1 ps
    Fast corner: fabric clock at 231.7 ps, core clock at 250.0 ps
    [INFO RSZ-0046] Found 1205 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1574 hold buffers.

The taps now read 149 ps at SS on the M7 estimate, against 215 ps on the
platform's estimate before and 171 ps routed on the trial, so the spine may
come out up to 22 ps early once routed. 27 alarm and map-set registers moved
behind five launch buffers beside the map's clock gates.

Global route
------------

The flow's own step failed twice::

    M6              821168         12017            1.46%             1 /  0 /  9
    M7             1597387         73807            4.62%             0 /  1 / 12
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The report names two gcells at y = 107.7 um on the lanes' spine-side edges,
each with no horizontal capacity and one map wire
(``u_spine.u_map.g_group[6].g_entry[200].valid`` and one more). With
``-allow_congestion`` the first route went through, but the step's incremental
reroutes after repair and after power recovery stop on any overflow. The top
now routes with flow/arf_top/grt.tcl, which routes once with the remainder
allowed, applies the H-tree guides and writes the database. Its estimate read
-6.2 ps of setup and -5.2 ps of hold.

Detailed route
--------------

Seven threads, at most twenty passes. The router finished clean in five
passes and 59 minutes::

    pass      0      1     2    3    4
    markers  5,971   982   599  1    0

The flow's final report on the routed top (flow SDC, flow extraction) reads::

    wns max -51.89     from u_spine.u_map.alarm_dst_q[0][0], one of the alarm registers left on the free branch
    worst hold -19.37  on a map entry's hold count
    _15523_/Y                             320.00  350.25  -30.25 (VIOLATED)

so the map enables (R-3) and one map net's slew (R-4) are not closed on the
routed top. ``make check-top-routed`` on the same database met every target::

    PASS  insertion                       475.7 ps at u_spine.u_bridge_core.bridge_read_data[7]$_DFFE_PP_/CLK, target 590
    PASS  skew                            92.2 ps, from 383.5 at u_spine.u_map.alarm_dst_q[3][8]$_DFF_P_/CLK to 475.7 at u_spine.u_bridge_core.bridge_read_data[7]$_DFFE_PP_/CLK, target 100
    PASS  tap arrivals                    0.5 ps apart (u_lane0 169.3, u_lane1 169.7, u_lane2 169.2, u_lane3 169.6), target 15
    PASS  skew                            66.7 ps (FF)
    PASS  tap arrivals                    0.4 ps apart (FF)
    PASS  hold buffers                    5.12% of cell area (1962 cells, 143.0 of 2795.4 um2), target under 10%
    PASS  slvt cells                      0.00% of cells (0 of 20571), target at most 28%
    PASS  h-tree layers                   9 nets to 4 lane pins, M2 3.3 um, M3 1.3 um, M4 6.8 um, M5 2.3 um, M6 41.5 um, M7 254.3 um, target M6/M7 with drops up to 3.0 um

The routed taps came out at 169.5 ps at SS, against 149 ps on the M7
estimate, so the spine is about 20 ps early against the lanes. The skew of
92.2 ps is between a moved alarm register (383.5 ps) and the bridge's read
data (475.7 ps).

``make scan-top`` flushed all 19 chains of this top with the lane of
``arf_lane_eco_4`` (16 lane chains of 891 or 892 flops, the spine's core
chains of 1,198 and 1,197 and its fabric chain of 106, each with as many
inversions)::

    PASS  scan shift arf_top: 19 of 19 chains

Not run on this top: ``signoff run`` (the top's pending rows still describe
``arf_top_signoff_1``), flat timing and ``make handoff``.
