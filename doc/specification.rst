Kettledrum-ARF block specification
==================================

Kettledrum-ARF is the amplification-reflection fingerprint filter of the
1.6 Tb/s scrubbing ASIC. It looks at the first 64 payload bytes of every UDP
packet on four 400GbE ports and returns a 32-bit verdict for each packet. We
build it in ASAP7 at a core clock of 1.2 GHz (833.3 ps) as a top level
(``arf_top``) that holds four copies of one hardened lane (``arf_lane``) and
the spine logic (``arf_spine``), which is placed flat in the top. Each lane
serves one port and accepts one packet every two cycles.

What is seen at the ports and registers, with exact timing, is given in the
interface specification. This note covers how the block is built, placed and
clocked, and derives its sizes and margins. Figures marked *first estimate*
will be replaced by the measured figures of the run records in ``runs/``.

Lane
----

A lane receives each packet as two beats of a 256-bit AXI4-Stream that never
stalls, with the parser's fields in ``tuser`` on beat 0. It has five units.

=================  =====================  ========================================
unit               module                 job
=================  =====================  ========================================
payload window     ``arf_window``         holds beat 0, beat 1 and ``tuser``,
                                          checks framing
signature array    ``arf_signature``      N comparators on 8-byte fields
source hit table   ``arf_source_table``   2,048 sources, two ways, four SRAMs
destination table  ``arf_dest_table``     512 destinations, two SRAMs
verdict stage      ``arf_verdict``        combines the results into the verdict
=================  =====================  ========================================

The lane's registers and counters sit in ``arf_lane_regs``, and the slot
phase, post-reset clear and scrubber that both tables share sit in
``arf_table_sequencer`` and ``arf_table_scrubber``. SRAMs, clock gates
and synchronisers are used only through the wrappers ``arf_sram_256x64``,
``arf_clock_gate`` and ``arf_sync``.

The number of comparators (``NUM_COMPARATORS`` in ``arf_pkg``) sets the size
of the lane. We start from 8, and accept 6 to 12 after the first synthesis. Each
comparator keeps its 153 configuration bits (pattern, mask, port, offset
index, class and enable) beside it on the outer side of the lane. Only the
configuration request, the read data and the one-bit ``port_hit`` cross to the
spine side. A comparator is meant to be rewritten while it is disabled, and a
rewrite while enabled gives in-flight packets either setting.

Slot schedule and the read-modify-write loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both tables are read-modify-write memories on single-port SRAMs. Each lane
runs a fixed slot phase from the end of the core reset. Even cycles are read
slots and odd cycles are write slots. A packet arrives at most once in two
cycles and gets one read and one write in each table. A packet reads at
edge R, and then:

* the read data is registered at R+1,
* stage A (bypass, tag compare, epoch difference, decay shift) is registered
  at R+2,
* stage B (way choice, saturating add, merge) is registered and written to the
  SRAM at R+3.

The next packet can read at R+2, before that write. When both use the same
bank and row, stage A takes the previous packet's stage B register instead of
the SRAM data. The loop from stage B's register through the bypass, stage A
and stage B back to the register is two cycles long and is the lane's critical
loop. Tag compare and decay shift must fit in one cycle and the way choice,
saturating add and merge in the other. A packet that reads four or more
cycles after another finds that packet's write in the SRAM and needs no
bypass.

The destination table runs the same schedule with separate stages A and B
(decay of both counts, halving at the 29-bit limit, add). Its flag needs two
multiplications (reflector by 256 is a shift, fraction by total is 8 by 29
bits) and a compare. We compute it in two stages after the write, outside the
loop, and register it at R+5.

The kit's ``fakeram_256x64`` model ORs each write into the old word, which
would leave cleared rows unknown and decayed counts stuck. We simulate the
macro with our own model, in which a write replaces the row, a read returns
the row one cycle later and ``rd_out`` is undefined after a cycle without a
read. The design never reads a row before the post-reset clear and samples
``rd_out`` only at R+1.

Latency
~~~~~~~

The verdict is registered 9 cycles after the edge that samples the packet's
last beat, against a limit of 11. An odd-phase packet spends its first cycle
waiting for a read slot. An even-phase packet reads at once and spends the
same cycle in a delay register at the output. Both phases leave at L+9.

