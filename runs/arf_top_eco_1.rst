Top timing ECO
==============

The routed top of ``arf_top_route_4`` went through its first full sign-off
run (``arf_top_signoff_2``). Routing, DRC, LVS, IR, crossings, the benches and
mutants passed, and three classes were left::

    fail setup/func/SS: -0.051885 ns (at least 0), u_spine.u_map.alarm_dst_q[0][0]$_DFF_P_/QN to u_spine.u_map.g_group[11].g_entry[381].hold[0]$_DFFE_PP_/D; 25 of 8656 endpoints miss
    fail hold/func/FF: -0.014457 ns (at least 0), u_spine.u_map.g_group[5].g_entry[183].hold[2]$_DFFE_PP_/QN to u_spine.u_regs.map_clear$_SDFF_PN0_/SI; 6 of 8650 endpoints miss
    fail slew/func/SS: 1 pins over; worst _15523_/Y 0.3503 ns (at most 0.32)

Shift mode showed only the same scan-input hold, so the two clock trees now
agree in shift (R-2).

Cause
-----

* Setup: the alarm register ``alarm_dst_q[0][0]`` stayed on the free branch
  when the tree hook moved the map's launch registers behind the gates, and
  its path to the map entries is 775 ps of logic at SS, mostly RVT (an AND4x1
  into 17 fF, two repair buffers and an AO22x1). The capture is on a group
  clock gate, 60 ps earlier than the launch.
* Hold: scan links from map entries into ``u_regs.map_clear`` and its
  neighbours, whose flops sit on different gated branches.
* Slew: ``_15523_`` is an INVx3 in RVT driving one map entry's valid bit
  across the spine into four lanes' ``map_active`` pins.

Fix
---

The top now has a timing ECO variant of its own, built by the same stage as
the lane's (flow/scripts/timing_eco.tcl, ``make top-eco``), without the hold
buffer removal. Cells on paths with less than 10 ps of setup slack take the
next faster flavour of their size, drivers over the slew limit take a faster
flavour or a larger size, and each hold miss gets a delay cell on the last pin
of its path with setup room. From the stage's log::

    before: slow setup -51.9 ps (tns -346.6), hold -19.4 ps
    before: fast setup 260.1 ps (tns 0.0), hold -14.5 ps
    threshold round 1: 63 failing endpoints, 103 cells swapped, setup 14.1 ps
    slew: _15523_ INVx3_ASAP7_75t_R to INVx3_ASAP7_75t_L
    drivers over the slew limit: 0
    hold round 1: 16 paths short, 16 delay cells added, 0 shortened or removed, 0 with no room
    repaired: 1978 hold buffers, 144.1 of 2796.4 um2 (5.15%)
    repaired: slow setup 14.1 ps (tns 0.0), hold 19.3 ps
    repaired: fast setup 260.1 ps (tns 0.0), hold 6.1 ps
    nets to route again: 32

Only 32 nets lost their wires, but the detailed router's first pass visits
the whole top.

Three runs with delay cells
---------------------------

Each of the three runs below stopped in the detailed router on the same pin,
a map entry's scan input next to one of the new delay cells::

    [ERROR DRT-1231] Pin u_spine.u_map.g_group\[0\].g_entry\[6\].valid$_SDFFE_PN0P_/SI does not have access point

.. list-table::
   :header-rows: 1

   * - run
     - change
     - nets routed again
     - markers before the stop
   * - 1 (3 threads)
     - delay cells placed at the load's origin, pin with most setup room
     - 32
     - 138, 120, 112 in passes 0 to 2
   * - 2 (8 threads)
     - cells at the load pin, last pin with room, nets of every cell within
       a row of a new cell routed again
     - 370
     - 1,327, 157
   * - 3 (8 threads)
     - as 2, with one free site either side of each new cell
     - 368
     - 1,282, 149

The cause is not found. Routing the neighbouring nets again and padding the
new cells did not give the pin an access point, and
a fourth run could not be finished in the time left. The top's ECO now runs
with its hold repair off (``ECO_HOLD_REPAIR = 0``), so it only swaps threshold
flavours, which changes no wire, and the scan-link hold stays open in
signoff/pending with its figure from ``arf_top_signoff_2``.

Adopted run
-----------

From the stage's log and the flow's final report::

    threshold round 1: 63 failing endpoints, 103 cells swapped, setup 14.1 ps
    slew: _15523_ INVx3_ASAP7_75t_R to INVx3_ASAP7_75t_L
    drivers over the slew limit: 0
    nets to route again: 0
    worst slack max 14.12
    tns max 0.00

``make check-top-routed scan-top`` on the ECO'd top (with the lane of
``arf_lane_eco_6``) met every target again: insertion 475.7 ps, skew 92.2 ps
at SS and 66.7 ps at FF, taps 0.5 and 0.4 ps apart, hold cells 5.12%, SLVT 0%,
H-tree on M6 and M7, and 19 of 19 chains flushed.
