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
to take a first, dirty database through fill, GDS and the views. That run is
recorded below when it ends.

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
