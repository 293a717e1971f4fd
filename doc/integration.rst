Kettledrum-ARF integration notes
================================

Kettledrum-ARF (``arf_top``) is the amplification-reflection fingerprint
filter of the scrubbing ASIC. It is delivered as one hard block in ASAP7:
four hardened copies of the lane partition (``arf_lane``) around a spine
column that holds the AHB-Lite slave, the epoch timer and the mitigation map.
The chip sees the ports given in the interface specification, a 1.2 GHz core
clock, a 500 MHz fabric clock and a power grid that ends in M9 straps.

Sizes below come from the frozen floorplan, and measured figures of release
1.2 come from ``make_signoff_6``, a ``make signoff`` of the work tree on
commit 2ba6800, unless another run is named. Release 1.1 (commit f9adb55) was
signed off by the release run ``make_signoff_5``, a ``make signoff`` from an
empty build, and release 1.0 (commit affe1c4, ``make_signoff_3``) had the
same lane and floorplan with older timing views (review row R-16).

Release 1.2
-----------

Release 1.2 changes the lane's logic in three places (interface
specification, "Verdict" and "Requests that meet", and the block
specification's scrubber). A reflector-port packet to a mapped, flagged
destination is dropped where release 1.1 marked it, each packet takes one
setting of a comparator's control word written during traffic, and the
scrubber reaches every free bank while the packets hold one. The lane was
built again from synthesis with release 1.1's floorplan, pins, constraints
and flow, and the top again on its views (``runs/eco_2.rst``). For chip
integration:

==========================  ==================================================
view                        change from release 1.1
==========================  ==================================================
lane GDS, netlist           new layout; same outline, ports and supply pins
lane LEF                    new, from the new layout; same outline and pin
                            names
lane Liberty                new, written the same way (max and min views at
                            SS, TT and FF)
top GDS, netlist, SPEF      new; rebuilt from synthesis on the new lane views
top Liberty                 new, written the same way (SS and FF)
SDC                         none; no constraint file changed
scan chains                 same ports; the lane's chains are longer (below)
==========================  ==================================================

Outline and pins
----------------

The outline was frozen at RTL freeze (run ``arf_top_floorplan_1``).

=========================  ====================================================
item                       size
=========================  ====================================================
die                        258.336 um x 257.04 um
core                       die less 0.432 um at the west and east edges and
                           0.54 um at the south and north edges
west and east strips       8.208 um, port buffers and tap cells
spine                      25.056 um wide, from x = 116.640 um to 141.696 um
south strip                15.12 um
channel between lanes      11.88 um
north strip                7.56 um
=========================  ====================================================

The block has 1,682 signal pins, all on the west, east and south edges. The
north edge has none.

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 10 24

   * - edge
     - ports
     - layer
     - pins
     - place
   * - west
     - ``rx0_*``, ``vd0_*``, ``rx1_*``, ``vd1_*``
     - M4
     - 774
     - level with the lane pin that each one feeds
   * - east
     - ``rx2_*``, ``vd2_*``, ``rx3_*``, ``vd3_*``
     - M4
     - 774
     - level with the lane pin that each one feeds
   * - south
     - ``core_clk``
     - M7
     - 1
     - the M7 track nearest the die's centre line
   * - south
     - ``hclk``, ``ahb_hresetn``, ``ahb_hsel``, ``ahb_hready``,
       ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_haddr``,
       ``ahb_hwdata``
     - M5
     - 58
     - west of ``core_clk``, inside the spine's width
   * - south
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``core_rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5
     - 75
     - east of ``core_clk``, inside the spine's width

The south pins sit 0.144 um apart (three M5 tracks) and step past the ends
of the top's M5 power straps, whose pairs repeat every 5.4 um. Each lane's
387 stream and verdict pins take its whole outer edge, so the ``rx`` and
``vd`` pins of one lane spread over the 111.24 um of die edge beside it.

Lanes
-----

The four lanes are one netlist and one GDS. The west lanes are placed R0 and
the east lanes MY, so that every lane has its stream and verdict pins on the
die edge and its spine-side pins facing the spine.

