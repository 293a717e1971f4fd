Lane timing views with derated checks
=====================================

Flat timing (``flat_timing_3``) missed setup by 23.7 ps at SS on the map
link from ``u_spine.u_map.g_group[7].g_entry[226].valid`` into lane 3's
``u_verdict.map_hit[0][0]``, while the lane alone and the top alone on the
lane's view both passed it. We timed that path three ways on the same
netlists and parasitics (SS, func mode), in ps:

.. list-table::
   :header-rows: 1

   * - item
     - flat
     - lane alone
     - view
   * - slew at the lane's ``map_active[226]``
     - 123.2
     - 12.1 (BUFx2 driving cell)
     - 0
   * - lane data, pin to D
     - 402.7 (derated)
     - 384.1 (derated)
     - 365.8 (nominal)
   * - lane clock, pin to CLK
     - 259.7 (early)
     - 271.0 (early)
     - 274.9 (nominal)
   * - setup check at the lane pin (data - clock + setup)
     - 166.8
     -
     - 114.7
   * - slack
     - -23.7
     - +55.3 (against the 300 ps budget)
     - +28.6 (top alone)

Cause
-----

The view was 52 ps optimistic at that pin, for two reasons:

* ``write_timing_model`` sets the SDC's derates aside while it builds the
  model, so every check in the view was nominal. Adding the 5% derate back
  costs 31.7 ps at this pin.
* lane_views.tcl removes the driving cells, so that their delay stays out of
  the arcs, and set no input transition in their place. Every input was
  therefore timed at an ideal edge. At the 123 ps that the spine drives, the
  lane's input buffer is 16.8 ps slower.

The ECO's delay cells are in the view (it reads the eco database), and the
clock reference and CRPR agree between the levels. The top still sees the
lane's clock pin as a lumped load, which leaves the top alone about 3 ps
optimistic against flat.

Fix
---

lane_views.tcl now writes setup at each interface's worst slew and hold at
an ideal edge. Each check then takes the difference between its derated
margin and the nominal one that the model holds, measured in the same
session. The clock-to-output arcs stay nominal, since the top derates them as
it does every cell delay. Each input also carries its interface's slew as its
``max_transition``, so that the top's repairs and its sign-off hold the lane
pins to the slew at which the checks were written:

.. list-table::
   :header-rows: 1

   * - inputs
     - slew (ps)
   * - ``map_active``, ``epoch_count``, ``scan_*``
     - 250
   * - ``rst_n``
     - 200
   * - ``rx_tvalid``
     - 120
   * - other ``rx_*``
     - 50
   * - ``cfg_*``
     - 100
   * - ``core_clk`` (no limit)
     - 25

The bounds come from the slews that flat timing read at the lanes' pins on
the top of ``arf_top_route_4``. Flat timing now checks them, and on that top
it failed four of the six classes at SS, which is the case the limit is
there for::

    FAIL  slew map_active* func slow: worst 528.7 ps at u_lane2/map_active[294] over 2048 loads (view's bound 250 ps)
    FAIL  slew rx_* func slow: worst 96.7 ps at u_lane3/rx_tvalid over 1388 loads (view's bound 50 ps)
    FAIL  slew cfg_* func slow: worst 65.7 ps at u_lane3/cfg_wdata[3] over 176 loads (view's bound 60 ps)
    FAIL  slew epoch_* func slow: worst 288.6 ps at u_lane0/epoch_count[2] over 24 loads (view's bound 250 ps)

The old view had no slew limit on its pins, so neither the top's repairs nor
its sign-off saw the 529 ps at the far lanes' map pins. The ``cfg_*`` bound
was then raised to 100 ps, above what the routed top drives. A first set of
views with one bound of 120 ps for every stream input put 121 ps of setup on
``rx_tdata[86]``, which left the top 9.4 ps short after the tree on a path
with one input buffer, while that pin is driven at 10 ps. ``rx_tvalid``,
which loads eight cells in the lane (10.2 fF), keeps 120 ps and the other
stream inputs take 50 ps.

From the three view sessions (``make lane-views``, 5 min 59 s side by side
on four threads each)::

    Derated checks: 3660 tables in arf_lane_slow, slew limits on 929 inputs
    Derated checks: 3660 tables in arf_lane_fast, slew limits on 929 inputs
    Derated checks: 3660 tables in arf_lane_typ, slew limits on 929 inputs

.. list-table:: change in the checks against the old views (ps)
   :header-rows: 1

   * - view
     - setup, min / median / max
     - hold, min / median / max
     - ``map_active[226]`` setup, old and new
   * - slow
     - 23.3 / 53.4 / 109.7
     - 20.9 / 31.9 / 38.0
     - 114.7, 172.5
   * - fast
     - 12.4 / 28.1 / 79.6
     - 12.5 / 18.1 / 21.3
     - 25.7, 55.5
   * - typical
     - 16.8 / 37.7 / 97.6
     - 15.0 / 23.3 / 27.5
     - 56.3, 97.0


A prototype at the measured 123 ps slew gave 163.7 ps at ``map_active[226]``,
and the top alone then read -20.4 ps against flat's -23.7 ps, with the next
two pins within 3 ps as well. The new view at the 250 ps bound reads
172.5 ps, about 6 ps pessimistic there. The LEF is unchanged.

Not checked
-----------

* Hold checks and clock-to-output arcs against flat timing, pin by pin.
* The top rebuilt on these views (``arf_top_route_5``) passes its own
  sign-off (``arf_top_signoff_4``) and flat timing (``flat_timing_4``), but
  the views themselves were compared with flat timing only at
  ``map_active[225]`` to ``[227]``.
