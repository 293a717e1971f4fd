Kettledrum-ARF interface
========================

Kettledrum-ARF (``arf_top``) inspects the first 64 payload bytes of every UDP
packet on four 400GbE ports and returns one 32-bit verdict per packet. Each
port feeds its own lane (``arf_lane``, instances ``u_lane0`` to ``u_lane3``),
and software reaches the registers of the spine and of the lanes through one
AHB-Lite slave. This note gives what is seen at the ports and registers of
both levels. The sizing, floorplan and clocking are in the block
specification.

Ports
-----

The top level has the following ports. ``<k>`` runs from 0 to 3 and selects
the lane. Port delays are outside the block, measured from the clock at the
pin.

.. list-table:: Ports of ``arf_top``
   :header-rows: 1
   :widths: 30 6 6 12 46

   * - port
     - dir
     - width
     - clock
     - use
   * - ``rx<k>_tvalid``
     - in
     - 1
     - core_clk
     - beat valid (input delay 330 ps on every ``rx`` port)
   * - ``rx<k>_tlast``
     - in
     - 1
     - core_clk
     - last beat of a packet
   * - ``rx<k>_tdata``
     - in
     - 256
     - core_clk
     - payload bytes of one beat
   * - ``rx<k>_tuser``
     - in
     - 96
     - core_clk
     - parser fields, valid on beat 0 only
   * - ``vd<k>_valid``
     - out
     - 1
     - core_clk
     - verdict valid for one cycle (output delay 375 ps on both ``vd``
       ports)
   * - ``vd<k>_data``
     - out
     - 32
     - core_clk
     - verdict, meaningful only with ``vd<k>_valid``
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - slave select (input delay 1.0 ns on every AHB input)
   * - ``ahb_haddr``
     - in
     - 16
     - hclk
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - transfer type, bit 0 unread
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - must be 3'b010
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - previous transfer on the bus has completed
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - read data (output delay 1.0 ns on every AHB output)
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - low during wait states
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR
   * - ``ahb_hresetn``
     - in
     - 1
     - hclk
     - synchronous active-low reset of the fabric domain
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 500 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     -
     - asynchronous active-low core reset
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - static, high in scan test
   * - ``scan_in``
     - in
     - 19
     - scan_clk
     - chain inputs
   * - ``scan_out``
     - out
     - 19
     - scan_clk
     - chain outputs

The lane has the ports below. Each lane port is driven by, or lands on, a
register, except ``map_active`` (which feeds the map lookup directly) and the
scan ports.

.. list-table:: Ports of ``arf_lane``
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - use
   * - ``core_clk``
     - in
     - 1
     - lane clock, from the lane's tap of the H-tree
   * - ``rst_n``
     - in
     - 1
     - synchronous active-low reset from the spine's reset pipeline,
       registered once inside the lane before it reaches any other register
   * - ``rx_tvalid``, ``rx_tlast``
     - in
     - 1
     - stream control
   * - ``rx_tdata``
     - in
     - 256
     - payload bytes
   * - ``rx_tuser``
     - in
     - 96
     - parser fields
   * - ``vd_valid``
     - out
     - 1
     - verdict valid
   * - ``vd_data``
     - out
     - 32
     - verdict
   * - ``map_active``
     - in
     - 512
     - valid bits of the mitigation map
   * - ``alarm_valid``
     - out
     - 1
     - destination flagged, one cycle per flagged update
   * - ``alarm_dst``
     - out
     - 9
     - destination index of the alarm
   * - ``cfg_valid``
     - in
     - 1
     - configuration request, one cycle
   * - ``cfg_write``
     - in
     - 1
     - write when high
   * - ``cfg_addr``
     - in
     - 10
     - word address within the lane
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rvalid``
     - out
     - 1
     - read response, one cycle
   * - ``cfg_rdata``
     - out
     - 32
     - read data, meaningful only with ``cfg_rvalid``
   * - ``epoch_count``
     - in
     - 6
     - current epoch from the spine
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``
     - in
     - 4
     - chain inputs, unused in RTL
   * - ``scan_out``
     - out
     - 4
     - chain outputs, tied low in RTL

