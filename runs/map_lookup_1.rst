Map lookup in two stages, first builds
======================================

The map link from the spine into the lanes' ``map_active`` pins was the top's
narrowest path in every build, and the first clean ``make signoff`` missed it
by 25.6 ps at SS (``runs/make_signoff_1.rst``). Its cause was inside the lane,
where ``map_hit`` took a 512-to-1 selection straight from the pins and the
slow view asked for 141 ps of setup there. The lookup now runs in two stages
(commit f09da93). At L+1 each of 64 group registers takes one of eight
adjacent entries by ``dst_index[2:0]``, and at L+2 the registered
``dst_index[8:3]`` picks the group register into ``map_hit``. The map is
sampled on the same edge as before, so latency and verdicts are unchanged.

The plan's wording selects the group by the high destination bits. With the
lane's pins in index order, that puts the eight inputs of each selection 64
pins apart, over both ends of the spine-side edge. A first commit (c79081f)
reordered the pins to keep them together, but a spine map group's 32 entries
then spread over half a lane edge, so the selection was moved to the low bits
and the pin order and the top's map placement stay as they were. That first
lane build was stopped in detailed routing.

Function
--------

Both benches pass every run on f09da93 (lane 15 items, top 16). The sign-off
tool draws its own mutants. The top's draw had none in the new stages, and
the lane's draw (in the lane's sign-off run below) had one in the first stage,
``map_active[215]`` inverted in the group select, caught by ``test=framing``.
Three more were made by hand on copies of the checkout and run through the
top's bench (``signoff run signoff/arf_top.toml --only design,bench``).

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - runs failed
   * - group select
     - ``dst_index[0]`` held at 0 in the first stage
     - 12 of 12
   * - bit select
     - ``group_index[0]`` held at 0 in the second stage
     - 12 of 12
   * - group index register
     - ``dst_index[7]`` held at 0 where ``group_index`` is loaded
     - 11 of 12 (``test=registers`` passed)

The top's coverage and mutants on the same RTL (``--only
lock,design,bench,coverage,mutants``): lines 99.54% (655 of 658), branches
98.59%, mutants 27 of 30 and 17 of 20 caught, the same survivors as before.
Verilator lint of the lane (``-Wall``) gives two warnings, neither in the
verdict stage (``scan_in`` and the reserved ``tuser`` bits are unread).

First lane build and its budgets
--------------------------------

The lane was built from synthesis on f09da93 with the old map budgets, 300 ps
outside and a minimum of -35 ps. Synthesis gave 29,525 cells and a starting
utilisation of 54.7%. The routed lane read +2.2 ps of setup and -37.7 ps of
hold at FF before its ECO, and +10.0 ps and +6.0 ps after it (688 hold
buffers removed, 344 delay cells added, hold cells 6.40% of the area).

Its slow view then asked for more setup at the map pins than the single-stage
lookup had, 111 ps at the median, 230 ps at the 90th percentile and up to
303.4 ps (``map_active[308]``). Sta on the finished lane showed why:

::

   map_active[308] (in)                      634.4
   hold7049/Y (HB4xp67_ASAP7_75t_R)   104.3  738.8
   input286/Y (BUFx2_ASAP7_75t_L)      28.8  767.6
   u_verdict/hold7050/Y (HB4xp67)     104.7  872.3
   u_verdict/_2384_/Y (AO21x1)         38.6  910.9
   u_verdict/_2390_/Y (OA211x2)        50.9  961.8
   u_verdict/_2391_/Y (AO21x1)         28.3  990.2
   hold_branch7489/Y (HB3xp67)         79.3 1069.5
   u_verdict/map_group[38]/D                  1069.6   6.9 slack (MET)
   ... the same path at FF, against the -35 ps minimum:   70.9 slack (MET)

The 512-to-1 selection gave about 180 ps of minimum delay of its own. The
8-to-1 selection gives about 60 ps at FF, so the flow's hold repair filled the
-35 ps minimum with delay cells, and the 300 ps budget left it 508 ps to do
so. The ECO's hold repair then added a cell at the register's D pin, which
every path into the register shares, after its removal step had run, and the
input-side cells were left with 70.9 ps to spare. A plain path (``map_active[5]``: input buffer,
AND, three AO or OA levels) takes about 185 ps at SS, and the group registers
are clocked about 40 ps before the lane's mean register arrival.

