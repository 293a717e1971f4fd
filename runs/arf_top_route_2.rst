Top detailed route: where the markers lie
=========================================

We ran the flow's detailed route again on the global route of
``arf_top_route_1`` (scratch lane views), in a work folder of its own, on four
threads and with a marker report after every pass. The first pass gave the
same count as before, and the second one cut it to a fifth::

    [INFO DRT-0199]   Number of violations = 7578.
    [INFO DRT-0267] cpu time = 02:23:39, elapsed time = 00:36:54, memory = 9976.70 (MB), peak = 10538.60 (MB)
    [INFO DRT-0199]   Number of violations = 1660.
    [INFO DRT-0267] cpu time = 03:24:59, elapsed time = 00:54:30, memory = 10137.19 (MB), peak = 11331.29 (MB)

The router was converging, but slowly. We stopped it early in the third pass
to free the cores for the trial below.

Where and why
-------------

Of the 1,660 markers after the second pass, 1,343 lie in the spine column
between the lanes, 223 in the channel, 58 at the west edge (V3 cut spacing
between the vias next to neighbouring ``rx1`` port pins) and 31 in the lane
halo, most of them on M4 beside the lanes' pins. None lie over the lanes. M2 carries 791 of
them, mostly end-of-line keep-outs, and M3 432. Clock nets appear in only
118 of them.

The spine was packed. Its rows hold the top's logic at 39% on average, but the
map filled the middle 165 um of the column at 55 to 70% in 5 um bins, while the
column's ends and the channel stayed almost empty. Within the column the
markers also gather at the M5 power straps, whose M2 to M5 via stacks sit at
every rail: 31% of them lie within 0.5 um of a strap pair, against 18.5% for
an even spread, and 375 lie at the pair at x = 126.1 um.

Fix
---

* Placement target density 0.50 in place of 0.55, with one site of padding on
  each side of every cell in global and detailed placement. The map now spans
  the lanes' pin edges at about 40%.
* Global-route adjustments of 0.5 on M2 and 0.35 on M3 (``grt_layers.tcl``),
  so that the spine's longer connections go up to M4 and M5. The placer keeps
  the floorplan's 0.25.
* Adjustments of 0.1 on M6 and M7, whose capacity over the lanes the denser
  M8 grid of ``arf_top_power_1`` already cuts. With 0.25 there, global route
  ended with 21 overflows in three gcells at the west lanes' spine-side edge.

A trial at a density of 0.42 and two sites of padding spread the logic to
about 30% but gave only a fifth fewer markers after the first pass, for 24%
more wire and 65 ps more in the map's gated clock trees, which sit close to
the 590 ps insertion limit. We kept the milder setting.

=============================  ============  ============  ============
item                           0.55          0.42, pad 2   0.50, pad 1
=============================  ============  ============  ============
local density in the spine     55 to 70%     25 to 35%     35 to 45%
gated groups before balance    354-386 ps    378-481 ps    370-409 ps
latest register (SS, derated)  597 ps        608 ps
setup after global route       +0.45 ps      +0.04 ps      +0.86 ps
hold buffers                   1,851         2,515         2,236
overflow                       0             0             0
markers after first pass       7,578         5,908         6,054
markers after second pass      1,660
wire after first pass          235,238 um    292,478 um    258,737 um
first pass on four threads     36.9 min      39.6 min      33.6 min
=============================  ============  ============  ============

Not checked here
----------------

All three runs used the scratch lane views, so their timing is an estimate.
The adopted setting was routed for its first pass only (6,054 markers, a fifth
fewer than before) and was still in its second pass when this record was
written, so its route time is not known. No run of this record reached a
routed database without markers, and the routed lane and its views did not
exist yet, so the top was not run from floorplan to GDS and has no sign-off
run.