==========  ==========  ==================  ===========
instance    quadrant    origin (um)         orientation
==========  ==========  ==================  ===========
u_lane0     north-west  8.208, 138.24       R0
u_lane1     south-west  8.208, 15.12        R0
u_lane2     north-east  141.696, 138.24     MY
u_lane3     south-east  141.696, 15.12      MY
==========  ==========  ==================  ===========

A lane is 108.432 um x 111.24 um. All its pins are on M4, 0.084 um long,
with 1 um kept free at each end of an edge.

* The outer edge carries the 387 stream and verdict pins (354 in, 33 out).
* The spine-side edge carries 616 pins. ``core_clk`` sits at the middle of
  the edge, the configuration, epoch, alarm, reset and scan pins gather round
  it, and the 512 ``map_active`` pins take the two ends.

Layers, keep-outs and halos
---------------------------

=====  ===================================  =========================================
layer  inside a lane                        top
=====  ===================================  =========================================
M1     cells and rails                      spine cells and rails
M2     signals, rails                       signals
M3     signals                              signals
M4     signals, SRAM pins, lane pins        signals
M5     signals, power straps and pins       signals and power straps outside the lanes
M6     none                                 signals and H-tree, also over the lanes
M7     none                                 signals and H-tree, also over the lanes
M8     none                                 power
M9     none                                 power, feed points from the chip
=====  ===================================  =========================================

The lanes route on M1 to M5 only, and their abstract covers every layer that
they use. Over a lane the top therefore routes on M6 and M7 alone, and those
two layers also carry the top's M5 to M8 via stacks, every 2.16 um over the
lanes. No block signal uses M8 or M9.

* Each lane has a halo of 1.08 um at the top, and a hard placement blockage
  covers the lane and its halo.
* Inside a lane, each SRAM has a halo of 2 um, and M1 to M4 are blocked over
  it. The 10 um pin channel between the two source banks of each SRAM row
  has no rows and no cells.
* The west and east strips carry tap cells at their row ends.

Clock
-----

``core_clk`` enters on M7 at the foot of the spine and reaches each lane
through a buffered H-tree with one tap per lane, the lane's ``core_clk`` pin
at the middle of its spine-side edge. Inside each lane an ordinary clock tree
runs from that pin. The spine's registers hang off a buffer beside the
H-tree's root through an ordinary tree, balanced to the lanes. ``hclk`` has
its own ordinary tree in the spine.

The H-tree buffers are ``BUFx12f_ASAP7_75t_L``, placed and fixed by the
H-tree script below.

* One buffer halfway up the south strip drives the M7 trunk north to the
  root.
* The root sits on the spine's centre line, halfway between the south lanes'
  top edge and the north lanes' bottom edge, at x = 129.168 um,
  y = 132.300 um.
* Two branch buffers on the centre line sit level with the lane clock pins,
  about 61.5 um north and south of the root.
* Four leaf buffers sit 10.476 um east and west of the centre line, just
  outside the lane halos, and drive one lane pin each.

The tree is symmetric about both centre lines and the four loads are equal, so
the taps arrive together. The spine is balanced to the mean tap arrival plus
the lanes' own mean register arrival, which is measured on the routed lane.

The insertion delay from the pin to any flip-flop or SRAM clock pin is capped
at 590 ps at SS. We split it as 250 ps from the pin to a tap and 300 ps from a
tap to any register or SRAM, which leaves 40 ps.

.. list-table::
   :header-rows: 1
   :widths: 32 13 33 22

   * - figure at SS
     - target
     - measured
     - run
   * - pin to each tap
     - 250 ps
     - 169.1 to 170.0 ps, routed
     - ``make check-top-routed``
   * - spine register mean against its target
     - within 10 ps
     - 393.4 ps against 394.4 ps, placement parasitics
     - the top's clock tree stage
   * - tap to the latest register
     - 300 ps
     - 298.6 ps, routed lane alone
     - ``make check-lane-routed``
   * - pin to the latest register
     - 590 ps
     - 465.9 ps, routed, both levels
     - ``make check-top-routed``
   * - spread of the four taps
     - 15 ps
     - 0.9 ps at SS, 0.7 ps at FF
     - ``make check-top-routed``
   * - skew across the core domain
     - 100 ps
     - 94.0 ps at SS, 87.2 ps at FF
     - ``make check-top-routed``
   * - spread in one lane, SRAM pins included
     - 65 ps
     - 86.3 ps at SS, 70.8 ps at FF (missed)
     - ``make check-lane-routed``

