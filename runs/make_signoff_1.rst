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

Not done in this run
--------------------

No database of this run reached sign-off at the top, so none of the top's
figures, the routed checks, the top's scan flush or flat timing came from it.
``runs/signoff.csv`` still holds the figures of ``arf_lane_signoff_6`` and
``arf_top_signoff_4``.
