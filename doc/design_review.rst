Kettledrum-ARF design review
============================

The plan was reviewed against the requirements before design work started,
by working concrete cases through it and keeping only faults that could be
shown. Findings DR-1 to DR-12 come from that review, and a second review of
the plan added S-1 to S-4. The block specification and the interface
specification carry the fixes below, and each row names the bench run, layout
run or script that covers it. The closure findings R-1 to R-23 at the end came
later, from the routed databases and their sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - The kit's model of ``fakeram_256x64`` ORs each write into the old
       word, starts unknown, and drives ``rd_out`` unknown while ``ce_in`` is
       low. Rows stay unknown after the post-reset clear, a count of 1
       incremented reads back as 3, and decayed counts never fall, so flags
       stick.
     - serious
     - Our own model of the macro, in which a write replaces the row and a
       read returns it one cycle later, is named as the macro's model at both
       levels and used by every simulation. The design never reads a row
       before the clear and samples ``rd_out`` only at R+1.
     - test=tables, test=workload, four-state run
   * - DR-2
     - 9,000 packets with ``udp_len`` 65,535 to one destination in one epoch,
       800 of them (8.9%) from a reflector port, wrap the 29-bit total to
       52,944,088, and the flag sets at fraction 128. Ordinary 400GbE traffic
       passes 2^29 bytes in about 11 ms, so long epochs wrap too.
     - serious
     - When the new total would pass 2^29 - 1, both counts are halved before
       the add, which keeps their ratio.
     - test=tables, at the limit with a ratio just below and just above the
       fraction
   * - DR-3
     - An AHB write in the first cycle after ``hresetn`` rises is answered
       OKAY and lost, because a two-flop synchroniser holds the slave in
       reset for two more edges.
     - serious
     - ``ahb_hresetn`` is used directly as the fabric domain's synchronous
       reset and timed as an AHB input. Only the core domain sees it through
       a synchroniser.
     - test=fabric_reset, test=core_reset (an access in the first cycle after
       each reset)
   * - DR-4
     - The 153 configuration bits of each comparator crossed the 26 um band
       from the spine-side column, 1,224 wires at N = 8 against about 600
       usable tracks.
     - serious
     - The comparator registers sit beside the comparators on the outer side.
       Only the configuration request and read data (about 80 wires) and
       ``port_hit`` cross the band.
     - placed congestion map of the lane, global-route overflow
   * - DR-5
     - An SRAM clock advance of 60 ps, 15 ps between taps and 25 to 30 ps
       inside a lane already reach the 100 ps skew limit, which counts SRAM
       clock pins.
     - serious
     - An advance of about 30 ps, delay cells for the rest of the SRAM input
       hold, and a skew split of 30 + 15 + 35 + 20 ps, measured with the SRAM
       pins included.
     - skew and hold-buffer scripts on the routed design
   * - DR-6
     - A core reset reaches the lanes later than the spine, so for the depth
       of the reset pipeline the lanes issue verdicts against a map that is
       already cleared.
     - minor
     - The spine's core registers take their reset from a tap of the same
       pipeline depth as the lanes.
     - test=core_reset, no verdict after the reset edge
   * - DR-7
     - A runt followed at once by a good packet loses the good packet when the
       window waits for the next ``tlast``.
     - minor
     - The beat after any ``tlast`` is beat 0. Only a second beat without
       ``tlast`` discards up to the next ``tlast``.
     - test=framing
   * - DR-8
     - With ``udp_len`` 4, ``udp_len - 8`` wraps in 16 bits and every offset
       counts as inside the payload.
     - minor
     - The bound is ``offset + 16 <= udp_len``, computed in 17 bits.
     - test=signature, ``udp_len`` 0 to 24
   * - DR-9
     - The reserved ``tuser[95:89]`` bits and ``ahb_htrans[0]`` are unread
       inputs, which the structure check fails.
     - minor
     - Both are listed in the sign-off configuration with their reasons.
     - sign-off structure check at both levels
   * - DR-10
     - The locked cell limits are twice the estimates, so the size check
       would not flag a lane of double size, while the die has only about
       6 um of growth slack.
     - minor
     - No change to the limits, which are ceilings because synthesis settings
       alone move the count by about half. N is set at the first synthesis,
       and the outline is fixed at RTL freeze with its slack stated.
     - first synthesis cell count, outline at freeze
   * - DR-11
     - The 8 um edge strips for the port buffers lie beside the lanes, where
       the stock tap script leaves rows under 14 um without taps.
     - minor
     - The strips carry tap cells at the row ends. The 14 um rule is applied
       only to SRAM pin channels.
     - tap check in the early sign-off run on the placed top
   * - DR-12
     - The die centre lies 4 um south of the lanes' centre line, so an H-tree
       rooted there has north and south branches of 64 um and 56 um.
     - minor
     - The root sits on the centre line of the channel between the north and
       south lanes.
     - tap-arrival script
   * - S-1
     - A fabric reset arrives just after the bridge raises its request for a
       write. With reset payload registers the core side can sample an
       address and data of zero. With a reset acknowledge synchroniser the
       fabric side can load the next transfer's payload while the core still
       samples the old one, so one register gets another's data.
     - serious
     - The payload registers have no reset and load only while the request
       and the synchronised acknowledge are both low. The write is performed
       once as issued, or not at all.
     - test=fabric_reset, test=reset_sweep, reading back every register the
       transfer could reach
   * - S-2
     - The specification did not say on which beat ``tuser`` is valid. A parser that
       drives other values on beat 1 corrupts every verdict if the window
       captures ``tuser`` with beat 1.
     - serious
     - ``tuser`` is valid on beat 0 only and is captured with beat 0. Later
       beats are ignored.
     - all bench runs (the inverse of ``tuser`` is driven on later beats),
       test=framing
   * - S-3
     - The specification defined only the drop condition. For 18 of the 24 reachable
       combinations of map_hit, sig_hit, port_hit, src_heavy and dst_flag it
       did not say whether the packet is marked or forwarded, for example
       dst_flag alone, or map_hit with port_hit but without src_heavy.
       (sig_hit implies port_hit.)
     - serious
     - With evidence = sig_hit | (port_hit & src_heavy), the lane drops on
       map_hit & evidence, otherwise marks on evidence | dst_flag |
       (map_hit & port_hit), and otherwise forwards. The interface gives the
       full table.
     - test=workload and test=random, which together show every reachable
       combination
   * - S-4
     - The specification let software set map entries but gave them no lifetime. An
       entry set by software would never expire or expire at an undefined
       boundary, and a hold of 0 had no meaning.
     - minor
     - MAP_SET loads MAP_HOLD and the entry expires like an alarm's, at the
       (H + 1)-th boundary after it was set. A hold of 0 clears at the next
       boundary.
     - test=map