Release 1.2's lane misses its 65 ps share. Its tree left one register on a
level-1 net, clocked at 212.3 ps at SS, and seven leaf buffers 45 to 69 um
from the level-1 buffer that drives them, whose 210 or so registers are
clocked up to 298.6 ps. Release 1.1's lane spread 48.8 ps at SS. The core
domain as a whole stays within its 100 ps, because the spine is balanced to
the lanes' mean register arrival (``runs/make_signoff_6.rst``).

The skew figures include the 24 SRAM clock pins, which are clocked about 30 ps
ahead of their registers. The 100 ps is split as 30 ps of SRAM advance, 15 ps
between taps, 35 ps inside a lane and 20 ps for balancing the spine.

The H-tree's nets are held to M6 and M7 by their global-route guides, which
``flow/arf_top/htree_guides.tcl`` rewrites after global routing: a via stack
at each pin, M7 along columns and M6 along rows. On the routed top of the
run ``make_signoff_6`` they ran 40.5 um on M6 and 254.1 um on M7, and 15.0 um
on M2 to M5 in the drops to the buffer and lane pins, none longer than 3 um
(``make check-top-routed``).

Lane port budgets
-----------------

Each lane is timed alone against budgets for the delay outside it. Both
minimum and maximum delays count from the mean register clock arrival inside
the lane, and the spine, which launches and captures the links, is balanced
to that same arrival. A path across the boundary has 833.3 - 25 = 808 ps at
SS once setup uncertainty is taken.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - lane ports
     - max outside
     - min outside
     - inside
     - outside stands for
   * - ``rx_tvalid``, ``rx_tlast``, ``rx_tdata``, ``rx_tuser`` in
     - 400 ps
     - -15 ps
     - 408 ps
     - the top's 330 ps and its port buffer and wire
   * - ``vd_valid``, ``vd_data`` out
     - 445 ps
     - 0 ps
     - 363 ps
     - the top's 375 ps and its port buffer and wire
   * - ``map_active`` in
     - 500 ps
     - 0 ps
     - 308 ps
     - map register and the wire to four lanes
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
       ``epoch_count``, ``rst_n`` in
     - 400 ps
     - -35 ps
     - 408 ps
     - spine register and wire
   * - ``cfg_rvalid``, ``cfg_rdata``, ``alarm_valid``, ``alarm_dst`` out
     - 400 ps
     - 0 ps
     - 408 ps
     - wire and spine capture
   * - ``scan_en``, ``scan_in`` in, ``scan_out`` out (func)
     - 400 ps
     - 0 ps
     - 408 ps
     - test control, carries nothing in func
   * - every port (shift, 10 ns)
     - 3.0 ns
     - 0 ps
     -
     - the top's 2.0 ns and its wiring

The stream and verdict budgets follow from the top's own. The top's
``rx<k>_*`` inputs have 330 ps outside the block and its ``vd<k>_*`` outputs
375 ps, both from the top's mean register arrival. Between the block's pin and
the lane pin lie a port buffer and the wire across the edge strip, for which we
planned 70 ps, which gives 330 + 70 = 400 ps and 375 + 70 = 445 ps. The
``map_active`` budget of 500 ps leaves the lane 308 ps for the first stage of
its map lookup, an 8-to-1 selection per bit that takes about 185 ps at SS from
the pin to the group register (``runs/map_lookup_1.rst``). The rest is room
for hold delay inside the lane. In release 1.0's release run the map link had
+22.7 ps of setup at SS in the top's sign-off, which times the lanes by their
views, and +89.6 ps in flat timing, which then read the nets across the lane
edge without their coupling capacitance (review row R-19). In release 1.1's
release run it had +84.2 ps in flat timing, read with that capacitance.