=====  ================  ==================================================
edge   odd phase         work
=====  ================  ==================================================
L+1    align             map group registered, signature field selected
L+2    R                 SRAM read, map bit selected
L+3    R+1               read data registered, epoch sampled
L+4    R+2               stage A
L+5    R+3               stage B, write-back, source count known
L+6    R+4               flag, first stage
L+7    R+5               flag and alarm registered
L+8    R+6               action
L+9    R+7               verdict registered
=====  ================  ==================================================

The two spare cycles are kept for timing. One can go to a third signature
stage if placement shows the need. The map lookup's second stage needs
neither, since ``map_hit`` already waits in the delay line until L+8.

The action is decided at L+8 from registers of the delay line only. In
release 1.2 a packet whose destination is in the map and flagged is dropped
when its source port is a reflector port (``port_hit``), even while its source
count is still under the threshold. Release 1.1 marked that packet. The
change sits in the two action bits of the verdict register and was made as
functional ECO 1 on release 1.1's routed lane (the interface specification
gives both action tables).

Scrubber and post-reset clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With 6-bit stamps, a row left alone for 64 epochs would decay by the wrong
amount. A scrubber prevents that. In each slot pair it takes a bank of each
table that the current packet does not use, plus whole idle slot pairs, and
rewrites one row decayed to the current epoch, on the same edges and through
the same bypass as a packet. Because right shifts compose, a scrubbed row
gives the same later results as an untouched one.

The worst case is traffic that sends all packets to one bank, which leaves
that bank only the idle slot pairs. The other banks of that table are taken
in turn in the busy slot pairs. A minimum 400GbE frame occupies 84 bytes
on the wire, which gives a line rate of 595.2 Mpps against the lane's
600 Mpps. One
slot pair in 126 is therefore idle (1 - 595.2 / 600 = 1/126), and 256 rows
take 256 x 126 x 1.667 ns = 53.8 us. The shortest epoch is 65,536 cycles
(54.6 us). A row is therefore revisited within about one epoch, and a stamp
never lags the epoch count by more than two. A sticky status bit reports a bank
whose sweep took more than 16 epochs.

The same machine clears all six SRAMs in the 256 cycles after a core reset,
one row per cycle. Packets in that window are not inspected and leave the
tables alone.

Spine
-----

The spine holds the register access path, the epoch timer, the mitigation map
and the lanes' configuration buses. It is placed flat in the top, in the
column between the lanes.

====================  ==========================  ==================================
unit                  module                      job
====================  ==========================  ==================================
AHB-Lite slave        ``arf_ahb_slave``           32-bit word accesses on ``hclk``,
                                                  ERROR for anything else
register bridge       ``arf_bridge_fabric``,      four-phase request and
                      ``arf_bridge_core``         acknowledge into the core domain
epoch timer           ``arf_epoch_timer``         6-bit epoch count to the lanes
mitigation map        ``arf_map``                 512 entries of valid bit and hold
spine registers       ``arf_spine_regs``          spine registers, lane
                                                  configuration buses
reset control         ``arf_reset_ctrl``          core reset synchroniser and
                                                  pipeline
====================  ==========================  ==================================

* The slave has one transfer outstanding and inserts wait states while the
  bridge works. All registers are in the core domain.
* The bridge's request and acknowledge each cross through a two-flop
  synchroniser. Address, data, direction and returned read data sit in
  payload registers that have no reset and load only while the request and
  the synchronised acknowledge are both low. A reset therefore cannot turn a
  transfer in flight into a stray or mixed write.
* The map holds 2,048 flip-flops. We gate its clock in groups, each enabled
  when one of its entries can change (an alarm, a software access or an epoch
  boundary).
* The lane alarms are registered in the spine one cycle after the lane and
  applied to the map in the next, all four together. The map's valid bits
  drive ``map_active[511:0]`` into all four lanes.
* Each lane has a separate configuration bus with a fixed read latency of three
  cycles.

Clocks, modes, resets and test
------------------------------

=============  ======================  ======  ========  ===================
clock          port                    mode    period    setup uncertainty
=============  ======================  ======  ========  ===================
``core_clk``   ``core_clk``            func    833.3 ps  25 ps
``hclk``       ``hclk``                func    2.0 ns    60 ps
``scan_clk``   ``core_clk``, ``hclk``  shift   10.0 ns   300 ps
=============  ======================  ======  ========  ===================

