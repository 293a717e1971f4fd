Functional ECO 2 and the lane of release 1.2
============================================

Two faults of the lane's RTL were present in release 1.1 and in ECO 1's
patched copy alike. Both change the lane's logic, so release 1.2 builds the
lane again from synthesis of the patched RTL (``rtl/`` with ECO 1's and ECO
2's patches) and the top again on the new lane's views. ECO 1's patch of
release 1.1's routed lane is no longer part of the build.

A comparator rewrite mixed two settings in one packet
-----------------------------------------------------

A CMP_CONTROL write during traffic may give a packet near it either the old
or the new setting (interface specification, "Requests that meet"), and the
verdict rows with sig_hit set and port_hit clear cannot occur. The RTL took
one packet's settings at different edges. ``qualify`` (enable, port and
index) was registered at L+1 by the comparator's select gate, but port_hit
was registered every cycle from the live enable and port and taken by the
verdict at L+1 (one edge before ``qualify``) and by the destination table at
R, and sig_class was read live from the class register at L+3. The packet
whose beat 1 was sampled at the edge where the control register loaded got
sig_hit from one setting and port_hit from the other, for example verdict
``xxxx6601`` when comparator 0 was enabled (sig_hit 1, class 3, port_hit 0,
action mark).

``eco/eco2_rtl.patch`` registers each comparator's port match and its class
beside ``qualify`` at L+1, under the same select gate. The signature array
ORs the registered matches into port_hit, the verdict takes it at L+2 and the
destination table one edge after its issue stage (R+1), so the reflector
count and the verdict follow the same setting. The pattern and mask words
are still read at L+2. Each is a word of its own, so a packet sees one
setting of each.

The scrubber starved two free banks
-----------------------------------

In each slot pair the scrubber takes a bank that the current packet does not
use. While the packets held the priority bank, the RTL always chose the
priority bank plus one, and the priority bank moves on only once it is
served. With every packet in source bank b, banks b+2 and b+3 were reached
only in idle slot pairs, so with no idle slot pair their ``sweep_late`` bits
set after 16 epochs and their rows decayed wrongly once the stamps wrapped.
At the 400GbE line rate the idle slot pairs still reach them.

The patch adds ``spare_offset``, which steps over the three banks after the
priority bank each time the priority bank is blocked, so every free bank is
swept in the busy slot pairs. The destination table has two banks, where
the only free bank is the other one, and it behaves as before.

Tests
-----

``eco/eco2_tb.patch`` adds two directed tests to the bench.

* ``test=signature`` ends with the rewrite sequence of the issue: comparator
  0 of lane 0 enabled, moved from port 0x5151 to 0x6262, disabled, and moved
  with index 15, each by one CMP_CONTROL write placed at eight hclk phases
  during back-to-back packets on both slot phases (64 packets a burst, a new
  destination for each, DST_FRACTION 0 and DST_MIN_TOTAL 0). The rewrite
  sequence first ran as a run of its own, but the sign-off bench takes at
  most 12 runs (``fail bench/runs: 13 runs (at most 12)``), so it was folded
  into the signature run.
* ``test=scrub`` (``tests/scrub/run.sh``) sends one packet every two cycles
  to source bank 2 and destination bank 1 for 64 epochs, reads LANE_STATUS
  after 17 epochs and after 64, and reads a row of each other source bank
  written with count 20 in epoch 0. It takes about two minutes, far beyond
  the 40 s that the sign-off bench allows for all its runs, so it runs on its
  own in CI and in ``make signoff``.

Both fail on the RTL without the mend and pass with it. ``make
check-unmended`` repeats the failing half on every build.

============================  ==============================================  ===============
run                           unmended RTL (ECO 1's copy)                     mended RTL
============================  ==============================================  ===============
rewrite sequence              55 failures on CK_ONE_SETTING and               BENCH PASS
                              CK_REFLECTOR_BYTES
scrubber, LANE_STATUS[13:8]   0x27 after 17 and after 64 epochs               0x24
scrubber, free bank rows      source banks 0 and 1 read count 21 in epoch     count 1 in every
                              64; bank 3, which was swept, reads 1            free bank
============================  ==============================================  ===============

The rewrite figures are from its trial as a run of its own in the sign-off
bench (13 runs, every one passing on the mended copy). Folded into the
signature run, the lane bench took 37.1 s for its 12 runs on a machine busy
with a layout run.

The lane again
--------------

The lane ran from synthesis of the patched RTL with release 1.1's settings on
8 threads: synthesis, floorplan, placement, clock tree, global route
(``lane_grt.tcl``), detailed route and finishing, then its timing ECO and its
views. Synthesis gave 29,182 cells (release 1.1: 29,519) and 3,665
flip-flops (3,635), the 30 more holding each comparator's registered port
match and class and the scrubbers' spare offsets. The starting utilisation is
54.7% as before. Global routing ended with no overflow at +5.74 ps of setup and
-16.34 ps of hold, and detailed routing left 3 markers after one pass and
none at the end.

The timing ECO then worked on the routed lane::

    before: 3099 hold buffers, 316.3 of 4222.3 um2 (7.49%)
    before: slow setup -13.6 ps (tns -78.1), hold 5.7 ps
    before: fast setup 143.6 ps (tns 0.0), hold -15.8 ps
    hold buffers removed: 632
    cells swapped to a faster flavour: 130
    clock sink: u_signature.g_comparator[0].u_comparator/match$_DFF_P_/CLK at 85.0 ps on clknet_1_0__leaf_core_clk_regs
    clock sink buffers: 1, register clock pins still over 57 ps: 0
    delay cells added: 447
    repaired: 2911 hold buffers, 278.7 of 4185.1 um2 (6.66%)
    repaired: slow setup 10.5 ps (tns 0.0), hold 12.6 ps
    repaired: fast setup 143.6 ps (tns 0.0), hold 6.0 ps
    nets to route again: 1353

The detailed router left no marker on the 1,353 nets.

The clock sink step is new in this ECO. A first sign-off trial of the new
lane, before the step existed, failed only its clock slew: the register
``match`` of comparator 0 sat on a level-1 net of the tree 30 um from its
``BUFx12f`` driver, next to the ten leaf buffers of that net, and read
77.0 ps at TT against 60 ps (``fail slew/func/TT: 77.047 ps (at most 60)``).
A register over the clock slew limit less ``ECO_SLEW_MARGIN`` now gets a
``BUFx4f`` at its centre, whose nets are routed again with the rest. The
signed-off lane's worst register clock slew is 41.5 ps at TT.