These derivations rest on the planned figures. The only measurement of the
top's stream path so far is from its first clock tree on scratch lane views
(run ``arf_top_cts_1``, placement parasitics). There the path from
``rx0_tvalid`` to the lane pin took 80 ps, and the derate on the two clock
paths added about 40 ps that neither level counts. A lane budget of 450 ps
was then tried and left -59.3 ps of setup slack inside the lane (run
``arf_lane_cts_2``), so the lane keeps 400 ps. On those views the top's
repair closed the rest (+0.4 ps). On the routed top trial (run
``arf_top_trial_1``) the stream reached the lane pins 411 ps after the lane's
mean register arrival at SS in the typical case and up to 453 ps in the
worst, with the spine's registers, the top's reference, balanced 40 ps late.
The spine balance now measures the H-tree as routed on M6 and M7, and the
400 ps stands.

The minimum delay of the spine inputs, -35 ps, comes from the same first top
run. With 0 ps, the top's derate on both clock paths and its 10 ps
of hold uncertainty left the links 25.2 ps short of hold before repair. The
stream's minimum is measured: flat timing of the routed levels put its
earliest data at the lanes' first cells 5.7 to 7.4 ps after the lane's mean
register arrival at FF (run ``arf_lane_eco_2``), and the lane takes -15 ps,
which leaves 20 ps for the spine's balance against the lanes. The map takes
0 ps, since its two-stage lookup gives no delay of its own to spend on hold
and the lane's hold repair against -35 ps put up to three delay cells on a
map pin (``runs/map_lookup_1.rst``). Hold on the
spine-to-lane and lane-to-spine links is closed at the top, with flat timing,
at FF.

The lane's timing views carry these budgets to the top as checks at the lane
pins. ``write_timing_model`` times the lane without the SDC's derates, so
each setup and hold check then takes the difference between the derated and
the nominal margin of its pin, measured in the same session. Setup is written
at the slew that the top may present on each interface and hold at an ideal
edge, where the lane's input stages are fastest. Each input carries its slew
as its ``max_transition``, so that the top's repairs and sign-off hold the
pin to it, and flat timing checks the same bounds.

.. list-table::
   :header-rows: 1

   * - lane inputs
     - slew bound
   * - ``core_clk``
     - 25 ps (the views hold from 10 ps up)
   * - ``map_active``, ``epoch_count``, ``scan_in``, ``scan_en``
     - 250 ps
   * - ``rst_n``
     - 200 ps
   * - ``rx_tvalid`` (eight loads, 10.2 fF)
     - 120 ps
   * - other ``rx_*``
     - 50 ps
   * - ``cfg_*``
     - 100 ps

Without the derates the view at ``map_active[226]`` read 114.7 ps of setup
where flat timing needs 166.8 ps (run ``arf_lane_views_1``).

``write_timing_model`` holds one clock-to-output table per output, built
from the latest nominal arrival, and one table cannot serve both checks at
an output. Each corner therefore has two views (``flow/scripts/view_tables.tcl``):

* the max view, for late analysis, whose clock-to-output tables follow the
  latest derated arrival with the lane's clock pin at 25 ps;
* the min view, for early analysis, whose tables follow the earliest derated
  arrival with the clock pin at 10 ps.

Each table is divided by the top's global cell derate, which the top applies
to the arc again, so that the SRAM's wider derate inside the lane is kept.
Both views carry the same derated checks. The views are written without the
SDC's output loads, since ``write_timing_model`` keeps that load in its
arrival and its table then adds the reader's load on top: 6.7 to 6.9 ps at
``alarm_valid`` at FF (``runs/view_compare_2.rst``). ``VDD`` and ``VSS`` are
power and ground pins under a voltage map at the corner's voltage.

The top's flow reads the max view at its slow corner and the min view at its
fast corner, and its timing ECO reads the other view of each corner too
(``read_liberty -min`` at slow, ``-max`` at fast). Sign-off reads one view a
corner, so ``signoff/arf_top.toml`` adds two corners under the kit's names
for the other RC, ``SS_rcmin`` and ``FF_rcmax`` (the kit has one set of RC
rules, so these are the SS and FF corners again). Each check then meets a
pessimistic view at each library corner:

=============  ===============  ==============================
corner         lane view        check that the view is for
=============  ===============  ==============================
``SS``         slow, max        setup at SS
``SS_rcmin``   slow, min        hold at SS
``FF``         fast, min        hold at FF
``FF_rcmax``   fast, max        setup at FF
``TT``         typical, max     power
=============  ===============  ==============================

