Timing views against flat timing, second comparison
===================================================

Release 1.0's lane views were optimistic for hold at every lane output
(``runs/view_compare_1.rst``, review row R-16). This record measures the gap
again on the release build (``make_signoff_3``, commit affe1c4), finds its
causes pin class by pin class, and records the views that replace them.
Every figure below names the session that gave it. Sessions marked
*release build* read that build's sign-off netlists and extraction
(``/var/cache`` copies of ``build/signoff/arf_top`` and ``arf_lane``), not
the build of the commit that carries this record.

The comparison
--------------

``make view-compare`` (``tests/flat/view_compare.tcl``, one sta session per
level, mode, corner, style and part) times the worst setup and hold path
through each pin, once on the views and once flat on both levels' netlists
with the lane's extraction under each copy, and ``view_compare.py`` fails a
pin whose view slack exceeds the flat one by more than 2 ps. Against the
first comparison it now:

* covers both levels: the lane views at the 4,008 lane pins of the top, and
  the top's views at the 1,680 ports of a wrapper that holds ``arf_top`` as
  its one instance;
* covers func and shift at SS and FF;
* reads each corner's max view for late and min view for early analysis
  (``read_liberty -max`` and ``-min``);
* takes in both styles the reference of the top's own sign-off, which
  leaves the lanes out (openroad's ``at_mean_arrival`` skips blocks; sta's
  does not), and fails where the two styles count from different registers;
  at the top level both styles count port delays from the clock's edge at
  the port;
* propagates every clock explicitly (the top level's reference override had
  first left them ideal; no figure was taken from that run);
* reads the SPEF copies of R-19, with every coupling capacitor grounded;
* splits each flat session into parts (six for the lane level, two for the
  top) so that they run side by side.

Before the change
-----------------

