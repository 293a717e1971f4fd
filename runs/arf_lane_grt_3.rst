Lane global route with a wider outer column
===========================================

``arf_lane_grt_2b`` stalled at 474 overflowed edges in the band between the
source channel mouths. A count of cell area by unit on its clock-tree
database showed why the comparators had been pushed there::

    u_signature      13,688 cells   1,679.5 um2
    u_window            667 cells     242.9 um2
    hold buffers      5,351 cells     390.1 um2   (most on the stream inputs)
    u_dest_table      5,499 cells     730.1 um2
    u_regs            1,409 cells     219.2 um2
    u_source_table    3,636 cells     458.9 um2

The outer column (27.9 um by 110.7 um, about 3,080 um2 of rows) had to hold
the window, the comparators and the stream's hold chains, about 2,300 um2, or
75%. The spine-side column (20.4 um plus the band beside the destination
bank, about 2,640 um2) held about 1,400 um2, or 53%.

Change
------

The SRAM rows moved 4.2 um east (``LANE_OUTER_COLUMN`` from 27.864 to
32.022 um), which gives both columns about 65%. The lane outline, the pins and
the starting utilisation (53.9% by ``make check-floorplan``) stay as they
were.

With the old cluster diameter of 50 um, the tree step failed its
legalisation twice (also at 40 um, and at a cluster size of 24)::

    [INFO DPL-0035]  clkbuf_leaf_6_core_clk_regs
    [INFO DPL-0035]  clkload3
    [ERROR DPL-0036] Detailed placement failed.

The builder had put the leaf buffer of the north-east registers at
(62.3, 111.24) um, on the die's north edge above a source bank, 44 um from the
nearest row. The adopted run uses a diameter of 25 um.

Results
-------

=============================  ==================  ==================
figure                         ``arf_lane_grt_2b`` ``arf_lane_grt_3``
=============================  ==================  ==================
outer column                   27.9 um             32.0 um
cluster diameter               50 um               25 um
register spread before balance 66.7 ps             110.3 ps
register spread after balance  35.6 ps             58.4 ps
mean register arrival (CTS)    329.0 ps            356.5 ps
hold buffers inserted at CTS   2,317               5,977
setup after CTS                +7.0 ps             -42.3 ps
first global route overflow    141 to 200          43 edges
overflow after repair          474 edges           99 edges
setup at global-route RC       -54.1 ps            -37.0 ps
hold at global-route RC        -21.2 ps            +8.3 ps
=============================  ==================  ==================

The overflow fell to a fifth, which is what the change was for. The smaller
clusters cost the tree: the registers spread further before balancing, the
mean arrival rose 27 ps, and hold repair inserted more than twice the
buffers. The two changes were made in one run, so the setup loss after the
tree cannot be split between them. The run went on to detailed routing
without a second tree experiment because of the session's time.

Open: the tree's cluster settings need a run of their own with the wider
column, and the stream inputs' hold chains (see ``arf_lane_signoff_1``)
remain.
