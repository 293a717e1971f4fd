First full sign-off run on the lane
===================================

``signoff run signoff/arf_lane.toml -j 4`` ran on the dirty lane of
``arf_lane_route_2b`` (4,309 route markers) at ae2a5cc. It took 27 minutes and
ended::

    SIGNOFF FAIL arf_lane (not signed off): 13 passed; failed: gatesim, equiv,
    rtl, structure, crossings, routing, power, ir, drc, lvs, parasitics, slack,
    clocks, electrical, record

Seven of those checks never looked at the design. Every netlist reader
stopped on the layout netlist::

    ERROR: Cannot add cell `\clock_balance4271' because a signal with the
    same name was already created

The clock balance step inserted its buffers with ``insert_buffer
-buffer_name clock_balance -net_name clock_balance``, which numbers both from
one counter, so each buffer and its output net had the same name. The SRAM
clock buffers were named the same way. Both nets now take a name of their own
(7f4b2fd). The 32 nets that the parasitics check found without parasitics
were the same clock balance nets.

Other findings
--------------

* ``port_buffers``: ``scan_out[0]`` to ``scan_out[3]`` were wired straight to
  the last flop of each chain. Timing repair after global route had removed
  the port buffers (``RSZ-0059 Removed 4 buffers``). The stitch now marks
  each scan port buffer dont_touch and adds one where a port has none
  (06715a3, 5d19933).
* ``gatesim``: every run of the synthesised netlist with all flops powered up
  at one failed ``CK_CORE_RESET_QUIET`` at edge 3. The bench's model judged
  the lane to be in reset from a reset sample taken before the first edge,
  one edge before the reset pipeline could deliver it. With the model fixed
  (86692e2), ``signoff run --only gatesim`` passed all twelve runs of the
  synthesised netlist. The run of the layout netlist still stopped on the
  name clash above.
* ``slack``: -91.5 ps setup at SS, ``rx_tuser[28]`` to
  ``u_window.src_hash[19]``, 84 endpoints and -1.677 ns in all. The path
  carries eight hold buffers (about 390 ps at SS). They were inserted after
  the tree, when the estimate placed ``src_hash`` on a leaf 76 ps later than
  the register used as the port reference. After routing the same leaf was
  40 ps earlier than the reference, so the chain only costs setup.
* ``clocks``: clock slew of 114 ps at TT (limit 60 ps) on three pins of one
  window leaf, ``u_window.held_src_hash[17]``.
* ``electrical``: 24 data pins over the 320 ps slew limit at SS, the worst
  ``u_dest_table/packet_issue_length[9]`` at 481 ps.
* ``drc``, ``routing`` and ``lvs``: the unfinished route (153 shorts). Most
  DRC markers lie in the outer column's north-west corner, at the stream pins.
* ``record``: runs/signoff.csv has no row yet. The release run writes it
  with ``--record``.

Passed: lock, size, design, placement, grid, macros, corners, bench, mutants
(2 of 2), coverage (3 of 3), exceptions, constrained and sdc.
