Release run of the new timing views (release 1.1)
=================================================

``make signoff SIGNOFF_FLAGS=--release`` was run on commit f9adb55, the
commit that holds the record of ``make_signoff_4`` and the figures it wrote
to ``runs/signoff.csv``. The checkout was a fresh clone placed beside the
locked limits, so the lock check ran at both levels, with ``build/`` linked
to a new, empty folder under ``/var/cache``. Every stage ran from the
committed files: the lane from synthesis, its six views, the top from
synthesis on those views, both sign-off runs and every own step. It was
started detached at 07:04:11 and ended at 10:38:48 after 12,877 s::

    SIGNOFF PASS arf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS arf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` each level's run compares its main figures with
``runs/signoff.csv`` and allows no open item. Both record checks passed (16
of 16 figures at the lane, 17 of 17 at the top), and ``signoff/pending`` is
empty.

Steps
-----

.. list-table:: steps (``build/signoff/status``)
   :header-rows: 1

   * - step
     - verdict
     - wall time
     - ``make_signoff_3`` (release 1.0)
   * - four-state
     - PASS
     - 3 s
     - 2 s
   * - lane-views
     - PASS
     - 5,196 s
     - 5,529 s
   * - lane-signoff
     - PASS
     - 1,660 s
     - 1,785 s
   * - floorplan
     - PASS
     - 26 s
     - 26 s
   * - top-eco
     - PASS
     - 3,771 s
     - 4,049 s
   * - top-signoff
     - PASS
     - 2,248 s
     - 2,345 s
   * - checks
     - PASS
     - 238 s
     - 281 s
   * - scan-lane
     - PASS
     - 87 s
     - 65 s
   * - scan-top
     - PASS
     - 402 s
     - 422 s
   * - flat-timing
     - PASS
     - 137 s
     - 107 s
   * - top-views
     - PASS
     - 61 s
     - (new)
   * - view-compare-lane
     - PASS
     - 1,525 s
     - (new)
   * - view-compare-top
     - PASS
     - 1,110 s
     - (new)

The whole run took 12,877 s, 847 s more than release 1.0's release run
(12,030 s), with the comparisons' 1,525 s added after flat timing and most
other steps a little faster. Beside the lane's flow, a one-off comparison of
the lane's typical views and two short sta sessions (section "Checks beyond
``make signoff``") ran on the build of ``make_signoff_4``, on eight
single-threaded sessions in all, for 25 minutes. Nothing else ran on the
machine.

Repeat of the recorded run
--------------------------

Threads are pinned (8 for the lane's flow, 11 for the top's), and the run
rebuilt the same databases:

- The lane's base and ECO databases and its netlist are byte for byte those
  of release 1.0 (``make_signoff_3``), since no input of the lane's flow
  changed. Its six views are byte for byte those of ``make_signoff_4``.
- The top's routed and ECO databases and its netlist are byte for byte those
  of ``make_signoff_4``, which built the top from synthesis on the same
  views. Both levels' SPEF files for SS, TT and FF differ from
  ``make_signoff_4``'s only in their date line.
- The ``figures:`` lines of both levels' sign-off logs are the same as in
  ``make_signoff_4``, and the lines of the routed checks (``checks.log``)
  are the same, line for line.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup, worst of func and shift at every corner (sign-off)
     - +11.6 ps, ``map_active[188]``
     - +13.2 ps (func, SS and ``SS_rcmin``)
   * - hold, worst (sign-off)
     - +5.3 ps at FF, ``map_active[230]``
     - +8.7 ps at FF in shift, +10.2 ps in func (``rx0_tdata[92]`` into
       lane 0); +36.4 ps at SS and ``SS_rcmin``
   * - flat timing, func and shift
     - \-
     - setup +15.5 ps at SS; hold +19.1 ps at SS and +7.0 ps at FF; 0 misses
   * - map link setup at SS, flat timing
     - \-
     - +84.2 ps
   * - cells in synthesis
     - 29,519
     - 16,033
   * - cell area
     - 4,149.7 um2
     - 2,905.5 um2
   * - power, workload at TT
     - 42.16 mW
     - 172.0 mW, lanes included
   * - IR drop, VDD and VSS
     - 0.62%, 0.54%
     - 1.09%, 0.82%
   * - core-domain skew, SRAM pins included
     - 48.8 ps at SS, 42.7 ps at FF
     - 86.8 ps at SS, 67.5 ps at FF
   * - insertion delay at SS
     - 263.1 ps
     - 440.3 ps
   * - tap arrivals
     - \-
     - 2.1 ps apart at SS, 1.9 ps at FF
   * - H-tree
     - \-
     - M6 41.9 um, M7 254.4 um; drops on M2 to M5, 14.8 um in all
   * - hold cells, share of cell area
     - 6.04% (2,605 cells)
     - 3.56% (1,408 cells)
   * - SLVT share of cells
     - 0.62%
     - 0.00%
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - scan chains flushed
     - 4 of 4
     - 19 of 19

The routed top was at -17.5 ps of setup at its slow corner before its timing
ECO, which swapped 36 cells to a faster flavour and changed no wire.

View comparison
---------------

Both steps passed: at every lane pin (4,008) and every port of the top
(1,680), in func and shift at SS and FF, each view's slack was within 2 ps
of flat timing or below it. View minus flat slack in ps (median, worst):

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
     - PASS: 4008 pins, none optimistic by more than 2 ps
   * - lane, func fast
     - -14.4, -5.4
     - -2.5, -1.3
     - -8.0, -3.4
     - 1.3, 1.6
     - PASS: 4008 pins, none optimistic by more than 2 ps
   * - lane, shift slow
     - -13.5, -3.6
     - -3.1, -1.9
     - -13.6, -5.3
     - 0.9, 1.1
     - PASS: 4008 pins, none optimistic by more than 2 ps
   * - lane, shift fast
     - -14.5, -5.4
     - -2.5, -0.6
     - -8.0, -3.4
     - 1.3, 1.7
     - PASS: 4008 pins, none optimistic by more than 2 ps
   * - top, func slow
     - -25.0, -2.2
     - -5.4, -2.3
     - -13.9, -6.1
     - -1.0, -0.7
     - PASS: 1680 pins, none optimistic by more than 2 ps
   * - top, func fast
     - -24.3, -3.5
     - -5.4, -3.1
     - -8.8, -5.3
     - 1.3, 1.7
     - PASS: 1680 pins, none optimistic by more than 2 ps
   * - top, shift slow
     - -25.0, -20.1
     - -5.4, -2.3
     - -14.0, -5.7
     - -1.1, -0.7
     - PASS: 1680 pins, none optimistic by more than 2 ps
   * - top, shift fast
     - -24.3, -14.8
     - -5.4, -3.0
     - -8.8, -4.5
     - 1.3, 1.8
     - PASS: 1680 pins, none optimistic by more than 2 ps

Every cell is the same as in ``make_signoff_4``. The two comparisons ran side
by side after flat timing and the top's views, for 1,525 s of wall time.

Checks beyond ``make signoff``
------------------------------

Two questions that ``make signoff`` does not ask were put to the
``make_signoff_4`` build during this run, and to this build after it, with
the same lines on both (the two builds' views, netlists and extraction are
the same, above):

- **The lane's typical views.** ``make view-compare`` compares SS and FF
  only. With the typical Liberty, the TT extraction and the lane's
  ``arf_lane_typ_max`` and ``arf_lane_typ_min`` views given on make's
  command line (``VIEW_LEVELS=lane VIEW_SCENARIOS="func_typical
  shift_typical"``, with ``FLAT_LIBERTY_typical``,
  ``FLAT_TOP_SPEF_typical``, ``FLAT_LANE_SPEF_typical`` and
  ``VIEW_LIB_lane_typical_max``/``_min``), both scenarios passed at all
  4,008 lane pins, with the same reference registers in both styles::

      view minus flat    pins  median ps   worst ps   least ps  worst pin
      setup inputs       3640      -13.0       -4.0      -76.8  u_lane0/map_active[179]
      setup outputs       304       -3.0       -1.8       -3.6  u_lane1/vd_data[12]
      hold inputs        3640      -10.4       -4.6      -43.7  u_lane3/rx_tdata[30]
      hold outputs        304        1.3        1.5        0.1  u_lane3/vd_data[15]
      PASS  view compare lane func typical: 4008 pins, none optimistic by more than 2 ps
      setup inputs       3656      -13.0       -4.0      -76.8  u_lane0/map_active[179]
      setup outputs       320       -3.0       -1.8       -3.7  u_lane1/vd_data[12]
      hold inputs        3656      -10.5       -4.6      -43.7  u_lane3/rx_tdata[30]
      hold outputs        320        1.3        1.5       -0.2  u_lane3/vd_data[15]
      PASS  view compare lane shift typical: 4008 pins, none optimistic by more than 2 ps

  The top's hand-off has no typical view. The top's own sign-off reads the
  lane's typical max view at TT for setup and hold alike, so its TT hold
  figure rests on the max view, which is not the view for hold.
- **Drive limits at the lane outputs (R-23).** The lane's views give no
  ``max_capacitance``. One sta session a corner on both levels' netlists
  and SPEF, with the functional SDC, ran ``report_check_types
  -max_capacitance -max_slew -max_fanout`` over the whole design, lane
  output drivers with the top's load included. No driver exceeds its
  ``max_capacitance`` at either corner (``sta::max_capacitance_violation_count``
  is 0); the least margin is inside a lane, and the worst slew is the
  comparator net of the README's weaknesses::

      SS  max capacitance  u_lane0/u_dest_table/_06498_/Y  limit 23.04 fF, 14.30 fF, slack 8.74 fF
      SS  max slew         u_lane0/u_signature.g_comparator[0].u_comparator/_4497_/A2  320 ps, 293.95 ps
      FF  max capacitance  u_lane0/u_dest_table/_06498_/Y  limit 23.04 fF, 15.38 fF, slack 7.66 fF
      FF  max slew         u_lane0/u_signature.g_comparator[0].u_comparator/_4497_/A2  320 ps, 303.56 ps

  The session read the cell Liberty, both netlists, the top's SPEF and the
  lane's under each copy (``read_spef -path``), and the functional SDC with
  ``::clock_tree_built`` set; it is not a script of the project and no
  check of ``make signoff``. It answers R-23 for this build only: a top that
  reads only the views still cannot check the load on a lane output.

Hand-off
--------

``make handoff`` was run from this build right after the run, in 4 min 30 s.
It wrote the lane's max and min Liberty for SS, TT and FF, the top's for SS
and FF, both levels' LEF, GDS, netlists (timing and LVS), SPEF for SS, TT
and FF and the func and shift SDC. Its manifest (in the excerpts) gives each
file's size and SHA-256, and names the commit and both sign-off runs::

    commit: f9adb558ad6066dbdf13bcabd6d9f685ef38c820
    sign-off arf_lane: PASS with the release bars (build/signoff/arf_lane/report.json)
    sign-off arf_top: PASS with the release bars (build/signoff/arf_top/report.json)

The routed top's picture in the README was written from this build with
``make top-route-picture``.

The excerpts in ``runs/make_signoff_5_excerpts.txt`` are the check lines of
both sign-off runs and the summary lines of the project's own steps, taken
with ``grep`` from the logs in ``build/signoff/``.

Not checked
-----------

- The top's hand-off views are written for SS and FF only; there is no
  typical view of the top, and none was compared.
- The views hold for a clock edge of at least 10 ps at each clock pin
  (R-22), which only the comparison on each build checks.
- The SRAM's timing rests on its typical view with a 10% derate.
- The three SPEF files of each level are the same extraction, since one set
  of RC rules serves every corner.
