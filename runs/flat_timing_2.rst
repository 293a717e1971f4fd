Flat timing by path class on the first sign-off databases
=========================================================

``make flat-timing`` ran at 827924f, with the path classes of
``tests/flat/flat_timing.tcl`` added in the working tree, on two threads
(``OWN_STA`` with ``-threads 2``). The four sessions took 690 s in all. Each
endpoint now counts once, in the class of its worst path, and the classes of
the four sessions are collected in ``build/flat/summary.txt``.

The inputs are sign-off's layout netlists and parasitics of both levels:

* the lane of ``arf_lane_route_3``, from its sign-off run
  ``arf_lane_signoff_2`` (``build/signoff/arf_lane``). This is the previous
  lane, not the one being routed again now.
* the top of ``arf_top_route_3``, from ``arf_top_signoff_1``
  (``build/signoff/arf_top``). The top was placed and its H-tree balanced on
  the timing views and abstract of the dirty lane of ``arf_lane_route_2b``,
  so its port budgets and tap targets rest on an older lane than the copies
  timed here. Its sign-off run read the database before ``make
  top-refinish``, which joined the supply pins of the dont_touch cells
  (a30af6a).

The verdicts are the same as in ``flat_timing_1`` (``runs/runs.csv``)::

    FAIL  setup func slow: worst slack -29.0 ps, total negative slack -610.5 ps
    FAIL  hold func fast: worst slack -0.3 ps, total negative slack -1.1 ps
    FAIL  hold shift slow: worst slack -293.0 ps, total negative slack -46554.1 ps
    FAIL  hold shift fast: worst slack -204.0 ps, total negative slack -39258.1 ps

Hold at SS in func (17.3 ps) and setup at FF in func (229.0 ps) pass, as
does setup in shift mode (6933.5 ps at SS). The six spine and lane links
pass in every mode and corner. The worst is ``map_active`` setup at SS with
13.7 ps. It does not show in the class tables, because an endpoint with paths
of several classes counts only in the class of its worst path, and the worst
paths into the ``map_hit`` registers start inside the lane.

Functional mode
---------------

Endpoints failing out of those in the class, setup at SS and hold at FF.

======================  ========  ===========  ========  ===========  =======
class                   setup SS  failing      hold SS   hold FF      failing
                        (ps)      at SS        (ps)      (ps)         at FF
======================  ========  ===========  ========  ===========  =======
stream input to lane    -29.0     32 of 2432   96.5      42.3         0
spine core internal     -26.7     21 of 4595   23.8      6.6          0
lane internal           -24.8     8 of 27931   17.3      -0.3         4
bridge crossing         -16.0     1 of 173     none      none
spine to lane           58.7      0 of 197     161.7     49.1         0
lane to verdict port    140.6     0 of 132     139.1     64.4         0
lane to spine           493.4     0 of 36      86.6      33.8         0
AHB ports               558.9     0 of 90      31.5      7.2          0
core reset input        781.4     0 of 2       none      none
spine fabric internal   1224.6    0 of 154     37.2      12.2         0
======================  ========  ===========  ========  ===========  =======

The bridge crossings and the core reset input have no hold check, since
their hold is false by the SDC's written exceptions.

The failing paths:

* ``rx3_tuser[85]`` to ``u_lane3/u_window.pkt_tag[12]``, -29.0 ps. The lane's
  own run has the same endpoint at -51.7 ps against its 400 ps budget. Flat
  timing counts the top's own 330 ps of input delay from its mean arrival.
* ``u_spine.u_map.alarm_dst_q[0][6]`` to the enable of
  ``u_spine.u_map.g_group[14].u_gate.u_icg``, -26.7 ps, the same path as
  the top's own sign-off run.
* ``u_lane0/u_window.dst_index[0]`` to ``u_lane0/u_verdict.map_hit[0][0]``,
  -24.8 ps. The lane's own run has it at -32.6 ps.
* ``u_spine.u_bridge_fabric.bridge_address[2]`` to
  ``u_spine.u_bridge_core.bridge_read_data[17]``, -16.0 ps against the
  833.3 ps bound on the fabric-to-core crossing.
* at FF, ``u_lane2/u_window.udp_len[9]`` to ``held_udp_len[9]``, -0.3 ps of
  hold, in four lane endpoints.

Shift mode
----------

``scan_clk`` drives both clock ports, so a path from a register on the
``hclk`` tree to one on the core tree is a bridge crossing here too. Setup is
met by over 6.9 ns in every class, so only hold is shown.

======================  ========  ============  ========  ============
class                   hold SS   failing       hold FF   failing
                        (ps)      at SS         (ps)      at FF
======================  ========  ============  ========  ============
bridge crossing         -293.0    257 of 260    -204.0    258 of 260
AHB ports               -225.5    34 of 35      -169.0    35 of 35
scan ports              -212.5    3 of 38       -161.0    3 of 38
core reset input        -40.7     2 of 2        -29.8     2 of 2
lane internal           17.3      0 of 27928    -0.3      4 of 27920
spine core internal     23.8      0 of 4503     6.6       0 of 4503
spine fabric internal   37.2      0 of 209      12.2      0 of 209
stream input to lane    95.0      0 of 2414     39.8      0 of 2420
lane to spine           86.6      0 of 40       33.8      0 of 40
lane to verdict port    140.5     0 of 132      67.0      0 of 132
spine to lane           161.7     0 of 194      49.1      0 of 196
======================  ========  ============  ========  ============

Every shift-mode hold miss starts on the ``hclk`` tree or at a port:

* ``u_spine.u_bridge_fabric.bridge_req`` to
  ``u_spine.u_bridge_core.u_req_sync.sync_stage1``, -293.0 ps, and the
  bridge's address and write data into the core-side registers. The mean
  register arrival at SS is 91 ps on the ``hclk`` tree and 426 ps on the
  core tree (the top's sign-off run, functional mode), and in shift mode both
  trees carry the same edge.
* ``u_spine.u_ahb_slave.hreadyout`` to ``ahb_hreadyout``, -225.5 ps, and the
  other AHB outputs. The outputs count from the mean arrival of the whole
  design, which the core tree sets.
* ``u_spine.u_ahb_slave.transfer_address[9]`` to ``scan_out[18]``, the end of
  the fabric chain, -212.5 ps, for the same reason.
* ``core_rst_n`` to ``u_spine.u_reset_ctrl.u_sync.sync_stage1``, -40.7 ps.
  The shift SDC keeps the hold check on the reset input, which the
  functional SDC declares false.

What this run does not show
---------------------------

* The lane being routed again now. Its timing at both levels needs its
  sign-off run first.
* Whether the top's port budgets still hold once the top is placed on the
  views of the lane that it contains.