The first review also worked through these without finding a fault: the read
and write slot schedule and the bypass for packets two and three cycles apart
on one set, the scrubber beside traffic, the path from flag to alarm to map,
the 9-cycle alignment, the bridge abort in each handshake phase at the
minimum reset lengths, the SRAMs during shift, pin counts against edge
lengths, the port budgets, the map lookup and read-modify-write timing, the
insertion budget and the IR split.

Closure findings
----------------

The first routed databases of both levels and their sign-off runs showed the
faults below, each with the case that fails. Each row names the run or script
that covers it and whether the fault is still open.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 18 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - R-1
     - The hold chains on the lane's 347 stream inputs were sized on
       estimated parasitics and came out far too long. ``rx_tuser[85]``
       carries 9 BUFx2 and has +77 ps of hold slack at FF where 12 ps were
       wanted. The same chains leave -51.7 ps of setup slack at SS, fill the
       north-west pin corner, where most of the 123 route markers lie, and
       take the hold buffers to 10.25% of the cell area.
     - serious
     - Hold is repaired once, after the clock tree, on the placement
       estimate, whose mean register arrival came within 7 ps of the
       extraction at SS, where the global-route estimate was 95 ps early.
       Hold uses HB delay cells, and a hold ECO on the routed lane uses the
       extraction. The stream's minimum budget is -15 ps, from the flat
       timing of the routed levels.
     - lane sign-off run (slack, routing, drc, lvs),
       ``make check-lane-routed`` (hold buffers); runs ``arf_lane_route_4``
       and ``arf_lane_eco_2`` to ``arf_lane_eco_6``
     - closed: ``arf_lane_signoff_6`` is SIGNOFF PASS (setup +10.7 ps, hold
       +5.3 ps), hold cells 5.63%. The last misses came from the ECO's own
       hold repair, which put delay on stream stems shared by two branches,
       and now go ahead of the last pin with setup room
   * - R-2
     - In shift mode one scan clock drives both clock pins. At SS it arrives
       at 91 ps on the ``hclk`` tree and at 426 ps on the core tree, so the
       bridge's synchroniser inputs miss hold by 293 ps and
       ``ahb_hreadyout`` misses its output hold by 197 ps.
     - serious
     - The ``hclk`` tree is balanced to the core tree's insertion, and the
       flow times the crossings, the scan ports and the core reset as shift
       does, so that its hold repair covers them.
     - top sign-off run (slack, shift mode), ``make flat-timing`` (shift);
       runs ``arf_top_trial_1``, ``arf_top_signoff_2`` and
       ``arf_top_signoff_3``
     - closed for the crossings and ports: shift mode misses only the same
       scan links as func mode (R-8)
   * - R-3
     - The top has -26.7 ps of setup slack at SS on 22 endpoints, from the
       map's alarm registers to the enables of the map's group clock gates.
     - serious
     - The cause is clock skew: the alarm registers sat on the free branch,
       200 ps after the gates. The tree hook moves the registers that launch
       into the map onto the gates' clock and caps their advance.
     - top sign-off run (slack, func mode); runs ``arf_top_trial_1``,
       ``arf_top_signoff_2`` and ``arf_top_eco_1``
     - closed: the routed top missed by 51.9 ps from one alarm register left
       on the free branch. The top's timing ECO swaps 103 cells on those
       paths to LVT, and ``arf_top_signoff_3`` passes setup
   * - R-4
     - 61 spine pins are over the 320 ps slew limit at SS, the worst at
       361.5 ps, and ``scan_in[16]`` to ``scan_in[18]`` drive their chains
       without port buffers.
     - minor
     - The scan stitch now adds a buffer at each of these ports, from the
       top's next placement. The slews were map valid bits driving four
       lanes' pins, and repairs now aim 40% under the limit.
     - top sign-off run (electrical); runs ``arf_top_trial_1`` and
       ``arf_top_eco_1``
     - closed: the routed top left one map net at 350 ps, whose INVx3 the
       ECO swaps to LVT, and ``arf_top_signoff_3`` passes electrical
   * - R-5
     - The H-tree nets also run 42.6 um on M4 and 141.9 um on M5, where the
       H-tree must stay on M6 and M7.
     - minor
     - flow/arf_top/htree_guides.tcl rewrites the H-tree nets' guides after
       global route: via stacks at the pins, M7 along columns, M6 along
       rows.
     - ``make check-top-routed`` (H-tree layers); runs ``arf_top_trial_1``
       and ``arf_top_route_4``
     - closed: M6 41.5 um and M7 254.3 um, drops to the pins only
   * - R-6
     - The top was placed and routed on the views of an earlier lane, and its
       GDS was merged with a newer lane, so the top's timing and its layout
       describe different lanes. ``arf_top_signoff_3`` signed off a top
       routed on the views of ``arf_lane_eco_3`` and ``arf_lane_eco_4``
       with the Liberty and GDS of ``arf_lane_eco_6``.
     - serious
     - The top is placed, routed and finished again from synthesis on the
       views of ``arf_lane_eco_6`` (with the view fix of R-9), and signed off
       on those views with that lane's GDS. The top's flow now depends on the
       views, so any new view rebuilds it from synthesis.
     - ``make signoff`` from a clean checkout; runs ``arf_top_route_5`` and
       ``arf_top_signoff_4``
     - closed for the databases: ``arf_top_route_5`` was built from
       synthesis on the views that ``arf_top_signoff_4`` signs it off with,
       and merged with that lane's GDS. A clean ``make signoff`` has not been
       run
   * - R-7
     - Flat timing across both levels gives -29.0 ps of setup slack at SS
       in func and -293 ps of hold slack in shift.
     - serious
     - The shift hold is the case of R-2 and takes its fix. The func setup
       is the stream's, which the lane's ECO and the top's spine balance on
       routed clock estimates address.
     - ``make flat-timing``; runs ``flat_timing_2`` to ``flat_timing_4``
     - closed: ``flat_timing_4`` passes in func and shift at SS and FF. The
       last misses were those of R-8 and R-9
   * - R-8
     - The routed top misses hold by 19.4 ps at SS and 14.5 ps at FF on
       scan links from map entries into ``u_regs.map_clear`` and its
       neighbours, in both modes. The capture flop sat on the free branch at
       505 ps (late-derated) and the launch on a map group's gated branch at
       422 ps, with the QN pin wired straight to SI.
     - serious
     - The cause is in the stitch and the tree, so it is fixed before
       detailed routing. Each spine chain sweeps one clock branch at a time
       (26 links between branches in three chains), and each such link gets
       an HB4 delay cell at stitching. Hold is repaired again on global-route
       parasitics with a 15 ps margin, in the SDC's derates and uncertainty
       with scan enable free. The earlier approach, delay cells from the
       timing ECO after detailed route, stopped the router three times with
       DRT-1231 on ``g_entry[6].valid/SI``. That pin keeps an access point
       with the new cells in place, the cells lie 29 um away, and the
       message comes from a routing worker, not from pin access. The pin's
       old wire ends on a global-route grid line (x = 128.820 um) beside its
       access points, as on only three other nets of the top. That this
       makes the worker lose the pin is a hypothesis, not reproduced on
       cut-down copies.
     - top sign-off run (slack); runs ``arf_top_eco_1``, ``arf_top_route_5``
       and ``arf_top_signoff_4``
     - closed: the chains cross branches 28 times, hold cells fell from 5.12%
       to 3.38%, the routed top needs no hold ECO, and ``arf_top_signoff_4``
       passes hold (flat: +37.8 ps at SS, +11.7 ps at FF on the spine's
       internal paths). DRT-1231 is reproduced on the full top and routed
       clean with the four split wires rerouted (``arf_top_eco_2``), and the
       ECO reroutes such wires with ``ECO_SPLIT_WIRES``
   * - R-9
     - Flat timing misses setup by 23.7 ps at SS from
       ``u_spine.u_map.g_group[7].g_entry[226].valid`` into lane 3's
       ``u_verdict.map_hit[0][0]``, a path that both levels' own runs pass.
       The lane's view gives 114.7 ps of setup at that pin, and flat timing
       166.8 ps.
     - serious
     - ``write_timing_model`` drops the SDC's derates, and the views were
       written at ideal input edges. The views now carry derated checks,
       setup at each interface's slew bound and hold at an ideal edge, and
       each bound as the pin's ``max_transition``, so that the top repairs
       the far lanes' map nets to it (they reached 529 ps). Flat timing
       checks the bounds.
     - ``make lane-views``, ``make flat-timing``; runs
       ``arf_lane_views_1`` and ``flat_timing_4``
     - closed: ``flat_timing_4`` passes every class in both modes at SS and
       FF, the map link with +15.4 ps, and every lane pin's slew is within
       its bound (``map_active`` at most 232.9 ps)
   * - R-10
     - ``make signoff`` took about 7 hours from a clean checkout, longer
       than a working session.
     - minor
     - The old target meant to run the lane's sign-off beside the top's flow,
       but put a list in the background with ``&``, which leaves all but its
       last command in the foreground, so every step ran one after another.
       Each step now runs in a subshell of its own. Independent stages run
       side by side with pinned threads that add up to 15 or less: the three view sessions (4 threads each), the lane's
       sign-off (4 jobs) beside the top's flow (11 threads), the top's
       sign-off (8 jobs) beside the routed checks and both scan flushes, and
       the four flat sessions (3 threads each). Each step's wall time is kept
       in ``build/signoff/status``.
     - ``make signoff`` from a clean checkout
     - closed by the fourth attempt of ``runs/make_signoff_2.rst``, which
       ran every step from an empty ``build/`` in 12,829 s
   * - R-11
     - The first clean build of the lane misses setup by 11.2 ps at SS on
       four stream inputs into ``u_window.first_beat``. Each carries two HB4
       cells from the hold repair after the tree, and has 73 to 81 ps of
       hold to spare at FF.
     - serious
     - The lane's timing ECO gives a hold buffer on a path short of setup
       the next shorter delay cell while the worst hold slack through it
       keeps ``HOLD_SLACK_MARGIN`` at both corners, and routes its nets
       again.
     - lane sign-off run (slack); ``runs/make_signoff_1.rst``
     - closed by the third and fourth attempts of the recorded clean run,
       whose lanes ended SIGNOFF PASS with setup +11.6 ps at SS
   * - R-12
     - The top's timing-driven global placement stops with RSZ-2008 (wire
       step options empty) on a port buffer into a lane's rx pin, on the
       clean lane's views. The same step passed on earlier views.
     - serious
     - The nets into the lanes' rx pins are held dont_touch through global
       placement and released after it. Placed on the same views, the top
       then reached +55.7 ps of setup slack after detailed placement.
     - ``make top-place``; ``runs/make_signoff_1.rst``
     - closed by the fourth attempt of the recorded clean run, whose top
       was placed from synthesis without the stop and ended SIGNOFF PASS with
       every port buffered. The cause inside the resizer is not known
   * - R-13
     - Built from synthesis on the views of the fixed lane, the top's
       release run fails setup by 25.6 ps at SS on the map link into lane
       1, the clock slew of four ``alarm_dst_q`` registers (95.6 ps against
       60 ps at TT), one data slew on the bridge's read path (0.321 ns
       against 0.32 ns) and 896 stream ports without a port buffer. Flat
       timing misses the map link by 14.7 ps.
     - serious
     - The port buffers come back with the stream nets' release after
       global placement. The four alarm registers hung on one buffer at the
       centre of a leaf group that spans 93 um, so the tree step now groups
       the registers that take an earlier clock by leaf net and by their
       nearest clock gate. The ECO repairs slew drivers to 5% under the
       limit (``ECO_SLEW_MARGIN``), since the flow's extraction and the
       nets routed after it differ from sign-off's. The map link is taken
       up by R-14.
     - top sign-off run (slack, clocks, electrical), ``make flat-timing``;
       ``runs/make_signoff_1.rst``, ``runs/map_lookup_1.rst``
     - closed by the fourth attempt of the recorded clean run: the top
       ended SIGNOFF PASS with every clock and data slew within its limit
       and every stream port buffered, and flat timing read the map link at
       +89.6 ps at SS
   * - R-14
     - The map lookup, a 512-to-1 selection behind the ``map_active`` pins,
       gave the lane's slow view 141 ps of setup at the pins, and the top
       missed the map link by 25.6 ps at SS (flat timing by 14.7 ps).
     - serious
     - The lookup runs in two stages inside the verdict's delay line, an
       8-to-1 selection by ``dst_index[2:0]`` at L+1 and the group by the
       registered ``dst_index[8:3]`` at L+2, so latency and verdicts stay as
       they are. The lane's map budgets are re-derived from the built lane:
       500 ps outside and a minimum of 0 ps, since against -35 ps the lane's
       hold repair put up to three delay cells on a pin and the view asked
       for up to 303 ps of setup.
     - both benches, three hand mutants in the new stages, the lane's view
       and sign-off, the top's sign-off and flat timing;
       ``runs/map_lookup_1.rst``
     - closed by the fourth attempt of the recorded clean run, which
       ended SIGNOFF PASS at both levels with the map link at +89.6 ps in
       flat timing at SS
   * - R-15
     - The first recorded clean run's lane fails sign-off's electrical
       check at FF: 15 loads of one net in comparator 1 at up to 331 ps
       against 320 ps. The INVx13 that drives its 52 loads, most of them 55
       to 68 um away, has 21 ps at its own pin, and the ECO had already
       taken it to the kit's largest inverter.
     - serious
     - A driver still over the target after the ECO's resizing rounds has
       its loads over the target split off onto a BUFx4 at their centre,
       legalised and routed with the ECO's other new cells.
     - the lane's sign-off (electrical); ``runs/make_signoff_2.rst``
     - closed by the third attempt of the recorded clean run, whose lane
       ended SIGNOFF PASS with the split (worst slew 303.6 ps at FF)
   * - R-16
     - Compared pin by pin with flat timing, the lane's views are
       optimistic for hold at every constrained lane output, by 16.9 to
       24.1 ps at FF and up to 40.6 ps at SS, since each output arc follows
       the latest path and serves both checks.
     - serious
     - Each corner has a max view, whose clock-to-output tables follow the
       latest derated arrival with the lane's clock pin at 25 ps, and a min
       view, which follows the earliest with the clock pin at 10 ps, each
       divided by the top's global derate (``view_tables.tcl``). The top's
       flow reads slow max and fast min, its ECO the other two, and
       sign-off adds the corners ``SS_rcmin`` (slow min) and ``FF_rcmax``
       (fast max). The views are written without the SDC's output loads
       (R-18), with the slew after the lane's own wire (R-20) and with
       ``VDD`` and ``VSS`` as power pins. The top's views are written the
       same way, and ``make signoff`` compares both levels' views with
       flat timing at every pin (steps ``view-compare-lane`` and
       ``view-compare-top``).
     - ``make view-compare``; ``runs/view_compare_2.rst``;
       ``runs/make_signoff_4.rst``; ``runs/make_signoff_5.rst``
     - closed by the release 1.1 run ``make_signoff_5`` (commit f9adb55,
       from an empty ``build/``): SIGNOFF PASS at both levels, and both
       comparisons pass at every lane pin and top port in func and shift
       at SS and FF, worst +1.8 ps for hold
   * - R-17
     - Built from synthesis on the first recorded clean run's lane views,
       the top reads -123.6 ps at global route and -141.7 ps routed, on
       ``epoch_count[5]``: one BUFx2 drives 111 um of wire up the spine
       column to the north lanes' pins, 574 ps of slew at the far end. The
       ECO's resizing leaves -68.2 ps.
     - serious
     - The top's global-route step repairs slew and setup on global-route
       parasitics before its hold repair, with the stream nets and, for
       the setup repair, the hold cells held as they are.
     - the top's global route and sign-off; ``runs/make_signoff_2.rst``
     - closed by the fourth attempt of the recorded clean run: global
       route read +30.4 ps of setup and +15.0 ps of hold, the routed top
       +6.3 ps before its ECO and +12.1 ps after it, and the top ended
       SIGNOFF PASS
   * - R-18
     - ``write_timing_model`` keeps the SDC's output load in the arrival
       of each clock-to-output table and then adds the reader's load: at
       ``alarm_valid`` at FF the table read 245.6 ps at 1.44 fF with the
       SDC's 5 fF and 238.9 ps without.
     - moderate
     - The views are written from the SDC without ``set_load``, as they
       already were without ``set_driving_cell``.
     - ``runs/view_compare_2.rst``
     - fixed in the views
   * - R-19
     - sta reads each level's SPEF under its instance, and drops every
       coupling capacitor on a node that is a hierarchical pin there. Flat
       timing saw 1.94 fF on the lane's ``vd_data[14]``, whose lane part
       alone is 5.31 fF. Release 1.0's flat timing and flat clock check
       read the files that way, so their figures on nets across the lane
       edge are optimistic for setup.
     - serious
     - ``tests/flat/spef_ground.py`` writes copies with every coupling
       capacitor grounded on its own net's node, as the timer counts it
       without crosstalk analysis; flat timing, the view comparison and the
       flat clock check read them (5.54 fF on that net).
     - ``spef_ground`` self-test in CI; ``runs/make_signoff_4.rst``
     - fixed; flat timing +15.5 ps of setup and the map link +84.2 ps at
       SS on the recorded run (+12.1 and +89.6 ps in release 1.0)
   * - R-20
     - ``write_timing_model`` takes each output's transition table off the
       driving cell, before the lane's wire to the pin. At the lane's
       ``vd_data[14]`` at SS the table gave 36.1 ps at the output's own
       load where the pin sees 38.84 ps.
     - minor
     - The max view's transition table gives, at the output's own load,
       the slew measured at the output. The min view keeps the cell's
       faster slew.
     - ``runs/view_compare_2.rst``
     - fixed in the views
   * - R-21
     - Release 1.0's view comparison ran its view sessions in sta, where
       sign-off's mean arrival counts the lanes' clock pins, while sign-off
       itself, in openroad, leaves blocks out. The 1,388 stream inputs that
       failed hold at SS by 2.4 to 10.2 ps rested on those two references,
       14.0 ps apart.
     - moderate
     - Both styles now take sign-off's reference, which leaves the lanes
       out, and the comparison fails where the two reference registers
       differ.
     - ``view_compare`` self-test (reference case)
     - fixed
   * - R-22
     - The lane's views were written with a 25 ps edge at the lane's clock
       pin, where the top's H-tree gives 12.9 ps at FF and 21.5 ps at SS;
       the lane's first clock buffer then ran about 4 ps slow in the view.
     - moderate
     - The views hold for a clock edge from 10 to 25 ps: the arcs and
       checks that a fast tree makes worse are measured at 10 ps, the rest
       at 25 ps, which the clock pin carries as its ``max_transition``. The
       10 ps floor is an assumption that only the comparison on each build
       checks.
     - ``runs/view_compare_2.rst``
     - fixed in the views
   * - R-23
     - The views give no ``max_capacitance`` on an output, since
       ``write_timing_model`` writes none, so the top could load a lane
       output past its driving cell's limit without a check at the top.
     - minor
     - None in the views. The top's loads on the lane outputs are short
       nets to port buffers and spine cells.
     - a one-off sta session on both levels' netlists and SPEF at SS and
       FF (``runs/make_signoff_5.rst``)
     - open; on the release 1.1 build no driver of the assembled design,
       lane outputs with the top's load included, exceeds its
       ``max_capacitance`` (least margin 7.66 fF at FF, inside a lane)

