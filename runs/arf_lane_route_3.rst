Lane detailed route with the wider outer column
===============================================

Detailed routing started from ``arf_lane_grt_3`` (99 overflowed edges) on
eight threads with a limit of thirteen passes (``LANE_ROUTE_ITERATIONS=12``).
It took 73 minutes::

    pass      0      1      2     3     4     5     6     7     8     9    10    11    12
    markers  13,849 3,867  2,811  950   721   536   464   355   344   327   223   165   123

The run with the 27.9 um column (``arf_lane_route_2``) had stood at about
5,000 markers after four passes. The last pass still removed a quarter of
what was left::

    Viol/Layer          M2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      4      0      4      0
    EOL                  3      3      0      8      0      0
    Metal Spacing        2      5      0      9      0      0
    Short                4      8      0     16      0      1
    eolKeepOut          12     10      0     31      0      3

The database went on to fill, GDS and the three timing views, which the top
uses. The slow view's own report (``views/slow.log``) shows the worst setup
paths on stream and map inputs::

    u_window.pkt_tag[12]$_DFF_P_/D     1045.64  1073.09  -27.45 (VIOLATED)
    u_verdict.map_hit[0][0]$_DFF_P_/D  1042.72  1067.76  -25.04 (VIOLATED)

==================================  ======================  ======================
routed lane                         ``arf_lane_route_2b``   ``arf_lane_route_3``
==================================  ======================  ======================
route markers                       4,309 (4 passes)        123 (13 passes)
total wire                          235,680 um              218,411 um
worst setup, flow's final report    -87.6 ps                -56.1 ps
setup TNS, flow's final report      -5,842 ps               -1,029 ps
==================================  ======================  ======================

A second route of the same global route with a limit of 31 passes was
started to see whether the router reaches zero.

Thirty-one passes
-----------------

The same global route was routed again on six threads with a limit of 31
passes (``-droute_end_iter 30``), while other runs shared the machine. The
first thirteen passes gave the same counts as above, and the rest went::

    pass     13  14  15  16  17  18  19  20  21  22  23  24  25  26  27  28  30
    markers  85  65  43  51  51  13  13  13  10   9   9   9  79  16   9   9   9

It took 2 hours 25 minutes. The nine markers left are all M4 spacing errors
and shorts against VDD and VSS at x = 7.06 to 7.36 um, y = 102 to 109 um,
where the M5 strap nearest the outer edge drops its via stack through M4 in the
corner that holds the stream pins and their hold chains. More passes do not
clear them; fewer hold buffers there (``arf_lane_eco_1``) or a strap moved off
the pin corner would. This database was not taken to GDS and is not the one
signed off.
