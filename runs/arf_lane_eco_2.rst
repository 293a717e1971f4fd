Hold ECO on the routed lane
===========================

The finished lane of ``arf_lane_route_4`` goes through
flow/scripts/lane_hold_eco.tcl (now timing_eco.tcl) in the flow variant ``eco``. The stage reads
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

A session of ``tests/flat/flat_timing.tcl`` on the previous top with this
lane measured the arrival at the first cell inside each lane. Against the
mean clock arrival of all the block's registers, which flat timing takes as
the top's reference, the stream's earliest data came 5.7 to 7.4 ps after the
lane's own mean register arrival at FF. On the top's own reference, the
spine's registers, the previous top gave -33.9 to -32.3 ps, because its spine
was balanced 36 ps early at FF, and the top trial on M6 and M7 gave -14.2 to
-11.9 ps (runs/arf_top_trial_1.rst). The lane's -35 ps therefore counted the
spine's imbalance twice. The budget is now -15 ps, which leaves 20 ps for the
spine's balance, its share of the skew budget. The maximum stays at 400 ps:
the trial top delivered up to 453 ps with its spine 40 ps late, which is a
fault of the top's balance, not of the lane.

Third attempt (``arf_lane_eco_3``)
----------------------------------

With the -15 ps budget, from the stage's log::

    before: slow setup -19.5 ps (tns -462.1), hold -2.2 ps
    before: fast setup 90.8 ps (tns 0.0), hold -15.8 ps
    round 1: 671 of 671 buffers removed
    after: 2151 hold buffers, 219.5 of 4067.2 um2 (5.40%)
    threshold round 1: 2 failing endpoints, 21 cells swapped, setup -19.5 ps
    [INFO RSZ-0046] Found 82 endpoints with hold violations.
    delay cells added: 48
    repaired: 2199 hold buffers, 224.4 of 4072.1 um2 (5.51%)
    repaired: fast setup 90.8 ps (tns 0.0), hold -5.1 ps

The reroute took four passes (934, 12, 2 and 0 markers). The lane's sign-off
run left two items::

    fail setup/func/SS: -0.010695 ns (at least 0), rx_tdata[232] to u_window.first_beat[232]$_DFF_P_/D; 3 of 7644 endpoints miss, by 0.01701 ns in all
    fail hold/func/FF: -0.005805 ns (at least 0), map_active[452] to u_verdict.map_hit[0][0]$_DFF_P_/D; 2 of 7644 endpoints miss, by 0.007971 ns in all

The three setup misses carry a hold cell that the global route's setup repair
turned into a BUFx4 in SLVT, and an HB4xp67 that this stage then added for
hold at FF: the stage judges setup on new nets without parasitics, so the
added cell read faster than it is (146 ps at SS once routed). The global route
step now keeps hold cells dont_touch, which takes effect at the next full
lane run. The map_active misses sit on the 512-to-1 lookup, where a delay cell
on the short branch is the only fix that keeps the lookup's setup.

Fourth attempt (``arf_lane_eco_4``, adopted)
--------------------------------------------

The stage now frees only HB1xp67 and HB2xp67 for its hold repair, and before
the repair it estimates every net from placement and reads the extraction
again, so that the nets it makes carry a load and the repair's setup bound
sees them. It added 45 cells and reached the same state as the third attempt
(``repaired: fast setup 90.8 ps (tns 0.0), hold -5.1 ps``), and the reroute
took four passes (921, 15, 2 and 0). Sign-off (``arf_lane_signoff_5``, figures
recorded in runs/signoff.csv)::

    fail setup/func/SS: -0.011603 ns (at least 0), rx_tdata[232] to u_window.first_beat[232]$_DFF_P_/D; 3 of 7644 endpoints miss, by 0.01804 ns in all
    fail hold/func/FF: -0.005809 ns (at least 0), map_active[452] to u_verdict.map_hit[0][0]$_DFF_P_/D; 2 of 7644 endpoints miss, by 0.007972 ns in all

The three setup misses keep the hold cells that the tree step and the global
route's repair left on them, so no attempt at this stage closes them: they
need the next full lane run, whose global route keeps hold cells as the tree
built them. The two map_active misses need a delay cell on the short branch
of the lookup, which the resizer's hold repair does not place there.

=============================  ==============  ==============  ==============
figure                         eco_2           eco_3           eco_4
=============================  ==============  ==============  ==============
stream minimum budget          -35 ps          -15 ps          -15 ps
hold cells removed             572             672             672
delay cells added              60 (HB4)        48 (HB4)        45 (HB1, HB2)
hold cell area                 5.78%           5.51%           5.50%
sign-off setup, func SS        -13.6 ps (16)   -10.7 ps (3)    -11.6 ps (3)
sign-off hold, func FF         -21.2 ps (10)   -5.8 ps (2)     -5.8 ps (2)
=============================  ==============  ==============  ==============