Setup uncertainty is 3% of each period, and hold uncertainty is 10 ps. We time
with 5% OCV at SS (0.63 V, 100 C) for setup and hold and at FF for hold. The
SRAM has only a typical timing view. Its arcs carry a 10% derate, and any
figure that rests on them is an estimate. ``core_clk`` and ``hclk`` are
asynchronous. The bridge request, its acknowledge and the reset indications
cross through ``arf_sync``, and the bridge payload is held still while they
do. Each crossing is bounded by a maximum delay rather than cut.

The modes are ``func`` and ``shift``. All flip-flops use synchronous resets,
because no ASAP7 scan flip-flop has an asynchronous one.

* ``core_rst_n`` is asynchronous at the pin. The spine passes it through a
  two-flop synchroniser and one pipeline stage to the lanes' ``rst_n``, and
  each lane registers it once more before its reset tree, so the tree inside
  a lane gets a whole cycle. The spine's own core reset comes from a second
  pipeline stage of the same depth. All core
  registers therefore enter and leave reset on the same edge, and the map
  cannot clear while the lanes are still issuing verdicts.
* ``ahb_hresetn`` is the AHB-Lite HRESETn, released by the bus on an
  ``hclk`` edge. We use it directly as the fabric domain's synchronous reset
  and time it as an AHB input. A synchroniser would hold the slave in reset
  for two edges after the master is released and lose the first transfer.
* Each domain sees the other's reset only through ``arf_sync``, and treats it
  as an abort of the bridge transfer.

The minimum reset length of 8 ``hclk`` cycles (16 ns) is set by the bridge
abort, which is the slowest thing a reset must clear:

* Core reset. The fabric side sees the core domain's reset within 3 ``hclk``
  edges (6 ns), drops its request at the next edge (2 ns), and the core side
  sees the request low within 3 core edges (2.5 ns). That is 10.5 ns in all,
  and the core domain is idle well before it leaves reset.
* Fabric reset. The core side sees it within 3 core edges (2.5 ns), drops its
  acknowledge at the next edge (0.8 ns), and the fabric's synchroniser reads
  it low within 3 ``hclk`` edges (6 ns). That is 9.3 ns in all, and
  the first transfer after the reset starts from an idle bridge.

The lanes need one edge of reset, and the pipeline adds 4 core edges
(3.3 ns), both well inside 16 ns.

Full scan uses SDFH flip-flops, which have only a QN output, so chains invert.
Each lane has four chains, and the spine has two core chains and one ``hclk``
chain, giving 19 chains at the top. ``scan_en`` drives the test enable of all
clock gates, ``test_mode`` bypasses the core reset synchroniser, and each SRAM
has ``ce_in`` held low during shift.

Floorplan
---------

The die is about 250 um by 250 um (first estimate). The spine is a column
about 25 um wide down the middle, with two lanes on each side and a plain
channel of 10 um between the north and south lanes. The west lanes are placed
R0 and the east lanes MY, so one netlist and one GDS serve all four.

==========  ===========  ===========
instance    position     orientation
==========  ===========  ===========
u_lane0     north-west   R0
u_lane1     south-west   R0
u_lane2     north-east   MY
u_lane3     south-east   MY
==========  ===========  ===========

A strip of about 8 um along the west and east die edges holds the port
buffers, with tap cells at the row ends. A strip of about 14 um along the
south edge holds the AHB, clock, reset and scan pins at the foot of the spine.
Each lane's stream and verdict pins face the die edge beside it. Its
spine-side pins (``map_``, ``cfg_``, ``alarm_``, ``epoch_``, ``scan_``,
``core_clk`` and ``rst_n``) face the spine, with ``core_clk`` at the middle of
that edge.

The die follows from the lanes, the spine and the strips:

* width 8 + 100 + 25 + 100 + 8 = 241 um, leaving 9 um,
* height 14 + 110 + 10 + 110 = 244 um, leaving 6 um at the north edge.

That slack lets each lane grow by about 4 um in width and 3 um in height, or
about 14% more cell area at the same utilisation. The outline is fixed at RTL
freeze from the trial synthesis at the chosen N, with its slack stated, and
never grows after that.