The whole comparison with the final tool on the release build and its views
(session ``vc_before``: release 1.0's lane views, one file a corner read for
both sides, and the top's hand-off views of ``make_signoff_3``), view minus
flat slack in ps, median and worst (positive: the view is optimistic):

.. list-table::
   :header-rows: 1

   * - level, scenario
     - setup, inputs (median, worst)
     - setup, outputs
     - hold, inputs
     - hold, outputs
     - verdict
   * - lane, func slow
     - -10.3, -0.2
     - -17.8, -15.7
     - -13.6, -5.3
     - 34.1, 37.3
     - FAIL, 304 failed checks at 4008 pins
   * - lane, func fast
     - -12.7, -3.2
     - -9.4, -7.8
     - -8.1, -3.4
     - 17.9, 21.3
     - FAIL, 304 failed checks at 4008 pins
   * - lane, shift slow
     - -10.4, -0.2
     - -17.9, -15.7
     - -13.6, -5.3
     - 34.2, 38.1
     - FAIL, 320 failed checks at 4008 pins
   * - lane, shift fast
     - -12.7, -3.2
     - -9.5, -7.8
     - -8.1, -3.4
     - 17.9, 21.6
     - FAIL, 320 failed checks at 4008 pins
   * - top, func slow
     - 2.1, 39.1
     - -28.1, -9.2
     - 6.0, 40.9
     - 48.3, 50.8
     - FAIL, 2369 failed checks at 1680 pins
   * - top, func fast
     - -5.2, 21.7
     - -14.0, -4.3
     - 3.6, 20.7
     - 25.7, 29.5
     - FAIL, 1670 failed checks at 1680 pins
   * - top, shift slow
     - 2.1, 34.9
     - -27.9, -7.2
     - 6.0, 42.3
     - 48.2, 52.6
     - FAIL, 2395 failed checks at 1680 pins
   * - top, shift fast
     - -5.2, 19.2
     - -14.0, -4.3
     - 3.6, 23.3
     - 25.7, 29.8
     - FAIL, 1697 failed checks at 1680 pins

At the lane every constrained output is optimistic for hold, by 30.8 to
38.1 ps at SS and 16.9 to 21.6 ps at FF, and every input is pessimistic: with
both styles on sign-off's reference the stream inputs no longer fail at SS
(worst -5.3 ps), which bears out R-21. The top's hand-off views, written on the
lane views and without derated checks, fail at nearly every port: hold at the
outputs by up to 52.6 ps, setup and hold at the inputs by up to 40.9 ps.

Causes at the lane outputs
--------------------------

The worked case of the first comparison, ``u_lane0/alarm_valid`` at FF in
func, read 20.7 ps optimistic for hold on the release views (session
``vc_test``, release build, before the SPEF copies; the lane's part of this
net has 0.003 fF of coupling on its port node, so R-19 does not touch it).
The flat path and the view path share everything up to the lane's clock
pin and behind the lane's output. Inside the lane:

* flat: ``htree_u_lane0/Y`` at 107.10 ps to ``u_lane0/output925/Y`` at
  322.14 ps, 215.0 ps early-derated;
* view: ``htree_u_lane0/Y`` at 108.87 ps, the lane pin at 110.31 ps, and the
  arc 232.54 ps (early-derated, at 0.87 fF) to 342.85 ps, 234.0 ps.

Three causes account for the 19 ps, measured in a session on the lane alone
at FF (openroad, the lane's routed database and its sign-off SPEF):

1. **Latest path.** ``write_timing_model`` builds each clock-to-output table
   from the latest arrival at the output, for both checks (OpenSTA,
   ``MakeTimingModel::findClkedOutputPaths``, which reads the max arrival of
   every path at the output). At ``alarm_valid`` the latest nominal arrival
   is 243.95 ps (fall) and the earliest 231.98 ps (rise), 12.0 ps apart, 11.4
   ps once derated.
2. **The SDC's load counted twice** (R-18). The lane's SDC sets 5 fF on every
   output. ``write_timing_model`` keeps that load in its arrival and then adds
   the reader's load: the raw table read 245.57 ps (fall, 1.44 fF) with the
   SDC's load and 238.89 ps without it, 6.7 ps.
3. **The clock pin's edge** (R-22). The views were written with a 25 ps
   edge at the lane's clock pin; the top's H-tree leaf gives 12.9 ps at FF
   (21.5 ps at SS). The lane's first clock buffer took 15.72 ps nominal in
   the lane-alone session and 11.75 ps nominal (11.16 ps derated) in flat
   timing, about 4 ps.

The sum, 11.4 + 6.4 + 3.8 = 21.6 ps derated, is within 1 ps of the 20.7 ps
measured.

Two more causes showed at the lane's long output nets once the first three
were fixed (``vd_data[12]`` to ``[14]`` and ``[22]``, whose lane part runs up
to 512 ohm and 5.3 fF):

4. **Flat timing lost coupling** (R-19). In the flat session
   ``report_net u_lane0/vd_data[14]`` gave 1.938 fF of wire, where the lane
   alone gives 5.310 fF and the top's part 0.23 fF. sta drops every coupling
   capacitor on a node that is a hierarchical pin of the instance that a SPEF
   is read under. With the grounded copies the flat net reads 5.541 fF. This
   made flat timing look faster than the views on these nets, in both checks.
5. **Slew at the pin** (R-20). ``write_timing_model`` reads the output's slew
   off the driving cell, before the wire to the pin. At ``vd_data[14]`` at SS
   the lane alone gives 38.84 ps at the pin, and the view's table gave
   36.1 ps at the output's own load (5.31 fF), 2.7 ps less; the top's cell
   behind it then runs slightly early. This one is small: the views of
   commit e8fab50 raise the max view's transition table by that difference.

One trial was wrong and was taken back before any view reached a build: it
set each output's capacitance to zero, taking it for a second count of the
lane's own wire. The reader adds an output's capacitance to its own load and
the table is indexed by the sum, so the trial read each table too low by the
driving cell's delay at that load, and made the views up to 23.9 ps
optimistic for setup at SS on the long nets (session ``vc_q``, release
build), 12.8 ps with the slew correction of that moment (``vc_q2``).

At the lane inputs the views were pessimistic throughout, apart from the
stream inputs at SS in release 1.0's comparison (R-21).

The views now
-------------

``flow/scripts/view_tables.tcl`` rewrites ``write_timing_model``'s file into
a max and a min view for each corner:

* clock-to-output tables at the latest derated arrival (clock pin at 25 ps)
  in the max view and the earliest (clock pin at 10 ps) in the min view, each
  divided by the reader's global cell derate, which the reader applies again;
* the same derated setup and hold checks in both, setup with the clock pin at
  10 ps and hold at 25 ps;
* in the max view, transition tables that give the slew measured at the
  output at the output's own load;
* no SDC load or driving cell; ``VDD`` and ``VSS`` as ``pg_pin`` under a
  ``voltage_map`` at the corner's voltage.

``lane_views.tcl`` writes the lane's six views (SS, TT, FF), and
``top_views.tcl`` the top's four (SS, FF) in openroad from sign-off's copy of
the routed top with each lane's max and min views. A flat session on both
levels' netlists had not finished ``write_timing_model`` after 18 minutes.

Checks on the release top with the new lane views
-------------------------------------------------

``signoff run signoff/arf_top.toml --only timing`` with the five corners on
the release build's top and the views of commit 6d3409c (run
``t_newviews``) passed every timing check: setup +12.1 ps at SS, hold
+38.3 ps at SS on the max view and +37.2 ps on the min view (``SS_rcmin``, on
a path from ``u_lane3``), hold +10.0 ps at FF in func and +8.7 ps in shift,
the same stream input into lane 0 as in release 1.0. Those views still held
R-20 and the SPEF copies had not been written, so the figures show only that
the min views do not break the release top.

With the views of commit e8fab50 (``vc_q3``, release build, 40 pins of the
worst classes: the four long output nets, ``vd_data[0]``, ``alarm_valid``,
``alarm_dst[3]``, ``cfg_rdata[14]``, ``cfg_rvalid`` and ``scan_out[2]`` of
each lane), every pin was within the tolerance in func at SS and FF: hold at
most +1.6 ps optimistic (``u_lane0/alarm_valid`` at FF), setup at least
1.3 ps pessimistic.

After the change: the recorded run
----------------------------------

``make signoff`` of ``runs/make_signoff_4.rst`` (commit e8fab50, the top
rebuilt from synthesis on the new lane views, with the top's views and the
comparison of commit 97f67eb) ran both comparisons as steps of its own, on
that run's sign-off netlists and extraction:

.. list-table::
   :header-rows: 1

   * - level, scenario
     - setup, inputs (median, worst)
     - setup, outputs
     - hold, inputs
     - hold, outputs
     - verdict
   * - lane, func slow
     - -13.3, -3.6
     - -3.1, -1.9
     - -13.6, -5.3
     - 0.9, 1.1
     - PASS, 4,008 pins
   * - lane, func fast
     - -14.4, -5.4
     - -2.5, -1.3
     - -8.0, -3.4
     - 1.3, 1.6
     - PASS, 4,008 pins
   * - lane, shift slow
     - -13.5, -3.6
     - -3.1, -1.9
     - -13.6, -5.3
     - 0.9, 1.1
     - PASS, 4,008 pins
   * - lane, shift fast
     - -14.5, -5.4
     - -2.5, -0.6
     - -8.0, -3.4
     - 1.3, 1.7
     - PASS, 4,008 pins
   * - top, func slow
     - -25.0, -2.2
     - -5.4, -2.3
     - -13.9, -6.1
     - -1.0, -0.7
     - PASS, 1,680 ports
   * - top, func fast
     - -24.3, -3.5
     - -5.4, -3.1
     - -8.8, -5.3
     - 1.3, 1.7
     - PASS, 1,680 ports
   * - top, shift slow
     - -25.0, -20.1
     - -5.4, -2.3
     - -14.0, -5.7
     - -1.1, -0.7
     - PASS, 1,680 ports
   * - top, shift fast
     - -24.3, -14.8
     - -5.4, -3.0
     - -8.8, -4.5
     - 1.3, 1.8
     - PASS, 1,680 ports

Every lane pin and every top port is within the tolerance in func and shift
at SS and FF. The views are now pessimistic at the inputs (setup by 13 to
25 ps in the median) and within 1.8 ps of flat timing for hold at the outputs,
where a view may be optimistic by up to the 2 ps tolerance: at the lane's
outputs the medians read +0.9 to +1.3 ps and the worst +1.7 ps, at the top's
+1.3 ps and +1.8 ps at FF (pessimistic at SS). Both
comparisons count from the same reference register in both styles in every
scenario of the lane level.

The comparison took 1,534 s for the lane (28 sessions, 10 side by side) and
1,035 s for the top (12 sessions, 4 side by side), side by side after flat
timing and the top's views (63 s, beside flat timing's 145 s), so the run grew
by about 26 minutes. The machine also carried this record's release-build
comparison at ``nice 19`` at the time.

No residual
-----------

No check is left that one table cannot serve at its corner: sign-off times
hold at SS on the slow min view (``SS_rcmin``) and setup at FF on the fast
max view (``FF_rcmax``), and chip integration reads each corner's pair. So
``doc/integration.rst`` lists no residual, and the comparison has no residual
to print. Sign-off's ``SS`` and ``FF`` corners still time hold on the slow max
view and setup on the fast min view; those two checks are optimistic at the
lane outputs and are not the ones that count.

Not done
--------

* The comparison on the release build with the new views ran at 40 lane pins
  and 16 top ports (``vc_q3``, ``vc_t5``), not at every pin; the whole of it
  ran on the recorded build.
* The typical views are written and handed off but not compared.
* The 10 ps floor of the clock edge at each clock pin is an assumption that
  only the comparison on each build checks (R-22).
