Lane views against flat timing, pin by pin
==========================================

The top is timed on the lane's Liberty views, and the hand-off carries them,
so each view should be pessimistic at every lane pin against the lane's own
netlist. ``tests/flat/view_compare.tcl`` times the worst setup and hold path
through each pin of the four lane copies, once with the view and once flat
with the lane's netlist and extraction under each copy, with the top's SDC
and the same Liberty and SRAM derate as flat timing.
``tests/flat/view_compare.py`` fails a pin whose view slack exceeds the
flat one by more than 2 ps, or that is constrained in one style only.

The run used the sign-off netlists and extraction of ``map_lookup_1_lane``
(and its views) and of ``map_lookup_1_top``, not a clean build. Each of the
six sessions ran single-threaded with ``sta``, about 49 min for a flat
session and 6 to 11 min for a view session. Each table has 4,008 pins
(1,002 a lane). The scan pins and ``rx_tuser[95:89]`` are unconstrained in
both styles in func, and no pin is constrained in one style only.

Results
-------

View minus flat slack in ps (positive: the view is optimistic):

.. list-table::
   :header-rows: 1

   * - scenario
     - setup, inputs (median, worst)
     - setup, outputs
     - hold, inputs
     - hold, outputs
     - pins failed
   * - func SS
     - -19.2, +0.1
     - -17.1, -3.3
     - -14.0, +10.2
     - +35.9, +40.6
     - 1,692
   * - func FF
     - -13.4, -4.1
     - -9.5, -7.7
     - -8.0, -2.4
     - +18.8, +23.2
     - 304
   * - shift FF
     - -13.1, -4.1
     - -9.6, -8.4
     - -8.0, -3.3
     - +19.0, +24.1
     - 320

Setup is pessimistic at every pin (at most +0.1 ps). Hold at the lane
outputs is optimistic at every constrained output in all three scenarios, by
16.9 to 24.1 ps at FF and 18.5 to 40.6 ps at SS (worst
``u_lane2/cfg_rdata[14]``). A view holds one clock-to-output table per
output arc, which serves both checks. For ``u_lane0/alarm_valid`` at FF the
view's arc (233.8 ps nominal, 222.1 ps derated) gives 44.2 ps of hold where
the flat path from the lane's clock pin takes about 204 ps and gives 23.6
ps. The same table is about 10 ps pessimistic for setup, so the arc follows
the latest path to each output, and the earliest path is shorter. The cause
inside ``write_timing_model`` was not traced further.

At SS in func, all 1,388 constrained ``rx_*`` inputs also fail on hold, by
2.4 to 10.2 ps. There the top's reference (the mean register arrival that
the SDC's port budgets rest on) differs between the styles by 14.0 ps: on
the views the mean runs over the spine's registers and the four lane clock
pins, and flat over the lanes' own registers. At FF, where the two means
differ by 0.9 ps, the same pins are 2.4 to 5 ps pessimistic, so this part
follows mostly from the reference and not from the view's checks.

Flat timing of the same build passed hold everywhere (+15.9 ps at SS and
+6.4 ps at FF, ``runs/map_lookup_1.rst``), so the assembled design meets
hold. The views' hold optimism matters wherever the views stand alone: in
the top's own sign-off, which reads them, and in the hand-off.

Self-tests
----------

``tests/flat/view_compare_selftest.py`` passes 8 of 8 cases on hand-written
tables in ``tests/cases/view_compare/``: a good pair, an optimistic pin, a
missing pin, a pin constrained flat only, a table cut short, garbled lines,
an empty table, a mode mismatch and a missing file each give the exit status
and lines wanted. On the real data, a copy of the slow view with both
``vd_data[5]`` delay tables made 30 ps faster failed all four lanes on that
pin::

    FAIL  u_lane0/vd_data[5] setup: view 310.6 ps, flat 284.7 ps, view optimistic by 25.9 ps (tolerance 2 ps)

Not done: shift at SS and the typical view were not compared. The views
list ``VDD`` and ``VSS`` as plain input pins rather than power pins, which
the comparison leaves out.
