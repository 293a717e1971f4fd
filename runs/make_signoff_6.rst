Recorded run of release 1.2
===========================

``make signoff SIGNOFF_FLAGS=--record`` was run on the work tree at commit
2ba6800, the first commit that holds release 1.2's patches and flow, with
``build/`` linked to a folder under ``/var/cache``. It was started detached at
16:20:47 and ended at 18:28:30, after 7,663 s. The lane's flow up to finishing had been run on
the same inputs earlier that day, and its timing ECO and six views were run
again once the clock sink step had been added (``runs/eco_2.rst``). The top
ran from synthesis on those views, first by hand up to its clock tree and then
within the run. Both levels signed off::

    SIGNOFF PASS arf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS arf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With ``--record`` each level wrote its main figures to ``runs/signoff.csv``,
so its record check does not apply. One own step failed: the routed clock
check stopped at the lane's clock spread, so the lane's check at FF, the
lane's layout check and the top's routed check did not run within the step.
They were run by hand on the same build afterwards, with the lines below.

Steps
-----

.. list-table:: steps (``build/signoff/status``)
   :header-rows: 1

   * - step
     - verdict
     - wall time
     - ``make_signoff_5`` (release 1.1)
   * - sources
     - PASS
     - 0 s
     - (new)
   * - four-state
     - PASS
     - 3 s
     - 3 s
   * - scrub
     - PASS
     - 96 s
     - (new)
   * - unmended
     - PASS
     - 134 s
     - (new)
   * - lane-views
     - PASS
     - 1 s (built before the run)
     - 5,196 s
   * - lane-signoff
     - PASS
     - 1,872 s
     - 1,660 s
   * - floorplan
     - PASS
     - 24 s
     - 26 s
   * - top-eco
     - PASS
     - 3,148 s (from global route)
     - 3,771 s
   * - top-signoff
     - PASS
     - 2,295 s
     - 2,248 s
   * - checks
     - FAIL
     - 28 s
     - 238 s
   * - scan-lane
     - PASS
     - 76 s
     - 87 s
   * - scan-top
     - PASS
     - 412 s
     - 402 s
   * - flat-timing
     - PASS
     - 158 s
     - 137 s
   * - top-views
     - PASS
     - 74 s
     - 61 s
   * - view-compare-lane
     - PASS
     - 1,829 s
     - 1,525 s
   * - view-compare-top
     - PASS
     - 1,228 s
     - 1,110 s

The lane's clock check
----------------------

``make check-lane-routed`` failed at SS, and by hand at FF::

    FAIL  skew                            86.3 ps, from 212.3 at u_source_table/packet_a_valid$_SDFFE_PN0P_/CLK to 298.6 at u_verdict/tag[1][12]$_DFF_P_/CLK, lane budget 65
    FAIL  skew                            70.8 ps, from 130.0 at u_source_table/packet_a_valid$_SDFFE_PN0P_/CLK to 200.8 at u_verdict/tag[1][12]$_DFF_P_/CLK, lane budget 65

The 65 ps is the lane's share of the 100 ps core-domain skew (30 ps of SRAM
advance and 35 ps of spread). Release 1.1's lane spread 48.8 ps at SS. Two
features of the new lane's tree make the difference:

- ``u_source_table/packet_a_valid`` hangs on the level-1 net
  ``clknet_1_0__leaf_core_clk_regs`` beside its ten leaf buffers, with no
  leaf buffer of its own, and is clocked first (212.3 ps at SS). The register
  that the clock sink step buffered sat on the same net.
- Seven of that net's leaf buffers (``clkbuf_leaf_3`` to ``_9``) stand 45 to
  69 um north-west of their ``BUFx12f`` driver. Their inputs see 118 to
  141 ps of slew, against 53 to 59 ps at the net's near leaves, and their 210
  or so registers are clocked from 280 to 298.6 ps.

Arrivals at SS, in 10 ps bins: 2 below 220 ps, 5 in 220 (SRAMs), 159 in 230,
1,175 in 240, 1,676 in 250, 332 in 260, 112 in 270, 62 in 280 and 148 in
290. Three trials were made on the routed lane in an sta session, outside the
flow. A ``BUFx4f`` for ``packet_a_valid`` alone took the spread to 79.0 ps
with the extraction of the other nets. With placement estimates for every
net, moving the level-1 buffer up to 30 um towards the late leaves moved the
latest register by 3 ps at most, and a ``BUFx24`` in its place made it later.
The tree needs to be built again, which this run did not do.

The core domain as a whole passed, since the top's tree balances the spine to
the lanes' mean register arrival (246.4 ps at SS, ``lane_clock.txt``)::

    PASS  skew                            94.0 ps, from 371.9 at u_spine.u_map.alarm_valid_q[2]$_SDFF_PN0_/CLK to 465.9 at u_lane1/u_verdict/tag[1][12]$_DFF_P_/CLK, target 100
    PASS  tap arrivals                    0.9 ps apart (u_lane0 169.3, u_lane1 170.0, u_lane2 169.1, u_lane3 169.8), target 15
    PASS  skew                            87.2 ps, from 226.3 at u_spine.u_map.alarm_valid_q[2]$_SDFF_PN0_/CLK to 313.4 at u_lane1/u_verdict/tag[1][12]$_DFF_P_/CLK, target 100
    PASS  hold buffers                    3.86% of cell area (1524 cells, 111.9 of 2901.2 um2), target under 10%
    PASS  h-tree layers                   9 nets to 4 lane pins, M2 3.6 um, M3 1.9 um, M4 7.5 um, M5 2.0 um, M6 40.5 um, M7 254.1 um, target M6/M7 with drops up to 3.0 um