The budgets were re-derived from these figures (commit 3005c5b): 500 ps
outside, which leaves the plain path about 60 ps of setup slack for hold
delay, and a minimum of 0 ps, the plan's value, with hold on the link closed
at the top. At FF the spine's registers are clocked within 15 ps of the
lanes' mean (``Fast corner: spine mean 248.0 ps, lanes' mean register arrival
262.1 ps`` in the top's tree step), and the map data then needs its
clock-to-output and its wire before it reaches a lane.


Second lane build
-----------------

The second build started from the first build's placement, whose timing-driven
placement had read the old budgets, and ran the tree, routing, ECO and views
again on commit 3005c5b.

.. list-table::
   :header-rows: 1

   * - figure
     - first build (300 ps, -35 ps)
     - second build (500 ps, 0 ps)
   * - after global route: setup, hold
     - +5.0 ps, -37.2 ps
     - +5.7 ps, -4.7 ps
   * - routed, before the ECO: setup at SS, hold at FF
     - +2.2 ps, -37.7 ps
     - -0.6 ps, -5.0 ps
   * - ECO: hold buffers removed, cells swapped, delay cells added
     - 688, 3, 344
     - 621, 20, 263
   * - after the ECO, by the flow's extraction
     - +10.0 ps, +6.0 ps
     - +10.3 ps, +6.0 ps
   * - hold cells
     - 6.40% of cell area
     - 5.59%
   * - slow view, setup at the map pins: median, 90th percentile, worst
     - 110.8, 229.7, 303.4 ps
     - 6.4, 86.1, 104.2 ps
   * - fast view, hold at the map pins
     - 9.9 to 90.3 ps
     - 85.0 to 124.5 ps

The single-stage lookup's slow view asked for up to 141 ps at the map pins.

``signoff run signoff/arf_lane.toml -j 4`` on the second build (not
``--release``) ended ``SIGNOFF PASS arf_lane: 29 passed``. Setup is +7.9 ps at
SS, ``map_active[432]`` into ``u_verdict/map_group[54]`` against the new
500 ps budget, and hold +6.2 ps at FF, ``map_active[315]`` into
``map_group[39]`` against the 0 ps minimum. Synthesis gave 29,519 cells, and
the size check counts 26,906 without buffers and ties. Mutants caught 28 of 30
and 16 of 20, coverage reached 98.76% of lines and 97.95% of branches, and IR
drop is 0.65% on VDD and 0.75% on VSS. The record check passed against
``runs/signoff.csv``. ``make check-lane-routed scan-lane check-floorplan`` passed:
insertion 265.0 ps, skew 44.4 ps at SS and 38.3 ps at FF, hold cells 5.59%,
SLVT 0.48%, four chains of 908 and 909 flops flushed, and a starting
utilisation of 54.7%. The lane's mean register arrival is 241.8 ps at SS and
150.2 ps at FF, against 271.9 ps and 168.8 ps for the lane of
make_signoff_1.

Top
---

The top's other fixes were tried first on the earlier lane. The top placement
of make_signoff_1 with the stream nets released after global placement
(bb7c808, on that lane's views) went through the tree step that groups the
earlier-clocked registers by their nearest gate (9ecce30), global and detailed
routing, and the ECO with its 5% slew margin (81f5293), on 5 threads. The
registers that launch into the map went into nine groups, the largest of
eight registers 18.4 um from its gate. Global route read -79.1 ps, where one
map bit took a 60.9 fF detour, and the routed top read -5.3 ps before the ECO
and +14.3 ps after it. Sign-off's slack, clock, electrical and parasitic
checks then gave:

::

   slack setup/func/SS  0.014308 ns (at least 0), ...bridge_address[3]... to ...bridge_read_data[3]...
   slack hold/func/FF   0.004924 ns (at least 0), ...g_entry[432].valid... to ...g_entry[437].hold[0].../SI
   clocks slew/func/TT  33.6 ps (at most 60), u_spine.u_regs.cfg_wdata[82]$_DFFE_PP_/CLK; 0 of 2501 pins over
   electrical slew/func/SS  0 pins over; worst u_lane0/rx_tdata[160] 0.03834 ns (at most 0.05)
   electrical port_buffers  0 ports meet logic with no buffer or pad between

The only failures were four pending rows with nothing left under them.

Routed as it was, with the second lane's views and GDS put in its place,
the same top failed setup by 9.6 ps on a stream input and the 50 ps slew bound
at 16 stream pins (84.1 ps at SS), and LVS, since its GDS still held the
earlier lane. That run was stopped before its DRC. The second lane's registers are clocked
30 ps earlier than the lane the top was balanced to, so the top was taken
through its tree, routing and ECO again on the new views (11 threads), from
the same placement.

From the tree on, the top read +13.8 ps after global route with its hold
repair, and -29.7 ps routed before the ECO, on the bridge crossing into
``bridge_read_data`` (a max-delay path between clocks). The ECO swapped 75
cells to a faster flavour and read +18.3 ps, with no driver within 5% of the
slew limit. Sign-off's parasitic, slack, electrical and clock checks (``-j 8``,
``--only parasitics,slack,clocks,electrical``) on this top with the second
lane's views:

