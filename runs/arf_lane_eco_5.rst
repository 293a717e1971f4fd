Lane timing ECO with delay cells placed by setup room
=====================================================

The lane of ``arf_lane_route_4`` still missed setup by 11.6 ps at SS on three
stream inputs and hold by 5.8 ps at FF on ``map_hit[0][0]`` after
``arf_lane_eco_4`` (``arf_lane_signoff_5``). Both misses came from the
resizer's hold repair inside the ECO stage, not from the routed lane.

Cause
-----

The base lane has no functional setup miss. Its worst setup paths in the
flow's view start at ``scan_en``, which the flow SDC leaves free::

    u_window.src_hash[1]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L) 1038.56 1058.10  -19.54 (VIOLATED)

The stream misses of ``arf_lane_eco_4`` ran through HB4 cells that
``repair_timing -hold`` had added in the ECO itself (``hold7315``,
``hold7323``), although only HB1 and HB2 were free to it. It put them on the
stem of each stream input, ahead of the input buffer that fans out to
``first_beat`` and ``second_beat``. The hold miss was on ``second_beat``, and
the delay landed on the ``first_beat`` branch too, whose path has its own HB4
and no room::

    rx_tdata[232] (in)              0.7708
    hold7323/Y (HB4xp67_ASAP7_75t_R) 0.9167   added by the ECO
    hold4786/Y (BUFx4_ASAP7_75t_SL)  0.9681
    input715/Y (BUFx2_ASAP7_75t_L)   1.0038
    hold4787/Y (HB4xp67_ASAP7_75t_R) 1.1100
    slack (VIOLATED)                -0.0116

At FF the same ``first_beat`` paths had 79 to 86 ps of hold slack. The map
hold miss is the reverse case: the lookup's output register has only 31.8 ps
of setup slack at SS, less than an HB1's 31 ps at SS and the margin, so any
delay must go on the short branches of the lookup, where the resizer put
none.

Fix
---

The ECO stage (now flow/scripts/timing_eco.tcl, shared with the top) repairs
hold by its own loop instead of ``repair_timing -hold``. Each endpoint short of
the 6 ps margin gets one delay cell per round, chosen by its shortfall from
HB1 to HB4 by the cells' Liberty delay at FF, in front of the last pin of its
path whose setup slack takes that cell's SS delay and the 10 ps setup margin.
A cell that later leaves its pin short of setup takes the next shorter delay,
and the shortest comes out and blocks its pin. The threshold swap now works to
the same 10 ps margin, and instances are looked up through timing's own
objects, so that names with escaped brackets are no longer skipped.

A first version (``arf_lane_eco_5``) took the pin with the most setup slack.
It fixed the stream, but spent one delay cell a round on a new branch of the
512-input lookup and left ``map_hit[0][0]`` 0.36 ps short at FF after eight
rounds. Taking the last pin that has room (``arf_lane_eco_6``) put three cells
on the inputs of the lookup's last gate (``_4751_``) and converged in four
rounds.

Runs
----

Both started from the finished base lane with four threads. From the log of
``arf_lane_eco_6``::

    hold buffers removed: 672
    threshold round 1: 5 failing endpoints, 32 cells swapped, setup -19.5 ps
    hold round 1: 160 paths short, 160 delay cells added, 0 shortened or removed, 0 with no room
    hold round 2: 4 paths short, 4 delay cells added, 0 shortened or removed, 0 with no room
    hold: u_verdict.map_hit[0][0]$_DFF_P_/D short by 4.1 ps, delay cell ahead of _4751_/A1
    hold round 5: 0 paths short, 0 delay cells added, 0 shortened or removed, 0 with no room
    repaired: 2317 hold buffers, 229.4 of 4077.1 um2 (5.63%)
    repaired: fast setup 90.8 ps (tns 0.0), hold 6.0 ps
    nets to route again: 866

The slow-corner setup of -19.5 ps in these lines is the free ``scan_en``.

``arf_lane_eco_5`` was routed (968, 24, 10 and 0 markers) and timed by
``signoff run --only parasitics,slack,electrical``::

    setup/func/SS: 0.009711 ns (at least 0), rx_tdata[86] to u_window.second_beat[86]$_DFF_P_/D
    hold/func/FF: -0.00036 ns (at least 0), map_active[449] to u_verdict.map_hit[0][0]$_DFF_P_/D; 1 of 7644 endpoints miss

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS
     - hold at FF
     - hold cells
     - delay cells added
   * - ``arf_lane_eco_4`` (``arf_lane_signoff_5``)
     - -11.6 ps, 3 endpoints
     - -5.8 ps, 2 endpoints
     - 5.50%
     - 45
   * - ``arf_lane_eco_5`` (slack only)
     - +9.7 ps
     - -0.36 ps, 1 endpoint
     - 5.64%
     - 167
   * - ``arf_lane_eco_6`` (``arf_lane_signoff_6``)
     - +10.7 ps
     - +5.3 ps
     - 5.63%
     - 166

``arf_lane_eco_6`` routed in four passes (the last with 0 markers) and became
the lane's ``eco`` variant, from which the views were written again, one corner
a session. Its full sign-off run (``arf_lane_signoff_6``, five threads, 30
minutes, figures recorded in runs/signoff.csv) ends::

    PASS  slack        36 of 36 items passed, 728 s
    PASS  drc          3 of 3 items passed, 1547 s
    PASS  mutants      2 of 2 items passed, 1792 s
    SIGNOFF PASS arf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make check-lane-routed scan-lane`` on the same database::

    PASS  insertion                       291.6 ps at u_signature.sig_class[3]$_DFF_P_/CLK, lane budget 300
    PASS  skew                            61.4 ps, from 230.3 at u_source_table/g_bank[0].u_sram/u_macro/clk to 291.6 at u_signature.sig_class[3]$_DFF_P_/CLK, lane budget 65
    PASS  hold buffers                    5.63% of cell area (2317 cells, 229.4 of 4077.1 um2), target under 10%
    PASS  slvt cells                      0.56% of cells (178 of 31662), target at most 28%
    PASS  scan shift arf_lane: 4 of 4 chains

The run that made ``arf_lane_eco_6`` read a copy of the stage taken before
two later additions for the top, cell padding and the rerouting of
neighbouring nets. The lane sets both off (``ECO_CELL_PADDING = 0``,
``ECO_REROUTE_NEIGHBOURS = 0``), so the committed stage does the same work on
the lane.

Not checked here
----------------

The delay cells are placed on placement estimates for their new nets, and the
setup check after each round reads those estimates, not the routed wires.
