First make signoff from a clean checkout
========================================

Commit 69bfc9a was cloned into a new folder with ``build/`` linked to a new,
empty folder, and ``make signoff SIGNOFF_FLAGS="--release --record"`` was
started there at 19:33:44, on a machine with nothing else running except one
release probe of the old top described below. The run ended after 6,568 s
with SIGNOFF at neither level. Three separate faults stopped it.

.. list-table:: steps of the run (``build/signoff/status``)
   :header-rows: 1

   * - step
     - verdict
     - wall time
     - what happened
   * - four-state
     - PASS
     - 2 s
     - beside the lane flow
   * - lane-views
     - PASS
     - 6,120 s
     - lane from synthesis through ECO, GDS and the three views, 8 threads
   * - lane-signoff
     - FAIL
     - 3 s
     - refused by the tool, see below
   * - floorplan
     - PASS
     - 32 s
     - ``make check-floorplan`` on the placed lane
   * - top-eco
     - FAIL
     - 335 s
     - the top's global placement stopped with RSZ-2008
   * - top-signoff
     - FAIL
     - 99 s
     - its prerequisite top-eco ran again and stopped the same way
   * - checks
     - FAIL
     - 1 s
     - no top database
   * - scan-lane
     - PASS
     - 80 s
     - 4 of 4 chains
   * - scan-top
     - FAIL
     - 1 s
     - no top database
   * - flat-timing
     - FAIL
     - 14 s
     - no top sign-off netlist

Flags
-----

Both sign-off steps stopped at once with the tool's own line::

    signoff run signoff/arf_lane.toml -j 4 --release --record --out build/signoff/arf_lane
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``--record`` cannot be combined with ``--release``. A release run compares
its figures with ``runs/signoff.csv``, and the file is renewed in a run of
its own. The Makefile now says so beside ``SIGNOFF_FLAGS``, and the next
clean run is started with ``SIGNOFF_FLAGS=--release``.

