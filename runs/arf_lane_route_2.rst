Lane detailed route on the frozen netlist
=========================================

Detailed routing started from ``arf_lane_grt_2b``, whose global route had
left 474 edges over at the source pin channels. The first run went on
twelve threads with no limit on its passes::

    pass   markers   minutes
    0       18,596      8.9
    1        7,579     11.1
    2        6,930      9.9
    3       ~5,000     10.0   (5,017 at 90% of the pass)

After the initial pass, most markers were end-of-line keep-outs and shorts
on M2, M3 and M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Short                0    871     55    412      3    499     14     36
    eolKeepOut           0   1632      0    703      0   1144      0     96

Each pass took about ten minutes and removed a quarter of what was left, so
the router would have needed some twenty more passes. We stopped it and ran
the route again with a limit of three passes (``LANE_ROUTE_ITERATIONS = 3``)
to take a first, dirty database through fill, GDS and the views.

Three-pass route to GDS
-----------------------

On fourteen threads the limited run took 42 minutes from global route to
GDS and ended the route with 4,309 markers::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Short                0    610     40    252      7    318      7     14
    eolKeepOut           0    684      0    433      0    737      0    111
    CutSpcTbl            0      0      0      0    145      0    101      0

The flow's routing picture (runs/arf_lane_route.png) shows the markers in
two clusters: the band at the mouths of the source pin channels, and the
outer column's north-west corner, where the stream pins and their hold
chains sit.

==================================  =================================  ==============
routed lane, flow's extraction       figure                             target
==================================  =================================  ==============
route markers                        4,309 after four passes            none
worst setup, SS                      -87.6 ps (``rx_tuser[28]`` to      0
                                     ``u_window.src_hash[19]``)
setup TNS                            -5,842 ps
worst hold, FF                       +2.8 ps                            0
insertion below the lane pin, SS     304.5 ps                           300 ps budget
spread with SRAM clock pins, SS      85.7 ps (SRAMs 218.8, latest       65 ps budget
                                     register 304.5)
spread with SRAM clock pins, FF      75.2 ps                            65 ps budget
hold buffers                         10.04% of cell area (5,915)        under 10%
SLVT                                 0.49% of cells                     at most 28%
==================================  =================================  ==============

The clock, hold-buffer and SLVT figures come from ``make check-lane-routed``
on ``6_final.odb`` with the flow's SPEF. The setup path is a stream input
that carries a hold chain for the -35 ps minimum delay, as in
``arf_lane_cts_2``, and detours around the crowded band.

Not checked here
----------------

No ``signoff run`` was made on this database, because the route is not
clean. Its views were written for the next top run only.

Cause
-----

The markers follow the overflow of the global route. The band between the
SRAM rows holds cells at 70 to 85% of its area after the tree, and it is the
only way from the outer column to the spine side. Comparators that do not
fit in the outer column take the band between the mouths of the source pin
channels, so the four source banks' read data crosses it (runs/
arf_lane_grt_2.rst). The lane is at 54% starting utilisation by the
specification's definition, but that definition counts the two pin channels
(880 um2 with no rows) as free area. Counted without them, the scan
netlist fills 62% of the rows.

Next
----

* Keep the source table's logic at the channel mouths. A fence is the
  direct way, but the placer charges the pin channels against any fence
  (GPL-0301). Placement blockages at the mouths for everything else, or a
  fence that includes the channels, are the next tries.
* Take the stream inputs' hold buffers (-35 ps minimum delay, 9.2% of cell
  area) out of the outer column's rows by giving the top more of the hold
  budget, which frees room there for the comparators.
* Rework the source table's read path so that each bank's read data is
  selected beside its own pin channel before it crosses the band.