and the lane's layout check passed (``hold buffers 6.66% of cell area (2911
cells, 278.7 of 4185.1 um2)``, ``slvt cells 0.69% of cells (225 of
32427)``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup, worst of func and shift at every corner (sign-off)
     - +11.6 ps, ``map_active[116]``
     - +19.0 ps (func, SS and ``SS_rcmin``), inside the spine
   * - hold, worst (sign-off)
     - +6.1 ps at FF, a scan input
     - +7.9 ps at FF in shift (``ahb_hrdata[23]``), +9.8 ps in func
       (``ahb_hwdata[6]``); +23.0 ps at ``SS_rcmin``
   * - flat timing, func and shift
     - \-
     - setup +18.6 ps at SS; hold +17.8 ps at SS, +6.1 ps at FF in func and
       +3.0 ps in shift; 0 misses
   * - map link setup at SS, flat timing
     - \-
     - +108.3 ps
   * - cells in synthesis
     - 29,182
     - 16,033
   * - cell area
     - 4,185.1 um2
     - 2,901.2 um2
   * - power, workload at TT
     - 42.17 mW
     - 171.9 mW, lanes included
   * - IR drop, VDD and VSS
     - 0.56%, 0.54%
     - 1.09%, 0.82%
   * - register clock slew at TT
     - 41.5 ps
     - passed (``clocks``)
   * - clock spread, SRAM pins included
     - 86.3 ps at SS, 70.8 ps at FF (share 65 ps)
     - 94.0 ps at SS, 87.2 ps at FF (limit 100 ps)
   * - insertion delay at SS
     - 298.6 ps (share 300 ps)
     - 465.9 ps
   * - hold cells, share of cell area
     - 6.66% (2,911 cells)
     - 3.86% (1,524 cells)
   * - SLVT share of cells
     - 0.69%
     - 0.00%
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - mutants, all and control
     - 93.3% and 80%
     - 86.7% and 85%
   * - coverage, lines and branches
     - 98.8% and 98.0%
     - 99.5% and 98.6%
   * - scan chains flushed
     - 4 of 4 (917, 916, 916, 916)
     - 19 of 19

The routed top was at -7.6 ps of setup at SS before its timing ECO, which
swapped 22 cells to a faster flavour and changed no wire.

Surviving mutants
-----------------

The lane's six survivors are in the scrubber (``slot_read`` stuck at 0 in its
epoch boundary, the destination table's row pointer reset, served and
wrapped, and a reset inverted on ``scrub_a_valid``) and in the lane word
0x00D, which the spine answers with ERROR. The top's seven are the bridge's
``~lane_read``, four in the scrubber and the stamp's bit 4 stuck at 0, and
one that makes the verdict's port_hit delay line skip a stage. The reasons
each is left without a bench test are in ``doc/verification.rst``.

After the run, the scrubber run (``tests/scrub/run.sh`` with
``SCRUB_SOURCES``) was tried by hand on two copies of release 1.2's sources,
each with one of the top's survivors written into ``arf_table_scrubber.sv``.
With ``~clear_busy`` held at 0 (survivor 5, no scrubbing) LANE_STATUS read
``00003f00`` and free source banks 0, 1 and 3 read count 21 at epoch 64.
With ``request_bank == priority_bank`` held at 0 (survivor 108) LANE_STATUS
read ``00000000`` where ``00002400`` is expected. Both runs ended BENCH FAIL.
The other survivors were not tried, and these two hand-made copies are not a
committed check.

View comparison
---------------

Both steps passed: at every lane pin (4,008) and every port of the top
(1,680), in func and shift at SS and FF, each view's slack was within 2 ps
of flat timing or below it. View minus flat slack in ps (median, worst):

==========================  ===============  ===============  ===============  ===============
level, scenario             setup, inputs    setup, outputs   hold, inputs     hold, outputs
==========================  ===============  ===============  ===============  ===============
lane, func slow             -13.9, -4.3      -3.1, -2.7       -13.8, -5.1      0.9, 1.1
lane, func fast             -15.5, -6.3      -2.5, -2.2       -8.0, -2.8       1.3, 1.6
lane, shift slow            -13.9, -4.3      -3.1, -2.6       -13.8, -5.1      0.9, 1.1
lane, shift fast            -15.6, -6.3      -2.5, -1.6       -8.1, -2.8       1.3, 1.6
top, func slow              -25.0, -1.7      -5.5, -1.9       -13.6, -5.8      -1.0, -0.7
top, func fast              -24.2, -3.6      -5.5, -3.0       -8.8, -5.2       1.4, 1.6
top, shift slow             -25.0, -18.6     -5.5, -1.9       -13.7, -5.7      -1.0, -0.7
top, shift fast             -24.2, -14.2     -5.5, -3.0       -8.8, -4.5       1.3, 1.8
==========================  ===============  ===============  ===============  ===============

The views are at most 1.8 ps optimistic, for hold at the top's outputs at
FF, as in release 1.1.

Not checked
-----------

- No release run from an empty ``build/`` was made, and ``make handoff`` was
  not run on this build.
- The lane's clock spread misses its share, above.
- The top's hand-off views are written for SS and FF only, and the SRAM's
  timing rests on its typical view with a 10% derate.
- The three SPEF files of each level are the same extraction, since one set
  of RC rules serves every corner.

The excerpts in ``runs/make_signoff_6_excerpts.txt`` are the check lines of
both sign-off runs and the summary lines of the project's own steps, taken
with ``grep`` from the logs in ``build/signoff/`` and ``build/r12/logs``.
