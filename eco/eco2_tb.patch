--- a/tb/arf_model.sv
+++ b/tb/arf_model.sv
@@ -86,6 +86,12 @@
   longint        last_activity;
   bit            vd_before [4];
 
+  // SETTING WINDOW
+  // Packets of a lane with L in this window may see either side of a comparator write, so their test judges
+  // the setting bits of their verdicts and the reference judges the rest.
+  longint      setting_from [4];
+  longint      setting_until [4];
+
   // CASE FILE EXPECTATIONS
   bit          case_mode;
   verdict_t    case_verdicts [4][$];
@@ -109,8 +115,11 @@
     case_mode = 0;
     latency_max = 0;
     last_activity = 0;
-    for (int lane = 0; lane < 4; lane++)
+    for (int lane = 0; lane < 4; lane++) begin
       vd_before[lane] = 0;
+      setting_from[lane] = 0;
+      setting_until[lane] = -1;
+    end
     clear_statistics();
     reset_core();
   end
@@ -229,9 +238,14 @@
           check(CK_VERDICT_EDGE, expected.at_edge == at_edge,
                 $sformatf("lane %0d verdict for L=%0d registered at edge %0d, expected %0d",
                           lane, expected.last_edge - e0, at_edge - e0, expected.at_edge - e0));
-          check(CK_VERDICT_VALUE, vd_data[lane] === expected.data,
-                $sformatf("lane %0d verdict for L=%0d is %h, expected %h%s", lane, expected.last_edge - e0, vd_data[lane],
-                          expected.data, action_note(vd_data[lane], expected.data)));
+          if (expected.last_edge >= setting_from[lane] && expected.last_edge <= setting_until[lane])
+            check(CK_VERDICT_VALUE, (vd_data[lane] & ~SETTING_BITS) === (expected.data & ~SETTING_BITS),
+                  $sformatf("lane %0d verdict for L=%0d is %h, expected %h outside the setting bits", lane,
+                            expected.last_edge - e0, vd_data[lane], expected.data));
+          else
+            check(CK_VERDICT_VALUE, vd_data[lane] === expected.data,
+                  $sformatf("lane %0d verdict for L=%0d is %h, expected %h%s", lane, expected.last_edge - e0, vd_data[lane],
+                            expected.data, action_note(vd_data[lane], expected.data)));
           if (at_edge - expected.last_edge > latency_max)
             latency_max = at_edge - expected.last_edge;
           verdicts_seen[lane]++;
--- a/tb/arf_tb.sv
+++ b/tb/arf_tb.sv
@@ -163,12 +163,14 @@
   string  test_name;
   string  case_dir;
   int     seed;
+  int     scrub_epochs;
 
   logic [15:0] next_tag;
   logic [31:0] payload_seeds [8];
   logic [15:0] port_pool [4];
   logic [31:0] src_pool [16];
   logic [8:0]  dst_pool [16];