Review of functional ECO 1
--------------------------

The change of release 1.2 (one entry of the action table, made on release
1.1's routed lane) was worked through in the same way: the gate patch, the
reused top and the way the changed registers are found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E-1
     - A packet that is not inspected, with map_hit, port_hit and dst_flag
       set, must keep action 3. A patch that clears action bit 14 whenever
       the destination is mapped and flagged turns it into a drop, and
       DROP_COUNT counts it.
     - serious
     - Bit 14 is cleared only for an inspected packet (an OA21 with the
       inverted inspected register as one input), and bit 15 takes the
       flagged term through the same NAND that already holds the inspected
       input.
     - the not-inspected packet of the patched ``test=map``; ``equiv`` and
       ``rtl`` of ``arf_lane_eco1``
   * - E-2
     - The top reuses release 1.1's database and netlist. If the ECO moved
       or reshaped a lane pin, the top's wires would no longer meet it, and
       only LVS of the merged GDS would show it.
     - serious
     - The lane's ports, pins, pin order and outline are frozen in
       ``arf_lane_eco1``, and the top stage stops unless the ECO's LEF
       equals release 1.1's byte for byte.
     - ``frozen`` of ``arf_lane_eco1``; ``make eco1-top``; LVS of
       ``arf_top_eco1``
   * - E-3
     - The patched RTL synthesised again reorders the cells of
       ``arf_dest_table`` with the same function, so a textual difference of
       the two netlists names registers that did not change.
     - moderate
     - The changed registers are found by proving each register input and
       lane output of the two netlists equal with the registers cut
       (``flow/scripts/changed_registers.py``). The patch stage stops unless
       that list is exactly the two action bits it patches.
     - ``make eco1-changes``; the stage failed as it should on an empty list
   * - E-4
     - A reflector-port packet from a legitimate service (a DNS resolver
       answering from port 53, say) toward a destination that is mapped and
       flagged is now dropped, where release 1.1 marked it.
     - minor
     - None: this is the change asked for. The interface specification and
       the README say which release does which.
     - the patched ``test=map`` and the cross-runs of both benches
   * - E-5
     - The lane bench of the patched copy took 37.1 s of its 40 s budget on
       a loaded machine (26.8 s alone, against 26.2 s for release 1.1).
     - minor
     - None yet. The directed entries add about 0.7 s, and the rest is the
       machine's load.
     - sign-off's bench check

Open at release 1.0
-------------------

Release 1.0 passes every check, and these weaknesses remain:

- R-16 stays open. The lane's views are optimistic for hold at the lane
  outputs, and only flat timing times those paths whole.
- Core-domain skew is 92.8 ps at SS against the 100 ps limit in the release
  run, within the split of DR-5 but with little room.
- The cause of the DRT-1231 stops (R-8) is a hypothesis that was not
  reproduced on cut-down copies, and the cause of RSZ-2008 (R-12) inside the
  resizer is not known. Both fixes keep the tools away from the cases they
  stopped on.
- The SRAM has a typical timing view only, so every path through an SRAM pin
  is timed on that view with a 10% derate.

Open at release 1.1
-------------------

Release 1.1 (commit f9adb55, release run ``make_signoff_5``) passes every
check and both view comparisons, and closes R-16. These remain:

- R-22's 10 ps clock floor is an assumption that only the comparison on each
  build checks, and R-23's missing ``max_capacitance`` stands; on the release
  build no lane output driver exceeds its limit.
- The comparison in ``make signoff`` covers SS and FF. The lane's typical
  pair passed one comparison at TT on the release build's inputs, outside
  ``make signoff``; the top has no typical view, and sign-off's TT corner
  times hold on the lane's typical max view.
- The top's routed setup before its ECO was -17.5 ps on the new views, where
  release 1.0's top was at +6.3 ps; 36 flavour swaps took it to +13.2 ps in
  sign-off.
- Core-domain skew is 86.8 ps at SS against the 100 ps limit.
- The causes of the DRT-1231 and RSZ-2008 stops and the SRAM's typical-only
  view stand as at release 1.0.
