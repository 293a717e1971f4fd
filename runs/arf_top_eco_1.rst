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