The trial synthesis at N = 6 gave a scan-inserted lane of 3,716 um2, more
than the estimate, so the outlines were derived again from it (run records
``arf_lane_floorplan_1`` and ``arf_top_floorplan_1``):

* lane 108.432 um x 111.24 um, 54.1% starting utilisation,
* die 2 x (8.208 + 108.432) + 25.056 = 258.336 um wide and
  15.12 + 111.24 + 11.88 + 111.24 + 7.56 = 257.04 um tall,
* lanes at x = 8.208 um and 141.696 um, y = 15.12 um and 138.24 um,
* a channel of 11.88 um between the north and south lanes (limit 12 um).

The lane origins step by 0.432 um across and 2.16 um up, where the placement
sites meet the M5 and M4 tracks, so that a lane and its pins stay on the top's
grid in either orientation. Every strip is therefore rounded up to those
steps. The channel follows from the north lanes' origin, which is the first
2.16 um step at or above 15.12 + 111.24 + 10 = 136.36 um. That is 138.24 um,
which leaves a channel of 11.88 um. One step lower would leave 9.72 um, less
than the 10 um planned for the channel's rows, and one step higher would pass
the limit of 12 um. The floorplan stops if a lane ever leaves a channel wider
than 12 um.

==============================  ==========  ==========
floorplan size                  planned     frozen
==============================  ==========  ==========
west and east strips            8 um        8.208 um
spine                           25 um       25.056 um
south strip                     14 um       15.12 um
channel between lanes           10 um       11.88 um
north strip                     6 um        7.56 um
==============================  ==========  ==========

The lane keeps 131 um2 of cell growth (3.5%) before it passes 56% starting
utilisation.

Lane interior
~~~~~~~~~~~~~

A lane is about 100 um wide and 110 um tall (first estimate). The SRAMs
(16.72 um by 42 um, all pins on one long edge on M4, M1 to M4 blocked) lie in
two rows flush with the lane's north and south edges, three in each row. In
each row two source banks face each other across a pin channel, and the
destination bank faces the spine-side column. The rows leave a logic band of
110 - 2 x 42 = 26 um between them.

The band carries the flow from the outer edge to the spine side. The window
and comparators sit in the outer column, the source read-modify-write in the
band between the two rows' source pin channels, and the destination
read-modify-write, map lookup, configuration decode and the table and counter
registers in the spine-side column. No wire can cross an SRAM from west to
east inside the lane, since only M5 passes over it and M5 runs north to
south. The band and the two columns must therefore stay joined. An SRAM pin
channel narrower than 14 um is kept free of cells, because the stock tap
script gives it no tap rows.

The SRAM rows start 32.0 um from the outer edge, which leaves 16.3 um for the
spine-side column. After the clock tree the outer column holds about
2,300 um2 (window, comparators with their registers, and the stream inputs'
hold buffers) and the spine-side column about 1,400 um2, so both run near 65%.
With the rows at 27.9 um the outer column reached 75%, two comparators spilled
into the band between the source channel mouths, and global routing
overflowed there (run records ``arf_lane_grt_2`` and ``arf_lane_grt_3``).

We define starting utilisation as the standard-cell area of the scan-inserted
netlist over the core area less the SRAMs and their halos. Tap and end cells
are left out, and overlapping halos are counted once. The lane's floorplan
stage measures it on the floorplan database and stops when it is more than one
point from 54%, and the floorplan check holds the placed lane to 54 +- 2%.

====================================  ==============================  =========================
measurement                           figure                          run
====================================  ==============================  =========================
first outline at N = 6                3,716.3 um2 over 6,868.9 um2,   ``arf_lane_floorplan_1``
                                      54.1%
frozen netlist, wider outer column    53.9%                           ``arf_lane_grt_3``
                                                                      (``make check-floorplan``)
====================================  ==============================  =========================

The lane outline first followed from the estimated cell area of 3,300 um2
(first estimate) at 54%:

* logic area 3,300 / 0.54 = 6,111 um2,
* six SRAMs 6 x 16.72 x 42 = 4,213 um2,
* halos of 1 um on the three sides away from the lane edge, about 620 um2,
* total 10,944 um2, which 100 um x 110 um = 11,000 um2 covers.

