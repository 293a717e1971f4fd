Hold ECO on the routed lane
===========================

The finished lane of ``arf_lane_route_4`` goes through
flow/scripts/lane_hold_eco.tcl in the flow variant ``eco``. The stage reads
the flow's extraction at both corners and the lane's flow SDC, then:

* takes out hold buffers that keep the 12 ps margin at SS and FF without
  their delay, one a chain in each round;
* swaps cells on failing setup paths to the next faster threshold flavour of
  the same size, which needs no new wire (paths from ``scan_en`` are left
  out, since only the flow's SDC leaves it free);
* adds delay cells where hold is short of 6 ps;
* gives each changed net guides by hand and routes it again.

First attempt
-------------

The first run removed every hold cell and the clock tree's buffers with them::

    after: 0 hold buffers, 0.0 of 3524.9 um2 (0.00%)
    after: slow setup -19739.0 ps (tns -55057844.5), hold -991.0 ps

The tree's hold cells now carry hierarchical names with escaped brackets.
``get_pins`` found none of their pins, so every cell was judged on no paths,
and ``remove_buffers`` takes patterns: one that matches nothing strips every
buffer. Pins and instances are now looked up exactly, a pin that timing
cannot find stops the stage, and the removal goes through the instance list.
An earlier trial that read the routed but unfinished database and extracted
it in the same session broke the router's connectivity check on many nets
(``checkConnectivity break``), so the stage starts from the finished lane.

Second attempt (``arf_lane_eco_2``)
-----------------------------------

From the stage's own log::

    before: 2823 hold buffers, 288.1 of 4135.8 um2 (6.97%)
    before: slow setup -19.5 ps (tns -462.1), hold -22.2 ps
    before: fast setup 90.8 ps (tns 0.0), hold -35.8 ps
    round 1: 571 of 571 buffers removed
    round 2: 1 of 1 buffers removed
    threshold round 1: 6 failing endpoints, 24 cells swapped, setup -19.5 ps
    [INFO RSZ-0046] Found 146 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    delay cells added: 60
    repaired: 2311 hold buffers, 235.9 of 4083.5 um2 (5.78%)
    repaired: fast setup 90.8 ps (tns 0.0), hold -20.1 ps
    nets to route again: 663

The reroute took three passes (827, 9 and 0 markers).

The lane's sign-off run on the result passed every check but slack. The
routing, DRC, LVS, port skew and clock slew rows of the pending list failed
only because nothing failed under them any more::

    fail setup/func/SS: -0.013552 ns (at least 0), rx_tdata[232] to u_window.first_beat[232]$_DFF_P_/D; 16 of 7644 endpoints miss
    fail hold/func/FF: -0.021231 ns (at least 0), rx_tdata[54] to u_window.first_beat[54]$_DFF_P_/D; 10 of 7644 endpoints miss

Both misses are stream inputs. The hold repair stopped where a further delay
cell would break setup at SS, because a chain sized for the stream's -35 ps
minimum budget at FF is too slow at SS.

============================  ======================  ======================
sign-off figure               ``arf_lane_signoff_2``  ``arf_lane_signoff_3``
============================  ======================  ======================
setup, func SS                -51.7 ps, 57 endpoints  -13.6 ps, 16 endpoints
hold, func FF                 -0.26 ps, 1 endpoint    -21.2 ps, 10 endpoints
route markers                 123                     0
DRC and LVS                   35 markers, 15 shorts   clean
port skew (limit 41.7 ps)     43.2 ps                 19.1 ps
clock slew at TT (limit 60)   78.7 ps                 38.4 ps
hold cells                    10.25% of cell area     5.78%
cell area                     4288.9 um2              4083.5 um2
IR drop                       0.91%                   0.97%
power                         43.5 mW                 42.2 mW
============================  ======================  ======================

The stream budget
-----------------

Flat timing of the previous top with this lane (a session of
``tests/flat/flat_timing.tcl`` that measures the arrival at the first cell
inside each lane) put the stream's earliest data at FF 5.7 to 7.4 ps after
the lane's mean register arrival, and the top's port buffer alone takes
45.8 ps at SS on the early path. The lane's -35 ps minimum was therefore
about 40 ps more pessimistic than the top that drives it. The budget is now
-15 ps: the top's port buffer and wire add at least 22 ps at FF, and the
lane's mean may trail the top's by up to 35 ps (15 ps between taps and 20 ps
of spine balance). The flat timing across both levels checks the real paths.
The maximum stays at 400 ps (330 ps outside and up to 70 ps for the port
buffer and wire).
