Hold buffer ECO on the routed lane
==================================

The routed lane of ``arf_lane_route_3`` misses setup by -51.7 ps on stream
inputs whose hold chains were sized on the tree's placement estimate, and its
hold buffers take 10.25% of the cell area. flow/scripts/lane_eco_hold.tcl
takes out the hold buffers that the routed lane does not need, working on a
copy in build/arf_lane_eco.

Method
------

* Both corners are loaded with the flow's extraction and the lane's SDC, with
  propagated clocks.
* A hold buffer can go when every hold check through it keeps the flow's
  12 ps margin at SS and at FF without the buffer's delay (counted from its
  input to its latest load, wire included). Clock nets, dont_touch cells and
  nets on scan ports are left alone.
* Each round takes at most one buffer a chain, the one on the worst setup
  path, and never two in series on one path. Timing is updated between
  rounds.
* Global routing cannot restart from this database::

      [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

  so each surviving net takes the guides of both nets that it replaces, which
  meet at the removed buffer, and only those nets lose their wires before the
  detailed router runs.

Run
---

The run used three threads and a limit of eight router passes. Removal took
five rounds (631, 174, 24, 1 and 1 buffers)::

    before: 6032 hold buffers, 439.7 of 4288.9 um2 (10.25%)
    before: slow setup -52.3 ps (tns -761.4), hold 17.3 ps
    before: fast setup 99.6 ps (tns 0.0), hold -0.3 ps
    after: 5201 hold buffers, 379.2 of 4228.4 um2 (8.97%)
    after: slow setup -16.9 ps (tns -36.3), hold 17.3 ps
    after: fast setup 99.6 ps (tns 0.0), hold -0.3 ps
    nets to route again: 770

The "after" figures count the 770 merged nets without wires, which reads
setup early and hold late, so only the rerouted database can confirm them.
The "before" figures agree with sign-off's (-51.7 ps, +17.3 ps and -0.26 ps).

The router took ten minutes for pin access and about fourteen for each full
pass. Its markers fell from 3,785 after the first pass to 41 after the fifth
(348, 227, 86, 41, 41), against the 123 that the routed lane carries, and
stood at 19 halfway through the sixth pass. The run was stopped there, so
there is no filled database, GDS, extraction or sign-off run of the result.

``make lane-eco`` wraps the same commands with the lane's thread count. It has
been expanded with ``make -n`` but not run.

The one FF hold miss (``u_window.udp_len[9]`` to ``held_udp_len[9]``) has no
hold buffer on its path and is outside this stage.
