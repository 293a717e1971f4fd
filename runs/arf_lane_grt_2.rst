Lane global route on the frozen netlist
=======================================

The lane from ``arf_lane_cts_2`` (stream budget 400 ps, -35 ps minimum input
delay) did not reach zero overflow in global routing. Three runs on the same
clock-tree database and one placement attempt followed.

What overflows
--------------

Every run stalled after about ten iterations with 140 to 200 edges over,
nearly all horizontal, and each later round of 30 iterations ended where the
one before had::

    congestion-5.rpt    1926 edges
    congestion-10.rpt    141 edges
    congestion-20.rpt    152 edges
    congestion-25.rpt    688 edges    (next round, clock rules relaxed)

The edges lie in a column at x = 54 to 60 um, from y = 36 to 72 um, which is
the east source bank's pin edge and the band between the north and south
mouths of the source pin channel. The nets named most often in the report
are the source banks' read data and the read-modify-write logic behind it::

    350  u_source_table/g_bank[].bank_rdata[]
    328  u_source_table/ (unnamed)
    278  u_source_table/bank_read_entry[]
    154  u_signature.g_comparator[].u_comparator/ (unnamed)

The cells placed in the band between the two channel mouths (x = 44 to
62 um) are not the source table's. 960 of them belong to comparators 3 and
5, which did not fit in the outer column, and the source table's logic sits
further away, so the 256 read-data wires cross the band. After the tree the
band's cell density is 70 to 85% in 6 um bins, and hold buffers take 9.2% of
the cell area (5,351 cells, most of them on the stream inputs at the outer
edge).

Runs
----

==================================  ==========================  =============
run                                 layer adjustments           overflow
==================================  ==========================  =============
M2 and M3 reserved for pin access   0.5, 0.4, 0.2, 0.2          2,018 edges
stock                               0.25 on M2 to M5            stalls at 141
upper layers opened                 0.35, 0.3, 0.1, 0.1         stalls at 165
==================================  ==========================  =============

A fence that kept the source table's cells in the band between the source
banks, and every other cell out of it, stopped global placement::

    [INFO GPL-0015] Region area:                  1008.909 um^2
    [INFO GPL-0017] Fixed instances area:          878.649 um^2
    [ERROR GPL-0301] Utilization 424.185 % exceeds 100%.

The 878.6 um2 is the area of the two pin channels, which have no rows. The
placer charges it to the fence although neither channel lies inside it, so
the fence cannot hold the 553 um2 of the source table. We dropped the fence.

Rounds without end
------------------

With overflow left after its iterations, global routing takes the
non-default rule off one clock net and starts its iterations again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_...

The tree has 148 nets with a rule, so the stock run would have made 148
rounds of 30 iterations. A step before global routing now takes the rules
off every clock net at once. The nets keep the tree's M4 and M5 layer range.

Decision
--------

The placement is kept without a fence, and global routing runs 15
iterations and passes its remaining overflow to the detailed router::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              197355         95523           48.40%             4 /  0 / 104
    M3              271406        172762           63.65%             0 /  2 / 21
    M4              206097         65260           31.66%             3 /  0 / 65
    M5              197652         55879           28.27%             1 /  1 /  3
    Total           872510        389424           44.63%             8 /  3 / 193
 This
breaks our own rule of routing in detail only with no overflow. We take it
because every change that leaves the outline alone gave the same count.
A taller lane would widen the band, but it would lower the starting
utilisation below the specification's 54%.

The flow's own global-route step could not serve this. Its incremental
reroutes after each repair do not take ``-allow_congestion``, iterated for
over 15 minutes, and its last one stops on the overflow that is left::

    [ERROR GRT-0116] Global routing finished with congestion.

``flow/scripts/lane_grt.tcl`` now does the step: pin access, a global route
with the remainder allowed, repair of slew and timing on its parasitics,
detailed placement, and a second full global route. Skipping the repairs is
no option, since the detours around the pin channels leave nets of 39 fF
with 580 ps of slew::

    _3430_/Y (OA21x2_ASAP7_75t_R)           39.2 fF  332.9 ps  1005.4
    u_dest_table/packet_issue_length[11]/D           580.3 ps  1181.2
    slack                                                      -169.8

===============================  ==============  ==============
SS and FF, global-route RC        first route     after repair
===============================  ==============  ==============
overflow                          193 edges       474 edges
worst setup                       -169.8 ps       -54.1 ps
setup TNS                         -6,862 ps       -2,252 ps
worst hold                        -23.4 ps        -21.2 ps
===============================  ==============  ==============

Repair met setup on every path but seven (-21.1 ps at the window's clock
gate enable, which ``rx_tvalid`` drives through two gates) and hold on all
but a few. The second full route then detoured other nets, so the figures
after it are worse than those that repair reached. Detailed routing started
from this database.

Not checked here
----------------

Whether the detailed router clears the overflow is recorded with the route.
