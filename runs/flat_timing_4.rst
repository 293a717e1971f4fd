Flat timing on the rebuilt top
==============================

``make flat-timing`` ran on sign-off's layout netlists and extracted
parasitics of the lane of ``arf_lane_eco_6`` (``arf_lane_signoff_6``) and the
top of ``arf_top_eco_3`` (``arf_top_signoff_4``). The four sessions now run
side by side on three threads each, in 2 min 45 s, against about 12 minutes
one after another.

Every session passes, with no miss in any class::

    PASS  flat timing func slow: 0 misses
    PASS  flat timing func fast: 0 misses
    PASS  flat timing shift slow: 0 misses
    PASS  flat timing shift fast: 0 misses

Worst slack by class in func, from ``build/flat/summary.txt``, against
``flat_timing_3``:

.. list-table::
   :header-rows: 1

   * - class
     - setup SS, ps
     - hold SS, ps
     - hold FF, ps
     - setup SS in ``flat_timing_3``, ps
   * - stream input to lane
     - 30.3
     - 67.9
     - 20.9
     - 32.2
   * - spine to lane
     - 15.4
     - 181.5
     - 63.3
     - -23.7
   * - spine core internal
     - 14.9
     - 37.8
     - 11.7
     -
   * - lane internal
     - 16.7
     - 12.9
     - 7.3
     -
   * - bridge crossing
     - 38.9
     - (shift 64.4)
     - (shift 54.1)
     -
   * - AHB ports
     - 174.3
     - 41.1
     - 8.7
     -

The map link into lane 1's ``map_hit[0][0]``, which missed by 23.7 ps, now
has +15.4 ps, and the scan links of R-8 +37.8 ps at SS and +11.7 ps at FF
(spine core internal). Shift mode's worst hold is +12.9 ps at SS and +7.3 ps
at FF, both inside the lane.

The lanes' pins see at most these slews at SS, each within its view's bound::

    PASS  slew map_active* func slow: worst 232.9 ps at u_lane3/map_active[268] over 2048 loads (view's bound 250 ps)
    PASS  slew rx_tvalid func slow: worst 44.2 ps at u_lane0/rx_tvalid over 4 loads (view's bound 120 ps)
    PASS  slew rx_* func slow: worst 47.0 ps at u_lane2/rx_tlast over 1384 loads (view's bound 50 ps)
    PASS  slew cfg_* func slow: worst 57.2 ps at u_lane3/cfg_wdata[9] over 176 loads (view's bound 100 ps)
    PASS  slew epoch_* func slow: worst 103.9 ps at u_lane1/epoch_count[2] over 24 loads (view's bound 250 ps)
    PASS  slew rst_n func slow: worst 55.0 ps at u_lane1/rst_n over 4 loads (view's bound 200 ps)
    PASS  slew scan_* func slow: worst 167.1 ps at u_lane2/scan_in[2] over 20 loads (view's bound 250 ps)

The stream inputs other than ``rx_tvalid`` reach 47.0 ps of their 50 ps
bound, the closest of the classes.