At the top, ``rx<k>_*`` and ``vd<k>_*`` connect to lane ``k`` through port
buffers only, so all packet timing below holds at both levels. Lane ``k`` uses
chains ``4k`` to ``4k+3`` of ``scan_in`` and ``scan_out``. The spine uses
chains 16 and 17 (core) and 18 (``hclk``).

Edges and the reference edge E0
-------------------------------

All packet timing is given in rising edges of ``core_clk``. A signal
"registered at edge X" is high in the cycle that follows edge X.

E0 is the first edge at which the lanes' registers leave reset after a core
reset. If T is the first edge at which ``core_rst_n`` is sampled high, then
E0 = T + 4 (two synchroniser stages, one pipeline stage in the spine and the
register at each lane's ``rst_n`` input). The spine's core
registers leave reset at the same edge. With ``test_mode`` high the
synchroniser is bypassed and E0 = T + 2.

Edges E0 + 2n (n >= 0) are read edges and edges E0 + 2n + 1 are write edges
of each lane. The phase is fixed until the next core reset.

Packet stream
-------------

A packet arrives as two beats. A beat is a cycle in which ``rx_tvalid`` is
sampled high, and the other inputs are ignored when it is low. Byte ``i`` of
beat ``b`` is payload byte ``32b + i`` and sits at ``tdata[8i+7:8i]``.

``rx_tuser`` is valid on beat 0 only and is captured with beat 0. Its value on
any later beat is ignored. The fields are:

================  ============  =====================================
bits              field         use
================  ============  =====================================
``[8:0]``         dst_index     destination table row and map entry
``[40:9]``        src_hash      source table tag, bank and row
``[56:41]``       src_port      UDP source port
``[72:57]``       udp_len       UDP length, header included
``[88:73]``       pkt_tag       returned in the verdict
``[95:89]``       reserved      ignored
================  ============  =====================================

Beat 0 is the first beat sampled at or after E0, or the first after any beat
with ``tlast``. A packet
is well formed when ``tlast`` comes on beat 1. Beats may be separated by idle
cycles, and a new packet can start in the cycle after a ``tlast``. Two kinds of
framing error are counted in FRAMING_ERROR_COUNT and get no verdict:

* A runt has ``tlast`` on beat 0. It is dropped, and the next beat is beat 0.
* An over-long packet has no ``tlast`` on beat 1. It is dropped, counted once,
  and all beats up to and including the next ``tlast`` are discarded.

A runt is counted at its beat 0 and an over-long packet at its beat 1.

Packet timing
-------------

Let L be the edge that samples a packet's beat 1 with ``tlast``. The packet
reads its SRAM rows at edge R, which is the first read edge after L. So
R = L + 1 for an even-phase packet and R = L + 2 for an odd-phase packet.

============================================  ==========  ==========
event                                         even phase  odd phase
============================================  ==========  ==========
``map_active[dst_index]`` sampled (map_hit)   L + 1       L + 1
SRAM read                                     R = L + 1   R = L + 2
``epoch_count`` sampled (packet's epoch)      R + 1       R + 1
SRAM write-back                               R + 3       R + 3
destination flag, alarm registered            R + 5       R + 5
verdict registered                            L + 9       L + 9
============================================  ==========  ==========

* ``vd_valid`` is high for one cycle for each well-formed packet, and
  verdicts of one lane leave in arrival order. The latency from L to the
  verdict edge is 9 cycles for both phases and does not depend on traffic.
* ``alarm_valid`` is high for one cycle, with ``alarm_dst`` equal to the
  packet's ``dst_index``, for each flagged destination update.
* Packets of one lane that use one source set or one destination are processed
  as if one after another in arrival order. A packet that reads at R + 2 sees
  the update that the previous packet writes at R + 3.

Verdict
-------

.. list-table:: Fields of ``vd_data``
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - value
   * - ``[31:16]``
     - pkt_tag
     - ``tuser[88:73]`` of the packet
   * - ``[15:14]``
     - action
     - 0 forward, 1 mark, 2 drop, 3 not inspected
   * - ``[13]``
     - sig_hit
     - some comparator matches
   * - ``[12:9]``
     - sig_class
     - class of the lowest-numbered matching comparator, 0 if none
   * - ``[8]``
     - port_hit
     - ``src_port`` equals the port of some enabled comparator
   * - ``[7]``
     - src_heavy
     - source count after this packet >= SRC_THRESHOLD
   * - ``[6]``
     - dst_flag
     - destination flag after this packet's update
   * - ``[5]``
     - map_hit
     - the map entry of ``dst_index`` was valid
   * - ``[4:0]``
     - src_count
     - source count after this packet, saturated at 31

A packet is inspected when L > E0 + 256. For a packet with L <= E0 + 256 the
action is 3, sig_hit, sig_class, port_hit and map_hit are computed as usual,
and src_heavy, dst_flag and src_count are 0. Such a packet touches no table
and raises no alarm.

For an inspected packet, let evidence = sig_hit | (port_hit & src_heavy).
The lane drops when ``map_hit & (evidence | (port_hit & dst_flag))``,
otherwise marks when ``evidence | dst_flag | (map_hit & port_hit)``, and
otherwise forwards. The table gives the action for every combination
(F forward, M mark, D drop).

=======  ========  =========  ========  ========  ========  ========
sig_hit  port_hit  src_heavy  map 0     map 0     map 1     map 1
                              flag 0    flag 1    flag 0    flag 1
=======  ========  =========  ========  ========  ========  ========
0        0         0          F         M         F         M
0        0         1          F         M         F         M
0        1         0          F         M         M         D
0        1         1          M         M         D         D
1        0         0          M         M         D         D
1        0         1          M         M         D         D
1        1         0          M         M         D         D
1        1         1          M         M         D         D
=======  ========  =========  ========  ========  ========  ========

In the table, "map" is map_hit and "flag" is dst_flag. The rows with sig_hit
set and port_hit clear cannot occur, because a comparator matches only when
``src_port`` equals its port, so 24 combinations are reachable.

This is the action table of release 1.2, made on release 1.1's layout by
functional ECO 1. Release 1.1 (and 1.0) drop only on ``map_hit & evidence``,
so the one entry with sig_hit 0, port_hit 1, src_heavy 0, map_hit 1 and
dst_flag 1 is mark there and drop here. When an attack starts from many
reflectors, each source stays under the source threshold for many packets,
while the destination's reflector byte share flags it after a few. A
destination that is already in the map and flagged then has its
reflector-port packets dropped from the first one. Packets that are not
inspected, DROP_COUNT (which counts verdicts with action drop), the alarms,
the registers and the latency are the same in both releases.

Signature comparators
---------------------

Each lane has ``NUM_COMPARATORS`` comparators (N, set in ``arf_pkg``, between
6 and 12). Comparator ``c`` has a 64-bit pattern, a 64-bit mask, a 16-bit
port, a 4-bit offset index, a 4-bit class and an enable bit. Its field is the
8 payload bytes from byte ``4 * index``, read as a little-endian word (byte
``4 * index`` in bits 7:0). The comparator matches when all of these hold:

* it is enabled and its index is not 15,
* ``((field ^ pattern) & mask) == 0``,
* ``src_port`` equals its port,
* ``{1'b0, udp_len} >= 4 * index + 16``, compared in 17 bits, so that the
  field lies inside the UDP payload.

sig_hit is set when some comparator matches. port_hit needs only an enabled
comparator whose port equals ``src_port``, whatever its index, pattern and
mask.

Source table
------------

The source table holds 2,048 sources, two ways by 1,024 sets, in four banks of
256 rows by 64 bits. The packet fields select the entry as follows:

* tag = ``src_hash[25:10] ^ {src_hash[31:26], 10'b0}``
* bank = ``src_hash[9:8]``, row = ``src_hash[7:0]``

Way 0 is word bits ``[31:0]`` and way 1 is bits ``[63:32]``. Each way holds
tag ``[31:16]``, stamp ``[15:10]`` and count ``[9:0]``.

A count decays by the number of epochs since its stamp. That number equals
``(epoch - stamp) mod 64`` while the scrubber reaches the row within 64
epochs, so the decayed count of a way is ``count >> ((epoch - stamp) mod 64)``,
and is 0 when the shift is 10 or more. A packet updates its set as follows:

1. It hits way 0 if that way's tag equals the packet's tag, otherwise way 1
   if its tag does. The hit
   way's count becomes ``min(decayed + 1, 1023)``.
2. On a miss, way 0 is replaced when its decayed count is less than or equal
   to way 1's, otherwise way 1. The replaced way gets the packet's tag and a
   count of 1.
3. Both ways are written back with their decayed counts and a stamp equal to
   the packet's epoch.

src_count and src_heavy use the updated count of the way that hit or was
replaced.

Destination table
-----------------

The destination table holds 512 destinations in two banks of 256 rows. Bank
is ``dst_index[8]`` and row is ``dst_index[7:0]``. A word holds stamp
``[63:58]``, reflector bytes ``[57:29]`` and total bytes ``[28:0]``. A packet
updates its entry as follows:

1. Both counts are decayed as above, and become 0 when the shift is 29 or
   more.
2. If ``total + udp_len > 2^29 - 1``, both counts are halved first.
3. ``udp_len`` is added to the total, and also to the reflector count when
   port_hit is set.
4. The stamp is set to the packet's epoch.

The flag is ``(reflector * 256 > fraction * total) & (total >= min_total)``
on the updated counts, with fraction from DST_FRACTION and min_total from
DST_MIN_TOTAL.

Epoch timer and mitigation map
------------------------------

Epoch boundaries fall every P core cycles, with P from EPOCH_PERIOD. The first
boundary is at E0 + P, and with P unchanged boundary ``n`` is at E0 + nP. At
each boundary edge ``epoch_count`` increments, wrapping at 64. A write to
EPOCH_PERIOD applies to the current epoch, which ends when its cycle count
reaches the new period, or within two edges if the count has already passed
it.

The map has 512 entries, each a valid bit and a 3-bit hold count. Its valid
bits drive ``map_active`` of all lanes. At each edge an entry changes as
follows, in this priority:

1. Set, by an alarm of some lane registered in the spine at the previous edge
   or by a MAP_SET write. The entry becomes valid with its count loaded from
   MAP_HOLD.
2. Clear, by a MAP_CLEAR write. The entry becomes invalid.
3. Boundary. A valid entry with count 0 becomes invalid, and any other valid
   entry counts down by one.

An alarm registered in a lane at edge A is registered in the spine at A + 1
and sets the map at A + 2. The alarms of all four lanes in one cycle are
applied together.

An entry set at edge S with hold H clears at the (H + 1)-th boundary after S,
and a packet sees map_hit when S <= L < that boundary. A hold of 0 clears at
the next boundary. An entry set by MAP_SET follows the same rule as one set by
an alarm.

Post-reset clear and scrubber
-----------------------------

After a core reset the lane writes zero to rows 0 to 255 of all six SRAMs at
edges E0 + 1 to E0 + 256, and LANE_STATUS bit 0 (clear_busy) reads 1 until the
clear ends. Packets in that window are not inspected, as given above.

The scrubber rewrites one row at a time, decayed to the current epoch, using
banks that the current packet does not use and idle slot pairs. It has no
effect on any verdict, alarm or counter, and none on the order of results. A
bank whose sweep takes more than 16 epochs sets its sticky sweep_late bit in
LANE_STATUS, at the 17th epoch boundary after the bank's last completed sweep.

The bank that every packet uses is swept only in idle slot pairs. Decay is
therefore exact up to the 400GbE line rate (595.2 Mpps, one idle slot pair in
126), which sweeps that bank in about one epoch. At one packet per two cycles
with no idle slot pair for 64 epochs, a row of that bank that no packet
touches keeps its old count, and sweep_late reports the bank after 16 epochs.

Register access
---------------

The AHB-Lite slave follows the AMBA 3 AHB-Lite Protocol Specification
(chapters Transfers and Slave Response Signaling) with these limits:

* A transfer starts when ``hsel``, ``hready`` and ``htrans[1]`` are sampled
  high in an address phase. NONSEQ and SEQ are treated alike. IDLE and BUSY
  get OKAY with no wait state.
* An access with ``hsize`` other than 3'b010, with ``haddr[1:0]`` not zero, or
  to an address absent from the register map gets ERROR and has no effect.
  This includes lane words missing from the lane table and comparators at or
  above N.
* All registers live in the core domain, behind a bridge. While the fabric
  side sees the core domain in reset, any register access gets ERROR and has
  no effect.
* Otherwise the slave holds ``hreadyout`` low while the bridge works, for at
  most 16 wait states, then completes with OKAY. The number of wait states
  varies with the phase of the two clocks.
* ERROR is the two-cycle response (``hreadyout`` low then high, ``hresp``
  high in both). ``hrdata`` is meaningful only in the cycle that completes an
  OKAY read, and may be unknown at other times.
* Writes to read-only registers complete with OKAY and are ignored.
  Write-only registers read 0. Bits not listed read 0 and ignore writes.

One transfer is handled at a time, and transfers take effect in order. A read
that follows the OKAY of a write to the same register returns the written
value. The bridge is a four-phase request and acknowledge, each crossing
through ``arf_sync``. Its payload registers (address, data, direction and the
returned read data) have no reset and load only while the request and the
synchronised acknowledge are both low, on the side that owns them. A transfer
is performed in the core domain once, with all of its fields, or not at all.
A write takes effect in the core domain at one core edge between its address
phase and its response.

Register map
------------

Spine registers lie at byte addresses 0x0000 to 0x0FFF. Lane ``k`` register
word ``w`` lies at byte address ``0x1000 * (k + 1) + 4 * w``. Addresses from
0x5000 up are unmapped.

.. list-table:: Spine registers
   :header-rows: 1
   :widths: 14 16 9 13 48

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ID
     - RO
     - 0x41524631
     - ``[31:0]`` block identifier
   * - 0x004
     - EPOCH_PERIOD
     - RW
     - 0x00010000
     - ``[31:0]`` core cycles per epoch, a value below 65,536 is stored as
       65,536
   * - 0x008
     - EPOCH_COUNT
     - RO
     - 0
     - ``[5:0]`` current epoch
   * - 0x00C
     - MAP_HOLD
     - RW
     - 3
     - ``[2:0]`` hold loaded when an entry is set
   * - 0x010
     - MAP_SET
     - WO
     -
     - ``[8:0]`` index of the entry to set
   * - 0x014
     - MAP_CLEAR
     - WO
     -
     - ``[8:0]`` index of the entry to clear
   * - 0x100 + 4j
     - MAP_VALID_j
     - RO
     - 0
     - bit ``i`` is the valid bit of entry ``32j + i`` (j = 0 to 15)

.. list-table:: Lane registers (word addresses)
   :header-rows: 1
   :widths: 14 22 10 13 41

   * - word
     - name
     - access
     - reset
     - bits
   * - 0x000
     - LANE_STATUS
     - RO, W1C
     - 0x1
     - ``[0]`` clear_busy, ``[13:8]`` sweep_late of banks 0 to 5 (0 to 3
       source, 4 and 5 destination), sticky, write 1 to clear
   * - 0x001
     - SRC_THRESHOLD
     - RW
     - 0x3FF
     - ``[9:0]``
   * - 0x002
     - DST_FRACTION
     - RW
     - 0x80
     - ``[7:0]``, the flag ratio in 256ths
   * - 0x003
     - DST_MIN_TOTAL
     - RW
     - 0x1FFFFFFF
     - ``[28:0]``
   * - 0x008
     - PKT_COUNT
     - RO
     - 0
     - verdicts issued
   * - 0x009
     - SIG_HIT_COUNT
     - RO
     - 0
     - verdicts with sig_hit
   * - 0x00A
     - DROP_COUNT
     - RO
     - 0
     - verdicts with action drop
   * - 0x00B
     - ALARM_COUNT
     - RO
     - 0
     - alarms raised
   * - 0x00C
     - FRAMING_ERROR_COUNT
     - RO
     - 0
     - packets dropped by framing
   * - 0x100 + 8c
     - CMP_PATTERN_LO
     - RW
     - 0
     - pattern ``[31:0]`` of comparator ``c``
   * - 0x101 + 8c
     - CMP_PATTERN_HI
     - RW
     - 0
     - pattern ``[63:32]``
   * - 0x102 + 8c
     - CMP_MASK_LO
     - RW
     - 0
     - mask ``[31:0]``
   * - 0x103 + 8c
     - CMP_MASK_HI
     - RW
     - 0
     - mask ``[63:32]``
   * - 0x104 + 8c
     - CMP_CONTROL
     - RW
     - 0
     - ``[15:0]`` port, ``[19:16]`` offset index, ``[27:24]`` class,
       ``[31]`` enable

The counters are 32 bits wide and wrap. PKT_COUNT and SIG_HIT_COUNT include
packets that are not inspected. For example, the CMP_CONTROL register of
comparator 2 in lane 3 is at byte address 0x4000 + 4 * 0x114 = 0x4450.

Lane configuration bus
----------------------

Inside the block the spine reaches each lane over a separate configuration
bus.
If the spine registers ``cfg_valid`` high at edge S, the lane registers
``cfg_rvalid`` and ``cfg_rdata`` at edge S + 3 for a read, for one cycle. A
write has no response and takes effect by edge S + 3. The spine leaves at
least four cycles between two requests to one lane and sends only words that
the lane table lists. Any other word reads 0.

Resets
------

There are two resets, one for each clock domain:

* ``core_rst_n`` is asynchronous at the pin. It passes a two-flop synchroniser
  and two pipeline stages in the spine, so the lanes and the spine's core
  registers enter and leave reset 4 edges after the pin is sampled.
* ``ahb_hresetn`` is the AHB-Lite HRESETn and acts directly as the
  synchronous reset of the ``hclk`` domain.

Each reset must be held low for at least 8 ``hclk`` cycles (16 ns), with both
clocks running. The same length holds when both are asserted together, in
either order or overlapping, and they can be released in either order. Each
side sees the reset of the other only through ``arf_sync``.

.. list-table:: Behaviour at the ports while a reset is applied
   :header-rows: 1
   :widths: 19 27 27 27

   * - ports
     - core reset alone
     - fabric reset alone
     - both resets
   * - ``rx<k>_*``
     - ignored, framing restarts at E0
     - unaffected
     - as for a core reset
   * - ``vd<k>_valid``
     - low from the edge at which the lanes sample the reset
     - unaffected
     - as for a core reset
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - ERROR for register accesses
     - ``hreadyout`` high, ``hresp`` low, no transfer taken
     - as for a fabric reset, then ERROR until the fabric side sees the core
       out of reset
   * - registers, map, tables
     - reset values, tables cleared after E0
     - unchanged
     - as for a core reset
   * - ``epoch_count``
     - 0, boundaries restart from E0
     - unchanged
     - as for a core reset

At lane level, the lane's registers follow ``rst_n`` one edge late. While
they are in reset the lane ignores ``rx_*`` and ``cfg_valid`` and holds
``vd_valid``, ``alarm_valid`` and ``cfg_rvalid`` low.

A core reset in mid-traffic works as follows. If the pin is first sampled low
at edge T', the lanes and the spine sample their reset at T' + 4. Verdicts and
alarms registered up to T' + 3 are issued normally. None is registered from
T' + 4 until the first packet after E0, and the packets then in flight are
lost without a verdict. The map clears at the same edge, and the verdicts
issued before the reset used the map as it was before. After E0:

* The beat sampled at E0 is beat 0 of a new packet. Half a packet left from
  before the reset is therefore seen as a new packet, usually a runt.
* Packets with L <= E0 + 256 are not inspected.
* The fabric side sees the core leave reset two or three ``hclk`` edges after
  E0. An access whose address phase is sampled before E0 gets ERROR, and this
  includes an access in the first ``hclk`` cycle after ``core_rst_n`` rises.
  An access whose address phase is sampled four or more ``hclk`` edges after
  E0 is performed. Between the two either outcome is correct, because the
  slave decides from a registered address one edge after the address phase
  and the core registers are already out of reset at E0.

A fabric reset leaves the core domain, the lanes and the traffic untouched.
An address phase sampled at the first ``hclk`` edge at which ``ahb_hresetn``
is sampled high is accepted, and is performed unless it gets ERROR for one of
the reasons above.

A fabric reset during a bridge write never writes a register that was not
addressed, nor one with the fields of two transfers mixed. The payload
registers keep their contents through the reset and cannot load while a
request is open, so the core domain performs the write once as it was issued,
or not at all if the request had not yet been raised. If it is performed, it
takes effect before ``ahb_hresetn`` rises.

Test and scan
-------------

In functional mode ``scan_en`` and ``test_mode`` are low. In shift mode
``scan_clk`` (100 MHz) is applied on both ``core_clk`` and ``hclk``,
``test_mode`` is high and ``scan_en`` is high while shifting. ``scan_en``
drives the test enable of all clock gates, and each SRAM has ``ce_in`` held
low while it is high. The chains use SDFH flip-flops, which have only a QN
output, so a chain inverts the data at each flip-flop unless the stitching
corrects it. The length and inversion of each chain are recorded by the scan
step of the flow.

Requests that meet
------------------

The outcome where two requests can meet on one address or resource is as
follows. "Free" means that either order is correct, and a testbench must
accept both.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - two packets of one lane on one source set or destination
     - in arrival order at any spacing, through the bypass
   * - packets of different lanes on one destination
     - each lane has its own tables, and the lanes meet only in the map
   * - a packet and the scrubber on one bank
     - they never share a bank in one slot pair, and the scrubber changes
       no result
   * - alarms of several lanes at one edge
     - applied together, an entry named twice is set once
   * - an alarm and a MAP_SET on one entry at one edge
     - set once, with count MAP_HOLD
   * - a set and a MAP_CLEAR on one entry at one edge
     - the set wins, at different edges the later one wins
   * - a set and an epoch boundary at one edge
     - the set wins, and that boundary is not counted
   * - a MAP_HOLD write near a set
     - free for sets from the write's address phase to its response, which
       load the old or the new hold
   * - an EPOCH_PERIOD write near a boundary
     - free, the boundary falls at the old or the new period
   * - a comparator or threshold write during traffic
     - free for packets with L from 16 core cycles before the write's address
       phase to 16 core cycles after its response, and for the table entries
       they update, the old value before that and the new value after. Each
       packet takes all of its verdict fields and its table update from one
       setting
   * - a counter, status, map or epoch read near an update
     - free for events registered from 16 core cycles before the read's
       address phase until its response, earlier events included and later
       ones not
   * - a sweep_late event and a write 1 to clear at one edge
     - the bit stays set
   * - a register access and a core reset
     - OKAY or ERROR, and a write may have taken effect just before the
       reset, but nothing is performed after it and all registers then
       hold their reset values
   * - a register access and a fabric reset
     - performed once, with all its fields, or not at all, no response
   * - two AHB transfers
     - one at a time, in order