The band must carry all east-west wires of the lane. The lane routes
horizontally on M2 (seven tracks per 270 nm row) and M4 (48 nm pitch), which
gives 26 / 0.27 x 7 = 674 plus 26 / 0.048 = 541, or 1,215 tracks across the
band. We count about half as usable (about 600), because M2 also serves pin
access and the band also carries the lane's datapath. With the comparator
registers at the spine side, their configuration alone would need
8 x 153 = 1,224 wires. With the registers beside the comparators, the request
(44 wires), the read data (33) and ``port_hit`` cross instead, about 80.

The pin edges have room to spare. The outer edge carries 387 pins (354 in,
33 out) and the spine-side edge 616 pins, 512 of them ``map_active``. At one
pin every second M4 track (96 nm) the spine-side pins take 59 um of the
110 um edge.

Routing layers
~~~~~~~~~~~~~~

=====  ==========  =====  ==================================  ================================
layer  direction   pitch  lane                                top
=====  ==========  =====  ==================================  ================================
M1     vertical    36 nm  cells, rails                        spine cells, rails
M2     horizontal  36 nm  signals, rails                      signals
M3     vertical    36 nm  signals                             signals
M4     horizontal  48 nm  signals, SRAM pins, edge pins       signals
M5     vertical    48 nm  signals, power straps and pins      signals outside the lanes
M6     horizontal  64 nm                                      signals and H-tree, over lanes
M7     vertical    64 nm                                      signals and H-tree, over lanes
M8     horizontal  80 nm                                      power
M9     vertical    80 nm                                      power, feed points
=====  ==========  =====  ==================================  ================================

Lanes route on M1 to M5. The top routes signals on M2 to M7 and owns M6 and M7
over the lanes. M8 and M9 carry the top's power grid, which drops to the
lanes' M5 straps through via stacks.

Clock tree
----------

``core_clk`` enters at the south edge at the foot of the spine and runs up the
spine on M7 to the root. The root sits on the centre line of the channel
between the north and south lanes, at 14 + 110 + 5 = 129 um from the south
edge. It is not at the die centre, which lies 4 um further south, because the
south strip is wider than the north margin. A root at the die centre would
give north and south branches of 64 um and 56 um. On the frozen outline the
same rule puts the root at 15.12 + 111.24 + 11.88 / 2 = 132.30 um, 3.78 um
north of the die centre, with branches of about 61.5 um to the lane clock
pins (run ``arf_top_route_3``).