Sign-off's ``SS`` corner also times hold on the max view and its ``FF`` corner
setup on the min view. Those two checks are optimistic at the lane outputs,
and the same checks on the other view of the corner are the ones that count.
``make view-compare`` compares each corner's pair with flat timing at every
lane pin and at every port of the top, and fails on any pin whose view slack
exceeds the flat one by more than 2 ps. In ``make_signoff_6`` both
comparisons passed in func and shift at SS and FF, as in release 1.1's
release run ``make_signoff_5``. The views were at most 1.8 ps optimistic for
hold (the top's outputs at FF) and pessimistic for setup at every pin
(``runs/make_signoff_6.rst``, ``runs/view_compare_2.rst``). Release 1.1's
lane typical pair passed the same comparison at TT once, outside ``make
signoff``; release 1.2's was not compared. The views carry no
``max_capacitance`` on their outputs (review row R-23). On release 1.1's
build no lane output driver exceeded its limit with the top's load, and
release 1.2's was not checked that way.

Power
-----

The lane's power pins are its M5 straps. The top drops its M8 and M9 grid onto
them through via stacks and takes its own supply from feed points on its M9
straps.

=====  =================================  ===================================  ========================
level  layer                              straps                               role
=====  =================================  ===================================  ========================
lane   M1, M2                             0.018 um rails on every 0.54 um row  cell rails
lane   M5                                 0.12 um, VDD and VSS 0.072 um        power pins, full lane
                                          apart, pairs every 5.4 um            height, over the SRAMs
top    M1, M2, M5                         as in the lane                       spine and strips
top    M8                                 0.54 um, pairs every 2.16 um, VSS    down to every lane strap
                                          0.804 um above each lane's south
                                          edge
top    M9                                 2.0 um, pairs every 8.0 um           feed points
=====  =================================  ===================================  ========================

The M8 pitch of 2.16 um is the lanes' vertical placement step. The lane
straps are thin (3.9 ohm/um), so the distance along them to the next via stack
counts. With M8 every 8 um the worst lane entry lay 2.8 um from a stack of its
net and the top read 2.30% at 60 mW a lane. With every 2.16 um each lane strap
has a stack of each net within 0.55 um of its ends and middle, and the same
case read 1.55% (run ``arf_top_power_1``, an estimate from our own analysis
before sign-off's).

The chip's grid above this block is represented by feed points on every M9
strap of both nets, in seven rows 40 um apart from y = 8.52 um to 248.52 um.
The rows are centred on the die, so no edge lies more than 20 um from a row.
The 40 um pitch is our assumption for how often the chip's grid reaches each
M9 strap. The drop figures below count from these points, so a chip grid that
reaches the straps less often must be checked against the top's share again.

Static IR drop is held to 3% per rail. The drops of the two levels add along
the path from a feed point to a cell, so the limit is shared out.

=====================================  =====  ==================  ==================
path                                   share  VDD                 VSS
=====================================  =====  ==================  ==================
feed points to lane pins and spine     2%     1.09% (7.62 mV)     0.82% (5.77 mV)
lane pins to cells and SRAMs           1%     0.62% (4.32 mV)     0.54% (3.75 mV)
sum                                    3%     1.71%               1.36%
=====================================  =====  ==================  ==================

The top's analysis counts each lane at the 42.16 mW of the lane's own
sign-off run, 172.0 mW in all. Both levels count each SRAM at 2.5 mW.

Resets
------

The block has one reset for each clock domain. Their behaviour at the ports
is given in the interface specification, section Resets, and the minimum
length is derived in the block specification, section Clocks, modes, resets
and test.

===============  ======================================  ==========================
reset            behaviour                               minimum length
===============  ======================================  ==========================
``core_rst_n``   asynchronous at the pin, released       8 ``hclk`` cycles (16 ns),
                 through a two-flop synchroniser and     both clocks running
                 two pipeline stages, so the lanes and
                 the spine leave reset 4 core edges
                 after the pin is sampled high (2 with
                 ``test_mode`` high)
``ahb_hresetn``  AHB-Lite HRESETn, the synchronous       8 ``hclk`` cycles (16 ns),
                 reset of the ``hclk`` domain, timed as  both clocks running
                 an AHB input
===============  ======================================  ==========================

The same length holds when both are asserted together, in either order, and
they can be released in either order. The pin of ``core_rst_n`` is bounded to
one core period (833.3 ps) with no hold check, because the synchroniser
follows it. ``ahb_hresetn`` reaches the core domain only through a
synchroniser and is bounded to one fabric period there.

Scan
----

In shift mode ``scan_clk`` (10 ns) is applied on both ``core_clk`` and
``hclk``, ``test_mode`` is high and ``scan_en`` is high. Every port of the top
has 2.0 ns of input or output delay in that mode. Each SRAM holds ``ce_in`` low
while ``scan_en`` is high. The chains use SDFH flip-flops, which have only a QN
output, so each flip-flop inverts, and a chain of odd length delivers the
complement of what was shifted in.

======================================  ===================  ======  ==========  ========
chains                                  ports                clock   length      inverted
======================================  ===================  ======  ==========  ========
lane ``k``, first chain                 ``scan_in[4k]``      core    917         yes
lane ``k``, second to fourth chains     ``scan_in[4k+1]`` to core    916 each    no
                                        ``scan_in[4k+3]``
spine, first core chain                 ``scan_in[16]``      core    1,198       no
spine, second core chain                ``scan_in[17]``      core    1,197       yes
spine, fabric chain                     ``scan_in[18]``      hclk    106         no
======================================  ===================  ======  ==========  ========

Each ``scan_out[n]`` ends the chain of ``scan_in[n]``, and ``k`` runs from 0
to 3. The lane lengths are the chain record of the lane floorplan check in
``make_signoff_6``, where ``make scan-top`` shifted all 19 chains of the
routed block. They add up to every flip-flop of the block (3,665 a lane and
2,501 in the spine).

Each spine core chain visits the flip-flops of one clock branch before it
moves to the next, and each of the 28 links between branches carries an
``HB4xp67_ASAP7_75t_R`` delay cell. The ``hclk`` tree is balanced to the core
tree's insertion, since one scan clock drives both pins in shift mode.

Estimates
---------

The SRAM (``fakeram_256x64``) has only a typical timing view. It is used at SS
and FF with a 10% derate on its delays and checks, so the following figures
are estimates:

* every setup and hold slack on a path that starts or ends at an SRAM pin, at
  both levels and in flat timing,
* the SRAM input hold of 50 ps (55 ps with the derate) that the delay cells on
  the SRAM inputs cover,
* the clock figures above that count SRAM clock pins, whose pin load comes
  from the same view.

The IR drop figures count each SRAM at the fixed 2.5 mW, not at the power of
the view. The 70 ps for the top's port buffer and wire is a planned figure,
as stated above.

What the chip must keep
-----------------------

The block's sign-off holds only under the conditions that it was timed,
routed and analysed in. The chip must keep the following, or check the block
again under its own.

* The outline, the pin positions and their layers are fixed. The chip routes
  no signal or power over the block on M1 to M8, since the top uses M6 and M7
  over the lanes and M8 for its own grid.
* The chip's grid reaches every M9 strap of both nets at least every 40 um,
  in rows no more than 20 um from the block's north and south edges. The
  top's 2% share of the drop is counted from such feed points.
* Every input is driven no more weakly than a ``BUFx2_ASAP7_75t_R`` at the
  pin, and every output sees no more than 5 fF.
* The chip's path into ``rx<k>_*`` takes at most 330 ps from its launching
  core edge, and its path from ``vd<k>_*`` to its capturing register at most
  375 ps. Each AHB-Lite port has 1.0 ns outside the block. These budgets
  count from the mean arrival of the block's core or fabric clock at its
  registers, so the chip balances its own registers to that arrival, not to
  the ``core_clk`` pin.
* The chip's paths into and out of the block take no less than 0 ps. Hold at
  every port was signed off at FF with that figure.
* ``core_clk`` is 1.2 GHz and ``hclk`` 500 MHz, asynchronous to each other.
  In shift mode one 100 MHz scan clock drives both pins, in phase.
* ``test_mode`` and ``scan_en`` are held low in functional operation. Timing
  was signed off with both at 0 in func mode and both at 1 in shift mode.
* The timing views are used as delivered: at each corner the max view for
  late analysis and the min view for early analysis (``read_liberty -max``
  and ``-min``). A tool that reads one view a corner reads the max view for
  setup and the min view for hold, in two runs or two corners. The views
  carry each level's port budgets as derated checks and its slew bounds as
  ``max_transition``, so a pin driven past its bound is outside what the
  level was signed off for. They hold for a clock edge between 10 and 25 ps
  at each clock pin (``core_clk`` and ``hclk`` of the top, ``core_clk`` of
  the lane).

The block contains no pad, no level shifter and no power switch. Its supplies
are VDD and VSS at 0.7 V nominal.

Hand-off views
--------------

``make handoff`` writes the views of each level into
``build/handoff/arf_lane`` and ``build/handoff/arf_top``. It takes the routed
databases and the sign-off runs of both levels as they stand and starts no
flow, so it stops if one of its inputs is missing. The netlists, SDC and top
views are written from sign-off's copy of each routed database, from which the
SPEF was extracted.

=====================  ===================================  ===================================
view                   ``arf_lane``                         ``arf_top``
=====================  ===================================  ===================================
GDS                    routed lane                          routed top, lanes merged
LEF                    abstract                             abstract
Liberty                SS, TT and FF, max and min           SS and FF, max and min
netlist, simulation    without physical-only cells          without physical-only cells
netlist, LVS           with supplies and every cell         with supplies and every cell
SPEF                   SS, TT and FF                        SS, TT and FF
SDC                    ``func`` and ``shift``               ``func`` and ``shift``
=====================  ===================================  ===================================

A manifest beside the views gives the size and checksum of every file, the
verdict of each level's sign-off run, and notes any GDS that its sign-off run
did not read. The views come from the latest routed databases and their sign-off runs.

The top's Liberty views are written by ``make signoff`` (step ``top-views``,
``flow/scripts/top_views.tcl``) on sign-off's copy of the routed top and its
extraction, with each lane timed by its own max and min views, and the same
step's comparison with flat timing of both levels' netlists (step
``view-compare-top``) judges them. Their inputs carry the slew bounds
``rx*`` 50 ps, ``ahb_*`` 100 ps, ``core_rst_n`` 200 ps, ``scan_*`` and
``test_mode`` 250 ps.

The lane's LEF and Liberty are the views that the top was built on. In
``make_signoff_6``, as in the release runs, the top was placed, routed and
signed off on the lane views
written from the lane's ECO database in the same build, and merged with that
lane's GDS (closure finding R-6).

The H-tree script
-----------------

``flow/arf_top/htree.tcl`` builds the H-tree on a placed top. The flow sources
it at the start of the clock tree stage. It reads only the database and two
environment variables, ``HTREE_BUFFER`` (the buffer cell) and ``LANE_HALO``
(1.08 um), and needs neither Liberty nor SDC. It does the following:

* finds the four ``arf_lane`` instances and their ``core_clk`` pins, which
  must share one net, and the lane edges that face the spine and the channel,
* places the trunk, root, branch and leaf buffers at the points given above,
  each on the row under its point and fixed there,
* moves each lane's ``core_clk`` pin onto its leaf's net and adds a buffer
  beside the root, fed from the trunk, that takes every other load of the
  clock (the spine's registers and clock gates),
* marks the H-tree's cells and nets dont_touch and sets ``CTS_ARGS`` so that
  the clock tree stage builds only the spine's net, the 16 gated clocks of the
  map and ``hclk``, and leaves the H-tree as placed.

It can be run alone on a placed top from the checkout, with the result written
elsewhere:

.. code-block:: console

   $ HTREE_BUFFER=BUFx12f_ASAP7_75t_L LANE_HALO=1.08 openroad -threads 1 -no_init -no_splash
   openroad> read_db build/arf_top/results/asap7/arf_top/base/3_place.odb
   openroad> source flow/arf_top/htree.tcl
   openroad> write_db /tmp/htree.odb

On the placed top it prints the root and arms (129.168, 132.300 um and
10.476 um) and the 18 nets left to the clock tree stage. The script must be
given a database without a tree. On a database after the clock tree stage the
lane pins are no longer on one net, and it stops with an error.
