Flat timing on the ECO'd lane and top
=====================================

``make flat-timing`` ran on sign-off's layout netlists and extracted
parasitics of the lane of ``arf_lane_eco_6`` (``arf_lane_signoff_6``) and the
top of ``arf_top_eco_1`` (``arf_top_signoff_3``), four sessions of four
threads each, in about 12 minutes.

Verdicts::

    FAIL  setup func slow: worst slack -23.7 ps, total negative slack -46.5 ps
    FAIL  hold func slow: worst slack -19.4 ps, total negative slack -29.5 ps
    FAIL  hold func fast: worst slack -14.5 ps, total negative slack -32.2 ps
    FAIL  hold shift slow: worst slack -19.4 ps, total negative slack -29.5 ps
    FAIL  hold shift fast: worst slack -14.5 ps, total negative slack -32.2 ps
    PASS  setup func fast: worst slack 245.5 ps, total negative slack 0.0 ps

Worst slack by class and corner in func, from ``build/flat/summary.txt``:

.. list-table::
   :header-rows: 1

   * - class
     - setup SS, ps
     - hold SS, ps
     - hold FF, ps
     - setup SS in ``flat_timing_2``, ps
   * - stream input to lane
     - 32.2
     - 65.8
     - 20.5
     - -29.0
   * - spine to lane
     - -23.7 (2 endpoints)
     - 196.9
     - 73.3
     - 58.7
   * - spine core internal
     - 17.9
     - -19.4 (3 endpoints)
     - -14.5 (6 endpoints)
     - -26.7
   * - lane internal
     - 16.7
     - 12.9
     - 7.3
     - -24.8
   * - bridge crossing
     - 14.1
     - n/a
     - n/a
     - -16.0
   * - lane to spine
     - 490.3
     - 32.4
     - 10.7
     - 493.4

In shift mode only the spine's scan links miss (-19.4 ps at SS, -14.5 ps at
FF); the bridge crossings, where ``flat_timing_2`` read -293 ps, now hold by
60.9 ps at SS and 33.5 ps at FF.

The two misses
--------------

* Setup, spine to lane: ``u_spine.u_map.g_group[7].g_entry[226].valid`` to
  ``u_lane3/u_verdict.map_hit[0][0]``. The spine's part takes 260 ps through
  an INVx2 and two repair buffers at 110 to 128 ps of slew, and inside the
  lane the lookup's AO32x1 takes 88 ps into 12.3 fF, toward the delay cell
  that the lane's ECO put ahead of the last gate::

      _15621_/Y (INVx2_ASAP7_75t_R)          619.2
      place4587/Y (BUFx3_ASAP7_75t_R)        725.3
      place4586/Y (BUFx2_ASAP7_75t_L)        822.2
      u_lane3/_4750_/Y (AO32x1_ASAP7_75t_L)  1189.3
      u_lane3/_4751_/Y (AO221x2_ASAP7_75t_SL) 1239.9
      slack (VIOLATED)                       -23.7

  The lane's sign-off run and the top's, on the lane's Liberty view, both
  pass this path, so one of the two budgets at ``map_active`` does not hold
  in the flat netlist. This is not yet traced.
* Hold, spine core internal: the scan links of the top's open hold row, the
  same endpoints and figures as the top's own run.