From the root a buffered H-tree on M6 and M7 splits north and south (60 um on
M7 to the lanes' centre lines), then east and west on M6 to one leaf buffer
per lane. Each leaf drives the lane's ``core_clk`` pin at the middle of its
spine-side edge. The tree is symmetric about both centre lines and all four
loads are equal, so the four tap arrivals stay within 15 ps. A script places
the buffers by coordinates taken from the placed lanes. Inside a
lane ordinary CTS runs from its pin. The spine's registers hang off the root
through ordinary CTS, balanced to the lanes' mean register arrival. ``hclk``
has a separate ordinary tree.

The insertion delay from the pin to any flip-flop or SRAM clock pin is capped
at 590 ps at SS. We budget 250 ps from the pin to a tap (about 205 um of
wire) and 300 ps from a tap to any register or SRAM, which leaves 40 ps. The
spine's registers are balanced to the mean tap arrival plus the lanes' mean
register arrival, which the routed lane gives.

============================  ======  ==================================  ==================================
share at SS                   budget  measured                            run
============================  ======  ==================================  ==================================
pin to tap                    250 ps  215.3 to 215.7 ps, placement        ``arf_top_route_3``, clock tree
                                      parasitics                          stage
tap to the latest register    300 ps  295.0 ps, routed lane alone         ``arf_lane_signoff_2``,
                                                                          ``make check-lane-routed``
margin                        40 ps
pin to the latest register    590 ps  470.6 ps, routed, both levels       ``arf_top_signoff_1``,
                                                                          ``make check-top-routed``
============================  ======  ==================================  ==================================

The pin-to-tap figure comes from the clock tree stage. The routed arrival at
the taps alone is not in a run record yet.

The SRAM clock pins are clocked about 30 ps ahead of the registers that drive
their inputs. The SRAM's input hold is 50 ps, or 55 ps with the 10% derate,
and one or two delay cells on each SRAM input cover the rest. A larger advance
would eat into the skew limit of 100 ps, which counts SRAM clock pins. We
split that limit as follows and measure it with the SRAM pins included.

=====================================  ======
share                                  budget
=====================================  ======
SRAM clock advance                     30 ps
between the four taps                  15 ps
inside a lane                          35 ps
balancing the spine to the lanes       20 ps
total                                  100 ps
=====================================  ======

On the routed design the lane's spread with its SRAM pins, which covers the
advance and the lane's own share (65 ps), is 63.7 ps at SS and 49.2 ps at FF.
The taps lie 1.7 ps apart, and the whole core domain spreads over 66.8 ps at
SS and 63.1 ps at FF (runs ``arf_lane_signoff_2`` and ``arf_top_signoff_1``,
with the project's clock tree script). The SRAM figures rest on its typical
view and are estimates.

Power grid and IR drop
----------------------

Static IR drop is held to 3% per rail. Because the drops of the two levels
add along the path from a feed point to a cell, we share the limit out:

* 2% at the top, from feed points on the M9 straps every 40 um, which stand
  for the chip's grid above this block, down the M8 and M9 grid and the via
  stacks to the lanes' M5 straps,
* 1% inside a lane, from its M5 power pins down to the cells and SRAMs.

Each SRAM is counted at 2.5 mW, which is 15 mW a lane and 60 mW for the 24
SRAMs. The logic power comes from the activity of the sustained workload run.

=====================================  =====  ========  ========  ======================
path                                   share  VDD       VSS       run
=====================================  =====  ========  ========  ======================
feed points to lane pins and spine     2%     1.12%     0.85%     ``arf_top_signoff_1b``
lane pins to cells and SRAMs           1%     0.91%     0.49%     ``arf_lane_signoff_2``
sum                                    3%     2.03%     1.34%
=====================================  =====  ========  ========  ======================

The top's run counts each lane at the 43.54 mW of the lane's own sign-off run.
M8 repeats every 2.16 um, the lanes' vertical step, because the lane straps
are thin. With M8 every 8 um the same analysis gave the top 2.30% at 60 mW a
lane (run ``arf_top_power_1``).

Sizes and budgets
-----------------

The size was set at the first synthesis and moved a little with the RTL and
the synthesis settings up to the freeze. We plan from the frozen RTL, which
gives 29,519 cells a lane at six comparators and 16,033 for the top's own
cells (the spine and the port buffers), against 26,000 and 14,000 in the
original estimate. The lane is therefore 14% over its estimate and the top's
own logic 15% over. Release 1.2's patches take the lane to 29,182 cells. The record of the first synthesis traces the excess to
the flip-flops, the window and verdict delay line, and the mapping without an
ABC pass. We do not pad or cut function to reach the estimate.

=======================  ===================  ==================  ==================  ==================
item                     original estimate    first synthesis     frozen RTL          release 1.2
=======================  ===================  ==================  ==================  ==================
lane cells               about 26,000, N = 8  29,246, N = 6       29,519, N = 6       29,182, N = 6
lane flip-flops          about 3,500, N = 8   3,559               3,635               3,665
top's own cells          about 14,000         16,033              16,033              16,033
top's own flip-flops     2,048 in the map     2,501               2,501               2,501
                         alone
whole design             about 118,000        about 133,000       about 134,000       about 133,000
=======================  ===================  ==================  ==================  ==================

The first synthesis column comes from that record. The frozen RTL column is
release 1.1's, from the release run ``make_signoff_5``, and the release 1.2
column comes from ``make_signoff_6``. Cell counts are the synthesised
netlists' and flip-flop counts the scan chain lengths of the routed lane and
top. Release 1.2 is 4 x 29,182 + 16,033 = 132,761 cells and 24 SRAMs.

==========================  ===========================================  ========================
item                        figure                                       basis
==========================  ===========================================  ========================
lane standard-cell area     3,716 um2 after scan                         ``arf_lane_floorplan_1``
lane outline                108.432 um x 111.24 um                       ``arf_lane_floorplan_1``
die                         258.336 um x 257.04 um                       ``arf_top_floorplan_1``
hold buffers                under 10% of cell area                       limit
SLVT cells                  at most 28% of cells                         limit
latency                     9 cycles                                     limit 11
throughput                  one packet per two cycles a lane, 600 Mpps   line 595 Mpps
==========================  ===========================================  ========================

The locked cell limits of 52,000 for a lane and 28,000 for the top's own cells
are ceilings at twice the original estimates, because synthesis settings alone
move the count by about half. N was chosen at the first synthesis to come
nearest 26,000 cells a lane.

Lane port budgets
~~~~~~~~~~~~~~~~~

A lane is timed alone against budgets for the delay outside it, measured from
the mean register clock arrival at the lane's pins. A path across the
boundary has 833.3 - 25 = 808 ps once setup uncertainty is taken, and the
budget gives the part outside the lane.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 44

   * - lane ports
     - outside
     - inside
     - outside is
   * - ``rx_*`` in
     - 400 ps
     - 408 ps
     - 330 ps plus the top's port buffer and wire (70 ps)
   * - ``vd_*`` out
     - 445 ps
     - 363 ps
     - 375 ps plus the same 70 ps
   * - ``map_active`` in
     - 500 ps
     - 308 ps
     - map register and the spread to the four lanes
   * - ``cfg_*``, ``epoch_*`` in, ``cfg_*``, ``alarm_*`` out
     - 400 ps
     - 408 ps
     - spine register or capture, and the wire

The 70 ps for the top's port buffer and wire is a first estimate, and the
stream and verdict budgets rest on it. At the top's first clock tree, on
scratch lane views with placement parasitics (run ``arf_top_cts_1``), the path
from ``rx0_tvalid`` to the lane pin took 80 ps, and the derate on the two
clock paths added about 40 ps that neither level counts. A lane budget of
450 ps left -59.3 ps of setup slack inside the lane (run ``arf_lane_cts_2``),
so the lane keeps 400 ps. On the routed top trial (run ``arf_top_trial_1``)
the stream reached the lane pins 411 ps after the lane's mean register arrival
at SS in the typical case and up to 453 ps in the worst, with the spine's
registers, the top's reference, balanced 40 ps late. The spine balance now
measures the H-tree as routed on M6 and M7, and the 400 ps stands.

Minimum input delays are -15 ps on the stream inputs, -35 ps on the spine
inputs, and 0 ps on the map and the outputs. The stream's figure is measured. Flat
timing of the routed levels put the stream's earliest data at the lanes' first
cells 5.7 to 7.4 ps after the lane's mean register arrival at FF, against the
mean arrival of all the block's registers (run ``arf_lane_eco_2``). The
-15 ps leaves 20 ps for the spine's balance against the lanes, its share of
the skew budget. The spine inputs keep the -35 ps of the first top run,
where the top's derate on both clock paths and its 10 ps of hold uncertainty
left those links 25.2 ps short of hold. The map takes 0 ps, as explained
below. Hold on every link is checked at the top, with flat timing, at FF.

The map lookup takes two stages inside the verdict's delay line. At L+1 each
of 64 group registers takes one of eight adjacent entries, picked by
``dst_index[2:0]``, so a pin passes at most an 8-to-1 selection. At L+2 the
registered ``dst_index[8:3]`` picks one group register into ``map_hit``, a
whole cycle inside the lane. The first form, a 512-to-1 selection straight
from the pins, took about 450 ps at SS and left the map link at the top 25.6
ps short (``runs/make_signoff_1.rst``).

The map's budgets follow from the measured lane. Its plain path from a pin to
a group register (an input buffer, an AND and three AO or OA levels) takes
about 185 ps at SS, and the group registers are clocked about 40 ps before
the lane's mean register arrival. An outside budget of 500 ps therefore
leaves the lane about 60 ps of setup slack for any hold delay, and gives the
top room for the spine's gated map branch, which launches after the lanes'
mean at SS, the register's clock-to-output and the wire to four lanes. The
minimum is 0 ps. With -35 ps the lane's hold repair put up to three delay
cells on a pin (70.9 ps of hold slack left at FF) and the slow view asked for
up to 303 ps of setup at the pins, while at FF the spine's registers are
clocked within 15 ps of the lanes' mean. Hold on the link is closed at the
top. These figures come from the first build of the two-stage lookup
(``runs/map_lookup_1.rst``).