The lane's release run was then made by hand in the same build, with the
target's own command and ``--release`` alone, on 4 jobs beside the top's
flow, in 1,905 s::

    FAIL  slack        35 of 36 items passed, 263 s
            fail setup/func/SS: -0.011158 ns (at least 0), rx_tdata[78] to u_window.first_beat[78]$_DFF_P_/D; 4 of 7644 endpoints miss, by 0.0177 ns in all
    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: -0.011158, recorded as 0.010662 (within 0.0167)
    SIGNOFF FAIL arf_lane (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed, DRC, LVS, IR, mutants and coverage among them.

Lane setup on the stream inputs
-------------------------------

The lane of this run is not the lane of ``arf_lane_eco_6``. That lane's base
was placed and routed before the stream's minimum input delay became -15 ps
and before the hold cells were held through the repairs at global route, so
the clean run is the first build of the lane with the committed flow. Its
four misses are all stream inputs into ``u_window.first_beat``. Each path
carries two HB4 cells from the flow's hold repair after the clock tree, one
ahead of the input buffer and one behind it:

.. list-table:: ``rx_tdata[78]`` to ``u_window.first_beat[78]``, sign-off's own timing
   :header-rows: 1

   * - corner and check
     - first HB4
     - second HB4
     - slack
   * - SS setup
     - 112.1 ps
     - 177.8 ps
     - -11.2 ps
   * - FF hold
     - 37.5 ps
     - 71.6 ps
     - +81.1 ps

The four endpoints have 73 to 81 ps of hold to spare at FF. The timing ECO
could not use it: hold buffers come out only when a path keeps
``HOLD_SLACK_MARGIN`` without the whole cell, and the threshold swaps leave
hold buffers alone, so its threshold rounds ended with eight failing
endpoints and no swap.

Fix: the ECO now gives a hold buffer on a path still short of setup the next
shorter delay cell, and keeps it only while the worst hold slack through it
stays above ``HOLD_SLACK_MARGIN`` (12 ps) at both corners. The cell goes to
the legaliser and its nets are routed again, as for a resized slew driver
(``ECO_SHORTEN_FOR_SETUP``, lane only). On the signed-off database, a swap of
the second HB4 on ``first_beat[78]`` to HB1 alone gave +74.1 ps of setup
there in sign-off's timing.

Top placement
-------------

The top's global placement stopped in its first timing-driven iteration::

    [INFO GPL-0101]    Iter: 238, overflow: 0.633, keep resizer changes at: 1, HPWL: 159483544
    [CRITICAL RSZ-2008] buffering pin input670/Y: wire step options empty

``input670`` is the port buffer of one of ``rx1_tdata[97]`` to
``rx1_tdata[99]``, whose only load is the pin of ``u_lane1``. The message is
an internal error of the resizer's rebuffering, raised when no buffer option
is left on a wire. The lanes' views bound the rx pins to 50 ps, and with
``SLEW_MARGIN`` of 40 the repair aims at 30 ps. The same step had passed on
the views of ``arf_lane_eco_6`` (``arf_top_route_5``), so the stop depends
on the lane's figures, not on the flow.

Two trials on a copy of the clean build, on the clean lane's views:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - ``GPL_TIMING_DRIVEN=0``
     - placement completes, worst setup slack -62.0 ps after detailed
       placement (on the bridge's read data), against +46.2 ps for
       ``arf_top_route_5``
   * - ``DONT_BUFFER_PORTS=1``
     - RSZ-2008 again, on ``wire2197``, a buffer that the placement's own
       repair put on a stream net
   * - stream nets dont_touch through global placement
     - placement completes, worst setup slack +55.7 ps after detailed
       placement, 703 buffers in repair against 393

Fix: a pre-placement hook holds the 1,416 nets into the lanes' rx pins
dont_touch, so they get no port buffer and the placement's rebuffering leaves
them alone, and a post-placement hook releases them before the scan stitch.
The repair after global placement then buffers those that need it, with its
own algorithm, which did not stop.

Release probe of the old top
----------------------------

While the lane flow built, ``signoff run signoff/arf_top.toml --release`` ran
on the work tree's ``arf_top_eco_3`` (the database of ``arf_top_signoff_4``)
on 6 jobs, in 56 min 48 s::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS arf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

So the release bars themselves ask nothing of the top that its plain run did
not.

Second invocation on the same build
-----------------------------------

With the two fixes committed (5797afb for the lane's ECO, e3a710f for the
top's placement), the clone was moved to e3a710f, the top's build folder was
removed, and the lane's ECO and views were rebuilt with ``make lane-views``
(1,827 s on 8 threads). ``make signoff SIGNOFF_FLAGS=--release`` then ran on
that build from 22:04:35. This is not a clean run: the lane's base stages
come from 69bfc9a, and its ECO, its views and the whole top from the fixed
commits.

The lane's ECO shortened 10 of the 16 hold buffers that it found on failing
paths, removed 631 hold buffers and added 163 delay cells. After its
shortening round its own timing printed a worst setup of -929.0 ps, on paths
that held no hold buffer, and -0.2 ps once the parasitics had been read
again before the hold repair. The -929.0 ps was not traced further. The
router needed its usual passes to 0 markers.

The lane's release run passed on 4 jobs beside the top's flow, in 1,562 s::

    PASS  slack        36 of 36 items passed, 167 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS arf_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table:: lane figures
   :header-rows: 1

   * - figure
     - ``arf_lane_signoff_6``
     - first invocation
     - second invocation
   * - setup at SS
     - +10.7 ps
     - -11.2 ps, ``rx_tdata[78]``
     - +6.0 ps, ``rx_tdata[22]`` into ``first_beat[22]``
   * - hold
     - +5.3 ps
     - +6.1 ps
     - +2.3 ps at FF, ``rx_tuser[6]`` into ``dst_index[6]``
   * - cell area
     - 4,077.1 um2
     - 4,075.6 um2
     - 4,075.5 um2
   * - wire length
     - 197,732 um
     - 198,230 um
     - 198,220 um
   * - power
     - 42.17 mW
     - 42.18 mW
     - 42.18 mW

The top was built from synthesis on the new lane views in 5,969 s on 11
threads (step top-eco). Its global placement held 1,416 stream nets and
completed, with +50.1 ps of worst setup slack after detailed placement. Hold
repair at global route added 393 buffers, and the router needed its usual
passes to 0 markers. The flow's report on the routed top read -49.4 ps of
setup at SS (TNS -406.5 ps), against -32.8 ps for ``arf_top_route_5``. The
ECO swapped 89 cells to LVT and left its own timing at -25.3 ps (TNS
-48.8 ps) on three endpoints, all on the bridge's crossing from
``u_bridge_fabric.bridge_address`` into ``u_bridge_core.bridge_read_data``
under its 833.3 ps bound::

    hold6925/Y (BUFx2_ASAP7_75t_R)       41.05  118.79
    hold6945/Y (BUFx2_ASAP7_75t_R)       39.09  158.17
    place5629/Y (BUFx2_ASAP7_75t_R)     105.60  393.60   (32 loads)
    place4114/Y (BUFx5_ASAP7_75t_R)      51.15  538.62
    _25787_/A1 (OA211x2_ASAP7_75t_R)    121.10  659.72   (wire, 368 ps slew)
    max_delay 833.3, setup 22.39                -46.60   slack before the ECO

The two hold buffers on the address stem come from the hold repair at
global route, which covers the crossings for shift mode. The worst path of
``arf_top_route_5`` before its ECO also started at ``bridge_address[12]``
(into ``u_regs.cfg_wdata[107]``, -32.8 ps) and carried six hold buffers, and
threshold swaps were enough there.

The routed checks, the top's floorplan check and both scan flushes ran beside
the top's sign-off and passed:

.. list-table::
   :header-rows: 1

   * - check
     - ``arf_top_signoff_4`` and ``arf_lane_eco_6``
     - this build
   * - insertion at SS, top
     - 484.7 ps
     - 486.7 ps
   * - core-domain skew at SS and FF
     - 90.9 ps, 56.9 ps
     - 94.4 ps, 68.8 ps
   * - tap arrivals at SS and FF
     - 1.4 ps, 1.3 ps
     - 1.0 ps, 0.8 ps
   * - hold cells, top and lane
     - 3.38%, 5.63%
     - 3.87%, 5.58%
   * - SLVT, top and lane
     - 0%, 0.56%
     - 0%, 0.55%
   * - H-tree
     - M6 40.5 um, M7 253.9 um
     - M6 39.5 um, M7 254.3 um
   * - lane insertion and skew at SS
     - 291.6 ps, 61.4 ps
     - 295.3 ps, 64.0 ps
   * - channels
     - 11.88 um
     - 11.88 um
   * - scan flush
     - 19 of 19 chains
     - 19 of 19 chains

The sign-off step then failed for a reason of the Makefile's own. It depends
on the top's whole chain, in which ``top-grt`` was phony and ran global
routing again, so the step started routing the finished top a second time
(the first invocation's sign-off step likewise placed the top again and
stopped on RSZ-2008 a second time). It was stopped after 766 s, before its
ECO stage could rewrite the database that the checks had read, and flat
timing then failed for want of the top's sign-off netlist. ``top-grt`` now
builds its database as a file target, so the chain is found up to date.

The top's release run was then made by hand with the target's own command on
8 jobs, on the ECO database that the checks had read, in 2,101 s::

    FAIL  electrical   10 of 13 items passed, 350 s
            fail slew/func/SS: 1 pins over; worst _25787_/A1 0.321 ns (at most 0.32)
            fail port_buffers: 896 ports meet logic with no buffer or pad between: rx0_tdata[0], ...
    FAIL  slack        29 of 30 items passed, 352 s
            fail setup/func/SS: -0.025566 ns (at least 0), u_spine.u_map.g_group[7].g_entry[230].valid$_SDFFE_PN0P_/QN to u_lane1/map_active[230]; 2 of 8656 endpoints miss, by 0.04923 ns in all
    FAIL  clocks       8 of 10 items passed, 1000 s
            fail slew/func/TT: 95.637 ps (at most 60), u_spine.u_map.alarm_dst_q[1][3]$_DFF_P_/CLK; 4 of 2501 pins over
    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 2756.7, recorded as 2887.7 (within 57.8)
            fail setup_slack_ns: -0.025566, recorded as 0.008751 (within 0.0167)
    SIGNOFF FAIL arf_top (not signed off): 25 passed; failed: slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

DRC, LVS, IR, power, mutants, coverage and hold passed (hold +6.4 ps). The
bridge's crossing, which the ECO's own timing put at -25.3 ps, passed in
sign-off's. The failing setup is the map link: the map entry's gated branch
launches at 512.7 ps, two repair buffers take 234 ps to the far lane's pin,
and the lane's view takes 141 ps of setup there at the 250 ps slew bound.

The port buffer miss comes from the first RSZ-2008 fix, which left the held
stream nets without port buffers. The hook now gives each released net its
port buffer with ``buffer_ports`` (commit bb7c808). On the same build's
floorplan the top then placed without a stop, with +51.6 ps of worst setup
slack after detailed placement. It has not been routed or signed off.

``make flat-timing`` on both release runs' netlists and extraction, in
130 s::

    FAIL  setup func slow: worst slack -14.7 ps, total negative slack -27.4 ps
    FAIL  link map_active setup func slow: worst slack -14.7 ps, u_spine.u_map.g_group[7].g_entry[230].valid$_SDFFE_PN0P_/QN -> u_lane1/u_verdict.map_hit[0][0]$_DFF_P_/D
    FAIL  slew rx_* func slow: worst 61.4 ps at u_lane1/rx_tlast over 1384 loads (view's bound 50 ps)
    PASS  hold func fast: worst slack 6.8 ps, total negative slack 0.0 ps

Every hold class passed at SS and FF in both modes, and every other slew
class stayed within its bound. The rx slew miss is that of the unbuffered
stream ports.

These misses stand in ``signoff/pending``. They belong to a build that the
committed flow no longer produces, since the port buffers are back, so the
next clean run decides which rows stay.

Not done in the first invocation
--------------------------------

No database of this run reached sign-off at the top, so none of the top's
figures, the routed checks, the top's scan flush or flat timing came from it.
``runs/signoff.csv`` still holds the figures of ``arf_lane_signoff_6`` and
``arf_top_signoff_4``.
