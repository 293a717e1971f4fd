Top to GDS on the routed lane's views
=====================================

The top ran from placement to GDS at 5d19933 with the timing views and
abstract of the dirty lane (``arf_lane_route_2b``), since the lane's second
route had not started. The abstract covers every layer that the lane uses,
so it came out the same for the lane of ``arf_lane_route_3``, whose GDS was
merged at the end (``make top-merge``). The timing of the lanes' ports
therefore rests on the older views until the top's sign-off run, which reads
the new ones.

Clock tree::

    H-tree root at 129.168 132.300 um, arms of 10.476 um
    Spine mean 458.3 ps, lane taps 215.7/215.7/215.3/215.3 ps, target 468.0 ps
    [INFO RSZ-0032] Inserted 1221 hold buffers.

Global route ended with no overflow and +0.2 ps setup after repair, with 63
more hold buffers.

Detailed route on seven threads with a limit of 21 passes took 69 minutes::

    pass      0     1    2   3   4   5   6  10  11  12  13  15  16  17  18  19  20
    markers  6,099  912  572  26  14  14  14  14  10  10  10  10   8  13  11  11   4

The four markers left are on M5 at the south edge, where the AHB pins
``ahb_hwdata[31]`` and ``ahb_hrdata[12]`` sit beside a VSS shape::

    violation type: Metal Spacing
        srcs: net:ahb_hwdata[31] net:VSS
        bbox = (120.6480, 0.5720) - (120.6720, 0.5730) on Layer M5

The flow's final report gives -26.7 ps setup (a map alarm register to a
group clock gate's enable) and -16.0 ps on the register bridge, with a TNS of
-227 ps, on the older lane views.

Open: pin placement at the south edge against the power grid, the two setup
paths, and the top's timing on the new views (its sign-off run).