::

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   13 of 15 items passed
           fail pending/slew/*/*: nothing fails under the pending row arf_top:electrical:slew/*/*: remove the row
           fail pending/port_buffers: nothing fails under the pending row arf_top:electrical:port_buffers: remove the row
   FAIL  slack        30 of 31 items passed
           fail pending/setup/*/*: nothing fails under the pending row arf_top:slack:setup/*/*: remove the row
   FAIL  clocks       10 of 11 items passed
           fail pending/slew/*/*: nothing fails under the pending row arf_top:clocks:slew/*/*: remove the row

Setup is +18.3 ps at SS (``u_spine.u_reset_ctrl.rst_n`` into a map entry),
and the map link's worst path, ``g_entry[232].valid`` into ``u_lane1``, has
+20.3 ps against the view's scalar check at the 250 ps slew bound, where
make_signoff_1 had -25.6 ps. The bridge crossing has +38.4 ps. Hold is +6.4
ps at FF in func (``ahb_hwdata[5]`` into ``bridge_write_data[5]``) and +10.0
ps in shift. The worst clock slew is 31.6 ps at TT with no pin over 60 ps,
and the tightest data slew 37.7 ps against 50 ps at a stream pin. Every
failure was one of the four pending rows with nothing left under it, which
are now removed, with the flat timing and record rows.

``make flat-timing`` on this top's and the second lane's sign-off netlists and
extraction passed all four sessions:

.. list-table::
   :header-rows: 1

   * - figure
     - make_signoff_1
     - this build
   * - setup at SS, func
     - -14.7 ps (map link)
     - +18.3 ps
   * - map link setup at SS
     - -14.7 ps
     - +89.6 ps
   * - map link hold at FF
     - passed
     - +34.6 ps
   * - hold at SS and FF, func
     - passed
     - +15.9 ps and +6.4 ps
   * - hold at FF, shift
     - passed
     - +7.1 ps
   * - ``rx_*`` slew at the lane pins (bound 50 ps)
     - 61.4 ps
     - 40.5 ps

Flat timing gives the map link 69 ps more than the view does, since the view
holds one setup value per pin, taken at the slew bound, while the routed
nets reach the pins at up to 186 ps.

What was not run on this build: the top's DRC, LVS, IR, gate simulation and
the rest of sign-off, its routed clock and layout checks and its scan flush.
The top's placement was made on the earlier lane's views. None of these runs
is a clean build from one commit, which the next ``make signoff`` is.

The lane ECO's printed -929.0 ps
--------------------------------

The lane ECO of make_signoff_1 printed ``shorter delay round 1: 16 hold
buffers on failing paths, 10 shortened, setup -929.0 ps``. The step was run
again on the same database with printing added and nothing else changed. The
figure was ``sta::worst_slack`` reading the endpoint
``u_window.second_beat[117]/D`` at the slow corner before its required time
had been brought up to date: a swapped hold buffer shared its input net with
that path, and the query that judged the swap updated the arrivals there
only. ``report_checks`` to the same pin gave the real path with +159.9 ps,
and after ``sta::find_requireds`` the worst slack read -0.2 ps. The hold
figures that chose the 10 kept cells matched a full retime to 0.01 ps, and no
wire lost its parasitics, so no choice of the ECO used the wrong figure. The
ECO now calls ``sta::find_requireds`` before it prints (commit 68b93be).
