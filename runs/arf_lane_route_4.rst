Lane with hold repaired once after the tree
===========================================

The routed lane of ``arf_lane_route_3`` failed setup by -51.7 ps at SS on
stream inputs whose hold chains were far too long. Sign-off's reports give
``rx_tuser[85]`` to ``u_window.pkt_tag[12]`` nine BUFx2 and 77 ps of hold
slack at FF, where the flow aimed for 12 ps. The chain was built in two
steps: two buffers in the tree step (names ``hold4276`` and ``hold4277``)
and seven more in the global-route step.

Cause
-----

We timed the lane's registers on three estimates of the same layout, at SS,
with one script (mean and spread of the register clock arrivals)::

    estimate                         mean      window first beat   window tag
    placement (tree step)            358.1 ps  368.3 ps            369.8 ps
    global route (repair step)       256.3 ps  252.4 ps            255.8 ps
    extracted, sign-off's SPEF       351.5 ps  356.4 ps            360.6 ps

The placement estimate is within 7 ps of the extraction. The global-route
estimate reads the clock about 95 ps early and skews the groups against each
other, so hold repair at global route added delay that the routed lane does
not need. Hold buffers took 10.25% of the cell area and filled the pin corner
where most of the route markers stood.

Changes
-------

* Hold is repaired once, in the tree hook, after setup repair. The global
  route step repairs design rules and setup only.
* HB delay cells (HB1xp67 to HB4xp67) are freed for that hold repair alone.
  HB4xp67 gives 38 ps at FF in 0.10 um2, against 17 ps for BUFx2 in the same
  area, so a chain needs half the cells and less than half the wire.
* A leaf buffer more than 15 um from the middle of its registers moves there
  (``flow/scripts/lane_clock_leaves.tcl``). Two moved, by 82.1 and 33.9 um;
  the first was the leaf behind the 78.7 ps TT clock slew.
* The scan port nets are dont_touch in the tree hook. Hold repair stopped on
  ``scan_in[1]``, whose only load is its dont_touch port buffer::

      [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'scan_in[1]'.

Results
-------

======================================  ======================  ======================
figure                                  ``arf_lane_route_3``    ``arf_lane_route_4``
======================================  ======================  ======================
register spread after balance (CTS)     58.4 ps                 36.2 ps
hold cells after the tree               5,977 BUFx2             2,791 HB4xp67
hold cell area after the tree           5.4% added              6.9% of cell area
setup after the tree (estimate)         -42.3 ps                -8.9 ps
global route overflow                   99 edges                0
setup at global route (estimate)        -37.0 ps                -12.1 ps
detailed route passes to finish         13, 123 markers left    7, no markers
detailed route time, 8 threads          73 min                  35 min
hold cells, routed                      6,032 (10.25%)          2,823 (6.97%)
======================================  ======================  ======================

The route's marker counts by pass were 10,787, 1,419, 1,068, 69, 2, 2 and 0.

The finished lane, timed with the flow's extraction, still misses::

    slow setup -19.5 ps (tns -462.1), hold -22.2 ps
    fast setup 90.8 ps (tns 0.0), hold -35.8 ps

* The worst setup path runs from ``scan_en`` to a clock gate's SE pin. The
  flow's SDC leaves ``scan_en`` free so that shift paths get hold repair, and
  functional sign-off holds it at 0, so this path is not a functional one.
  The worst functional setup paths are stream inputs at -3.7 ps, where two
  HB4xp67 cells drive a long wire (166 ps for one of them at SS).
* The worst hold path, ``rx_tdata[200]`` to ``u_window.second_beat[200]``,
  misses by 35.8 ps at FF. Its hold cell had become a BUFx4 in SLVT: the
  setup repair at global route had resized it. The global route step now
  holds the hold cells dont_touch during its repair, from the next run.

These go to the hold ECO (``runs/arf_lane_eco_2.rst``).

runs/arf_lane_route.png is the flow's routing picture of the lane after its
hold ECO (``arf_lane_eco_4``), scaled by ``make lane-route-picture``.
