DRT-1231 in the top's timing ECO
================================

Three runs of the top's timing ECO with delay cells (``arf_top_eco_1``)
stopped the detailed router on the same pin::

    [ERROR DRT-1231] Pin u_spine.u_map.g_group\[0\].g_entry\[6\].valid$_SDFFE_PN0P_/SI does not have access point

We looked for the cause on copies of the routed top of ``arf_top_route_4``
with the ECO's 16 delay cells in place, just before its detailed route.

What it is not
--------------

* ``pin_access`` gives that pin an access point, at (128.745, 79.803) um on
  M2, with and without the new cells (no pin without one in either case).
* The new cells lie at least 29 um away from the flop, which legalisation
  neither moves nor blocks, and the pin's own net is not among the 32 that
  the ECO routes again. The padding and the rerouted neighbours of runs 2
  and 3 could therefore not help.
* The message comes from a routing worker (``FlexDRWorker::initNet_term_helper``),
  which keeps only the access points inside its own box.

Cause
-----

The pin's existing M2 wire ends on a global-route grid line, at
x = 128.820 um, over the pin's own metal (x 128.717 to 128.840 um), while the
pin's access points lie left of that line. Only four nets of the top have a
wire split like this::

    net6508  g_entry[6].valid/SI      (128.820, 79.803)
    net6640  g_entry[171].hold[2]/SI  (128.820, 100.557)
    net6673  g_entry[475].valid/SI    (128.820, 238.563)
    net5249  g_entry[176].valid/SE    (136.800, 93.915)

A worker whose edge falls on that line sees the wire end on the pin but none
of its access points. Eight cut-down copies (a window of 907 cells, or all
cells with the window's nets) routed three passes without the stop, so the
full top was routed twice on four threads with the ECO's own
``detailed_route`` call and three passes:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - pass 0
     - pass 1
     - pass 2
     - pass 3
     - wall time
   * - A
     - none
     - 131
     - 112
     - DRT-1231 on ``g_entry[6].valid/SI`` at 60 to 70%
     -
     - 1 h 01 min
   * - B
     - the four split nets routed again too
     - 155
     - 113
     - 112
     - 0
     - 1 h 09 min

Run A stops at the pin, pass and point in the pass of all three ECO runs.
Run B routes clean. The two differ only in the wires of those four nets. The
worker boxes of pass 2 were not dumped, so the worker edge on the line was
not seen directly, and no control run rerouted four unrelated nets.

Fix
---

timing_eco.tcl routes such nets again whenever it routes any net, with
``ECO_SPLIT_WIRES = 1``, which the top sets. The lane keeps 0, so its ECO is
unchanged. The top's ECO no longer pads new cells or reroutes their
neighbours, which did not help.

Not checked
-----------

Timing after run B, and the fill and write steps of the stage on it.