+  logic [8:0]  fresh_dst [$];
 
   typedef struct {
     int     packets;
@@ -211,6 +213,18 @@
 
   entry_watch_t entry_watch [$];
 
+  // Verdicts of chosen packets, kept for their test to judge once the traffic has drained.
+  typedef struct {
+    int          lane;
+    logic [15:0] tag;
+    longint      last_edge;
+    logic [95:0] tuser;
+    bit          seen;
+    logic [31:0] data;
+  } packet_watch_t;
+
+  packet_watch_t packet_watch [$];
+
   logic [47:0]  case_cfg [0:4095];
   logic [175:0] case_pkt [0:65535];
   logic [67:0]  case_vd [0:65535];
@@ -1734,6 +1748,275 @@
       sync_ops();
     endtask
 
+    // TEST: REWRITE
+    // Comparator 0 of lane 0 has pattern 0 and mask 0, so every field matches, and the lane has DST_FRACTION 0
+    // and DST_MIN_TOTAL 0. Each packet goes to a destination that is new since the last reset, so dst_flag is
+    // set exactly when its bytes were counted as reflector bytes.
+    static function logic [31:0] setting_bits(logic [31:0] control, logic [95:0] tuser, logic [31:0] verdict);
+      bit port_hit;
+      bit sig_hit;
+      bit flag;
+      bit evidence;
+      logic [1:0] action;
+      port_hit = control[31] && control[15:0] == tuser_src_port(tuser);
+      sig_hit = port_hit && control[19:16] != 4'd15 && {1'b0, tuser_udp_len(tuser)} >= 17'(4 * control[19:16] + 16);
+      flag = port_hit;
+      evidence = sig_hit || (port_hit && verdict[7]);
+      if (verdict[5] && (evidence || (port_hit && flag)))
+        action = 2'd2;
+      else if (evidence || flag || (verdict[5] && port_hit))
+        action = 2'd1;
+      else
+        action = 2'd0;
+      return {16'h0, action, sig_hit, sig_hit ? control[27:24] : 4'h0, port_hit, 1'b0, flag, 6'h0};
+    endfunction
+
+    static function string phase_name(longint last_edge);
+      return (last_edge + 1 - u_model.e0) % 2 == 0 ? "even" : "odd";
+    endfunction
+
+    // Core edges after which both clocks repeat their relative phase.
+    static function int common_period();
+      int a;
+      int b;
+      int t;
+      a = core_low_ps + core_high_ps;
+      b = HCLK_PERIOD_PS;
+      while (b != 0) begin
+        t = a % b;
+        a = b;
+        b = t;
+      end
+      return HCLK_PERIOD_PS / a;
+    endfunction
+
+    static task rewrite_setup(logic [31:0] old_control);
+      int pick;
+      logic [8:0] swap;
+      restart();
+      lane_thresholds(0, 10'h3FF, 8'd0, 29'd0);
+      write_comparator(0, 0, '0, '0, old_control);
+      fresh_dst.delete();
+      for (int i = 0; i < 512; i++)
+        fresh_dst.push_back(9'(i));
+      for (int i = 511; i > 0; i--) begin
+        pick = random_below(i + 1);
+        swap = fresh_dst[i];
+        fresh_dst[i] = fresh_dst[pick];
+        fresh_dst[pick] = swap;
+      end
+      wait_clear();
+    endtask
+
+    // Back-to-back packets from base + 3 + shift on, and the write's address phase on hclk edge delay after core
+    // edge base + 24. Returns the first packet that does not show the old setting, as an offset from base.
+    static task rewrite_burst(string name, logic [31:0] old_control, logic [31:0] new_control, bit two_ports, int delay,
+                              int shift, output longint base, output longint first_new, inout int mixed [2]);
+      localparam int PACKETS = 64;
+      ahb_request_t entry;
+      ahb_response_t response;
+      packet_watch_t watch;
+      logic [31:0] old_bits;
+      logic [31:0] new_bits;
+      logic [31:0] seen_bits;
+      longint free_from;
+      longint free_until;
+      int common;
+      int number;
+      bit ok;
+      bit either;
+
+      reg_write(comparator_address(0, 0, CMP_CONTROL), old_control);
+      sync_ops();
+      common = common_period();
+      base = (core_edge + 64 + common - 1) / common * common;
+      wait_edge(base - 8);
+
+      u_model.setting_from[0] = base + 3 + shift;
+      u_model.setting_until[0] = base + 3 + shift + 2 * (PACKETS - 1);
+      for (int i = 0; i < PACKETS; i++) begin
+        watch.lane = 0;
+        watch.tuser = tuser_of(fresh_dst.pop_front(), random32(), two_ports && random_below(2) == 0 ? 16'h6262 : 16'h5151, 16'd100);
+        watch.tag = tuser_tag(watch.tuser);
+        watch.last_edge = base + 3 + shift + 2 * i;
+        watch.seen = 0;
+        packet_watch.push_back(watch);
+        send_at(make_packet(0, watch.tuser, payload_from_seed(random32())), watch.last_edge - 1);
+      end
+      entry = request(comparator_address(0, 0, CMP_CONTROL), 1, new_control);
+      entry.at_edge = hclk_edge_after(base + 24) + delay;
+      number = enqueue(OP_WRITE, entry);
+      sync_ops();
+      drain();
+
+      // Packets from 16 edges before the address phase to 16 after the response may take either setting.
+      response = op_responses[number % 1024];
+      free_from = response.address_core_edge - 16;
+      free_until = response.done_core_edge + 16;
+      first_new = -1;
+      foreach (packet_watch[i]) begin
+        watch = packet_watch[i];
+        if (!watch.seen) begin
+          fail($sformatf("rewrite %s: packet L=%0d gave no verdict", name, watch.last_edge - u_model.e0));
+          continue;
+        end
+        old_bits = setting_bits(old_control, watch.tuser, watch.data);
+        new_bits = setting_bits(new_control, watch.tuser, watch.data);
+        seen_bits = watch.data & SETTING_BITS;
+        either = seen_bits == old_bits || seen_bits == new_bits;
+        if (watch.last_edge < free_from)
+          ok = seen_bits == old_bits;
+        else if (watch.last_edge > free_until)
+          ok = seen_bits == new_bits;
+        else
+          ok = either;
+        check(CK_ONE_SETTING, ok, $sformatf("rewrite %s: L=%0d (%s phase, %0d edges after the address phase) verdict %h, the old setting gives %h and the new %h",
+                                            name, watch.last_edge - u_model.e0, phase_name(watch.last_edge),
+                                            watch.last_edge - response.address_core_edge, watch.data, old_bits, new_bits));
+        check(CK_REFLECTOR_BYTES, watch.data[6] == watch.data[8],
+              $sformatf("rewrite %s: L=%0d (%s phase) verdict %h has port_hit %b and dst_flag %b", name,
+                        watch.last_edge - u_model.e0, phase_name(watch.last_edge), watch.data, watch.data[8], watch.data[6]));
+        if (!either)
+          mixed[(watch.last_edge + 1 - u_model.e0) % 2]++;
+        if (first_new < 0 && seen_bits != old_bits)
+          first_new = watch.last_edge - base;
+      end
+      packet_watch.delete();
+    endtask
+
+    // Each case sweeps the write over eight hclk edges. For each edge the traffic starts at both parities of one
+    // base phase, so one of the two bursts has a packet whose L is the edge at which the write takes effect.
+    static task test_rewrite();
+      string       names [4];
+      logic [31:0] old_control [4];
+      logic [31:0] new_control [4];
+      bit          two_ports [4];
+      longint      base [2];
+      longint      first_new [2];
+      longint      effect;
+      int          mixed [2];
+      int          effects [2];
+      require(CK_ONE_SETTING);
+      require(CK_REFLECTOR_BYTES);
+      require(COV_REWRITE_EVEN);
+      require(COV_REWRITE_ODD);
+
+      // Set one at a time, because Verilator 5.046 fills only the first element of a pattern of function calls here.
+      names = '{"enable", "move", "disable", "index 15"};
+      old_control[0] = comparator_control(16'h5151, 0, 3, 0);
+      new_control[0] = comparator_control(16'h5151, 0, 3, 1);
+      old_control[1] = comparator_control(16'h5151, 0, 3, 1);
+      new_control[1] = comparator_control(16'h6262, 0, 3, 1);
+      old_control[2] = comparator_control(16'h5151, 0, 3, 1);
+      new_control[2] = 32'h0;
+      old_control[3] = comparator_control(16'h5151, 15, 3, 1);
+      new_control[3] = comparator_control(16'h6262, 15, 3, 1);
+      two_ports = '{0, 1, 0, 1};
+      make_pools();
+
+      for (int kind = 0; kind < 4; kind++) begin
+        mixed = '{0, 0};
+        effects = '{0, 0};
+        for (int delay = 0; delay < 8; delay++) begin
+          if (delay % 4 == 0)
+            rewrite_setup(old_control[kind]);
+          for (int shift = 0; shift < 2; shift++)
+            rewrite_burst(names[kind], old_control[kind], new_control[kind], two_ports[kind], delay, shift, base[shift],
+                          first_new[shift], mixed);
+
+          // The burst whose grid holds the effect edge switches one edge before the other.
+          if (first_new[0] >= 0 && first_new[1] >= 0 && (first_new[0] - first_new[1] == 1 || first_new[1] - first_new[0] == 1)) begin
+            effect = base[0] + (first_new[0] < first_new[1] ? first_new[0] : first_new[1]);
+            if ((effect + 1 - u_model.e0) % 2 == 0)
+              covered(COV_REWRITE_EVEN);
+            else
+              covered(COV_REWRITE_ODD);
+            effects[(effect + 1 - u_model.e0) % 2]++;
+          end
+        end
+        $display("rewrite %s: 16 writes, effect edge on an even-phase L %0d times and odd %0d times, mixed verdicts even %0d odd %0d",
+                 names[kind], effects[0], effects[1], mixed[0], mixed[1]);
+      end
+    endtask
+
+    // TEST: SCRUB
+    // Lane 0 gets one packet every two cycles with no idle slot pair, each in source bank 2 and destination bank 1
+    // on rows 0 to 127. One row of each other source bank is written with a count of 20 in epoch 0 and read at the
+    // last epoch. EPOCH_PERIOD is written with its shortest value, which is also its reset value.
+    static task scrub_traffic(longint end_edge);
+      logic [511:0] payload;
+      logic [31:0] src_hash;
+      payload = payload_from_seed(payload_seeds[0]);
+      while (core_edge < end_edge || ops_done != ops_queued) begin
+        while (u_driver.free_edge(0) < core_edge + 400) begin
+          if (u_driver.free_edge(0) < core_edge + 2)
+            fail($sformatf("scrub traffic left an idle slot at edge %0d", core_edge - u_model.e0));
+          src_hash = random32();
+          src_hash[9:7] = 3'b100;
+          void'(send(make_packet(0, tuser_of({2'b10, 7'(random32())}, src_hash, 16'd80, 16'(64 + random_below(1400))), payload)));
+        end
+        repeat (64) @(posedge core_clk);
+      end
+    endtask
+
+    // The traffic goes on until the read is answered, so that the read leaves no idle slot pair.
+    static task scrub_status_check();
+      ahb_response_t response;
+      int number;
+      number = reg_raw(request(lane_address(0, LANE_STATUS), 0));
+      scrub_traffic(core_edge + 64);
+      response = op_responses[number % 1024];
+      check(CK_SWEEP_LATE, !response.error && response.rdata === 32'h0000_2400,
+            $sformatf("LANE_STATUS reads %h in epoch %0d, expected 00002400 (sweep_late of source bank 2 and destination bank 1)",
+                      response.rdata, u_model.epoch));
+    endtask
+
+    // sweep_late sets at the 17th epoch boundary after a bank's last sweep, so LANE_STATUS is read just after it and
+    // again at the last epoch. The free banks' rows show a wrong decay only once their stamps wrap after 64 epochs,
+    // which +epochs=64 reaches.
+    static task test_scrub();
+      int          free_bank [3];
+      logic [31:0] probe [3];
+      packet_watch_t watch;
+      int          last_epoch;
+      require(CK_SWEEP_LATE);
+      require(CK_FREE_BANK_DECAY);
+
+      make_pools();
+      free_bank = '{0, 1, 3};
+      last_epoch = scrub_epochs > 17 ? scrub_epochs : 17;
+      reg_write(SPINE_EPOCH_PERIOD, 32'(MIN_EPOCH_PERIOD));
+      wait_clear();
+
+      for (int b = 0; b < 3; b++) begin
+        probe[b] = random32();
+        probe[b][9:0] = {2'(free_bank[b]), 8'd200};
+        repeat (20)
+          void'(send(make_packet(0, tuser_of(9'h1C8, probe[b], 16'd80, 16'd100), payload_from_seed(payload_seeds[1]))));
+      end
+      scrub_traffic(u_model.e0 + 17 * MIN_EPOCH_PERIOD + 40);
+      scrub_status_check();
+      scrub_traffic(u_model.e0 + longint'(last_epoch) * MIN_EPOCH_PERIOD + 40);
+      scrub_status_check();
+
+      for (int b = 0; b < 3; b++) begin
+        watch.lane = 0;
+        watch.tuser = tuser_of(9'h1C8, probe[b], 16'd80, 16'd100);
+        watch.tag = tuser_tag(watch.tuser);
+        watch.last_edge = send(make_packet(0, watch.tuser, payload_from_seed(payload_seeds[1]))) + 1;
+        watch.seen = 0;
+        packet_watch.push_back(watch);
+      end
+      drain();
+      foreach (packet_watch[i]) begin
+        watch = packet_watch[i];
+        check(CK_FREE_BANK_DECAY, watch.seen && watch.data[4:0] == 5'd1,
+              $sformatf("source bank %0d row %0d written with count 20 in epoch 0 gives src_count %0d in epoch %0d, expected 1",
+                        free_bank[i], 200, watch.data[4:0], u_model.epoch));
+      end
+      packet_watch.delete();
+    endtask
+
   endclass
 
   // DIRECTED ENTRY MONITOR
@@ -1747,6 +2030,17 @@
             break;
           end
 
+  // PACKET WATCH MONITOR
+  always @(posedge core_clk)
+    for (int lane = 0; lane < 4; lane++)
+      if (vd_valid[lane])
+        for (int i = 0; i < packet_watch.size(); i++)
+          if (packet_watch[i].lane == lane && !packet_watch[i].seen && packet_watch[i].tag == vd_data[lane][31:16]) begin
+            packet_watch[i].seen = 1;
+            packet_watch[i].data = vd_data[lane];
+            break;
+          end
+
   // RUN
 
   initial begin
@@ -1763,12 +2057,19 @@
       seed = 1;
     if (!$value$plusargs("case_dir=%s", case_dir))
       case_dir = "tests/cases";
+    if (!$value$plusargs("epochs=%d", scrub_epochs))
+      scrub_epochs = 17;
     random_seed(longint'(seed) * 1000 + longint'(test_name.len()));
   end
 
-  // Several times the longest run, so it only ends a hang.
+  // Several times the longest run, so it only ends a hang. The scrub run lasts whole epochs and gets its own limit.
   initial begin
-    #(1_000_000.0);
+    real limit_ns;
+    limit_ns = 1_000_000.0;
+    #1;
+    if (test_name == "scrub")
+      limit_ns = 3.0 * real'((scrub_epochs > 17 ? scrub_epochs : 17) + 1) * real'(MIN_EPOCH_PERIOD) * period_ns;
+    #(limit_ns - 1.0);
     $display("watchdog: test %s still running at %0t", test_name, $realtime);
     $display("BENCH FAIL");
     $finish;
@@ -1796,7 +2097,10 @@
         case (test_name)
           "tables": bench::test_tables();
           "framing": bench::test_framing();
-          "signature": bench::test_signature();
+          "signature": begin
+            bench::test_signature();
+            bench::test_rewrite();
+          end
           "flags": bench::test_flags();
           default: bench::test_map();
         endcase
@@ -1811,6 +2115,8 @@
       "core_reset": bench::test_core_reset();
       "fabric_reset": bench::test_fabric_reset();
       "reset_sweep": bench::test_reset_sweep();
+      "rewrite": bench::test_rewrite();
+      "scrub": bench::test_scrub();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     bench::drain();
--- a/tb/arf_tb_pkg.sv
+++ b/tb/arf_tb_pkg.sv
@@ -26,6 +26,10 @@
     CK_RESET_VALUE,        // register reads its reset value after a core reset
     CK_ACTION_ENTRY,       // directed packet gets its action table entry and action
     CK_DROP_COUNT,         // DROP_COUNT after the directed entries
+    CK_ONE_SETTING,        // packet near a comparator write takes one setting in all its verdict fields
+    CK_REFLECTOR_BYTES,    // reflector bytes counted exactly when the verdict has port_hit
+    CK_SWEEP_LATE,         // sweep_late set for the banks that the packets use, and no other
+    CK_FREE_BANK_DECAY,    // row of a bank that no packet uses decays by the epochs elapsed
     COV_GOOD_PACKET,
     COV_RUNT,
     COV_OVERLONG,
@@ -64,6 +68,8 @@
     COV_MAP_HIT,
     COV_AHB_BACK_TO_BACK,
     COV_AHB_WAIT,
+    COV_REWRITE_EVEN,      // a comparator write took effect at the L of an even-phase packet
+    COV_REWRITE_ODD,
     COV_COUNT
   } check_e;
 
@@ -198,6 +204,9 @@
     endcase
   endfunction
 
+  // Verdict bits that a comparator rewrite can change: action, sig_hit, sig_class, port_hit and dst_flag.
+  localparam logic [31:0] SETTING_BITS = 32'h0000_FF40;
+
   // Names the action table entry of a verdict in the order of the interface specification's table.
   function automatic string entry_name(logic [31:0] data);
     return $sformatf("sig_hit %b port_hit %b src_heavy %b map_hit %b dst_flag %b", data[13], data[8], data[7], data[5], data[6]);
