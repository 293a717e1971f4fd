--- a/tb/arf_model.sv
+++ b/tb/arf_model.sv
@@ -230,7 +230,8 @@
                 $sformatf("lane %0d verdict for L=%0d registered at edge %0d, expected %0d",
                           lane, expected.last_edge - e0, at_edge - e0, expected.at_edge - e0));
           check(CK_VERDICT_VALUE, vd_data[lane] === expected.data,
-                $sformatf("lane %0d verdict for L=%0d is %h, expected %h", lane, expected.last_edge - e0, vd_data[lane], expected.data));
+                $sformatf("lane %0d verdict for L=%0d is %h, expected %h%s", lane, expected.last_edge - e0, vd_data[lane],
+                          expected.data, action_note(vd_data[lane], expected.data)));
           if (at_edge - expected.last_edge > latency_max)
             latency_max = at_edge - expected.last_edge;
           verdicts_seen[lane]++;
@@ -249,6 +250,13 @@
     end
   endfunction
 
+  function automatic string action_note(logic [31:0] seen, logic [31:0] expected);
+    if (seen[15:14] === expected[15:14])
+      return "";
+    return $sformatf(" (entry %s gave %s, expected %s)", entry_name(expected), action_name(seen[15:14]),
+                     action_name(expected[15:14]));
+  endfunction
+
   // MODEL STEP
   function automatic void step(longint at_edge);
     logic [8:0] set_now [$];
@@ -508,7 +516,7 @@
       if (flag)
         raise_alarm(lane, packet.read_edge + ALARM_DELAY, packet.tuser[8:0]);
 
-      if (packet.map_hit && (packet.sig_hit || (packet.port_hit && heavy)))
+      if (packet.map_hit && (packet.sig_hit || (packet.port_hit && (heavy || flag))))
         action = 2'd2;
       else if (packet.sig_hit || (packet.port_hit && heavy) || flag || (packet.map_hit && packet.port_hit))
         action = 2'd1;
--- a/tb/arf_tb.sv
+++ b/tb/arf_tb.sv
@@ -200,6 +200,17 @@
   int            ops_done;
   longint        last_op_edge;
 
+  // Verdict bits that an action table entry fixes: action, sig_hit, port_hit, src_heavy, dst_flag, map_hit.
+  localparam logic [31:0] ENTRY_BITS = 32'h0000_E1E0;
+
+  typedef struct {
+    int          lane;
+    logic [15:0] tag;
+    logic [31:0] expected;   // ENTRY_BITS of the verdict
+  } entry_watch_t;
+
+  entry_watch_t entry_watch [$];
+
   logic [47:0]  case_cfg [0:4095];
   logic [175:0] case_pkt [0:65535];
   logic [67:0]  case_vd [0:65535];
@@ -1280,6 +1291,128 @@
         reg_check(SPINE_MAP_VALID + 16'(4 * j));
       reg_check(SPINE_EPOCH_COUNT);
       sync_ops();
+
+      restart();
+      test_action_entries();
+    endtask
+
+    // TEST: ACTION ENTRIES
+    static function logic [31:0] entry_bits(bit port_hit, bit src_heavy, bit map_hit, bit dst_flag, logic [1:0] action);
+      return {16'h0, action, 1'b0, 4'h0, port_hit, src_heavy, dst_flag, map_hit, 5'h0};
+    endfunction
+
+    static function logic [31:0] light_source(int number);
+      return {6'h0, 16'h0A00 | 16'(number), 10'(number)};
+    endfunction
+
+    static function void send_entry(int lane, logic [8:0] dst, logic [31:0] src_hash, logic [15:0] src_port,
+                                    logic [15:0] udp_len, logic [31:0] expected);
+      entry_watch_t watch;
+      logic [95:0] tuser;
+      tuser = tuser_of(dst, src_hash, src_port, udp_len);
+      watch.lane = lane;
+      watch.tag = tuser_tag(tuser);
+      watch.expected = expected;
+      entry_watch.push_back(watch);
+      void'(send(make_packet(lane, tuser, payload_from_seed(payload_seeds[0]))));
+    endfunction
+
+    // These come last in their run, so they are printed even past the first 30 failures.
+    static function void check_always(check_e id, bit ok, string message);
+      check(id, ok, message);
+      if (!ok && failures > 30)
+        $display("mismatch %s at %0t: %s", id.name(), $realtime, message);
+    endfunction
+
+    static function void judge_entry(entry_watch_t watch, logic [31:0] data);
+      if ((data & ENTRY_BITS & ~32'h0000_C000) !== (watch.expected & ~32'h0000_C000))
+        check_always(CK_ACTION_ENTRY, 0, $sformatf("lane %0d tag %h meant for entry %s shows entry %s with %s",
+                                                   watch.lane, watch.tag, entry_name(watch.expected), entry_name(data),
+                                                   action_name(data[15:14])));
+      else
+        check_always(CK_ACTION_ENTRY, data[15:14] === watch.expected[15:14],
+                     $sformatf("lane %0d tag %h: action table entry %s gave %s, expected %s", watch.lane, watch.tag,
+                               entry_name(data), action_name(data[15:14]), action_name(watch.expected[15:14])));
+    endfunction
+
+    // Each lane sends the entries with sig_hit clear and port_hit set, and two on another port, to four kinds
+    // of destination: mapped and flagged, mapped with a total under DST_MIN_TOTAL, unmapped and flagged by
+    // its own packet (its alarm maps it only after that packet has sampled the map), and unmapped with a
+    // small total. Light sources are new to the lane. The hot source is heavy from its third packet on.
+    static task test_action_entries();
+      logic [8:0]  mapped_flagged;
+      logic [8:0]  mapped_quiet;
+      logic [8:0]  unmapped_quiet;
+      logic [8:0]  warm;
+      logic [31:0] hot;
+      int          responses [4];
+      ahb_response_t response;
+      require(CK_ACTION_ENTRY);
+      require(CK_DROP_COUNT);
+      require(COV_NOT_INSPECTED);
+
+      make_pools();
+      mapped_flagged = 9'h1E0;
+      mapped_quiet = 9'h1E1;
+      unmapped_quiet = 9'h1E2;
+      warm = 9'h1F0;
+      hot = {6'h0, 16'hBEEF, 10'h3FF};
+
+      // same fields inside the post-reset clear
+      reg_write(SPINE_MAP_SET, 32'(mapped_flagged));
+      for (int lane = 0; lane < 4; lane++)
+        reg_write(comparator_address(lane, 0, CMP_CONTROL), comparator_control(16'd123, 15, 0, 1));
+      sync_ops();
+      if (core_edge + 8 > u_model.e0 + 256)
+        fail($sformatf("no room for packets inside the post-reset clear (edge %0d after E0)", core_edge - u_model.e0));
+      for (int lane = 0; lane < 4; lane++)
+        send_entry(lane, mapped_flagged, light_source(0), 16'd123, 16'd1000, entry_bits(1, 0, 1, 0, 2'd3));
+      wait_clear();
+
+      lane_thresholds(0, 10'd3, 8'd128, 29'd1000);
+      lane_thresholds(1, 10'd3, 8'd128, 29'd1000);
+      lane_thresholds(2, 10'd3, 8'd128, 29'd1000);
+      lane_thresholds(3, 10'd3, 8'd128, 29'd1000);
+      reg_write(SPINE_MAP_SET, 32'(mapped_quiet));
+      wait_core(16);
+
+      for (int lane = 0; lane < 4; lane++) begin
+        send_entry(lane, warm, hot, 16'd4000, 16'd10, entry_bits(0, 0, 0, 0, 2'd0));
+        send_entry(lane, warm, hot, 16'd4000, 16'd10, entry_bits(0, 0, 0, 0, 2'd0));
+
+        send_entry(lane, mapped_flagged, light_source(0), 16'd123, 16'd1000, entry_bits(1, 0, 1, 1, 2'd2));
+        send_entry(lane, mapped_flagged, light_source(1), 16'd123, 16'd100, entry_bits(1, 0, 1, 1, 2'd2));
+        send_entry(lane, mapped_flagged, hot, 16'd123, 16'd100, entry_bits(1, 1, 1, 1, 2'd2));
+        send_entry(lane, mapped_flagged, light_source(2), 16'd4000, 16'd100, entry_bits(0, 0, 1, 1, 2'd1));
+        send_entry(lane, mapped_flagged, hot, 16'd4000, 16'd100, entry_bits(0, 1, 1, 1, 2'd1));
+
+        send_entry(lane, mapped_quiet, light_source(3), 16'd123, 16'd10, entry_bits(1, 0, 1, 0, 2'd1));
+        send_entry(lane, mapped_quiet, hot, 16'd123, 16'd10, entry_bits(1, 1, 1, 0, 2'd2));
+
+        send_entry(lane, 9'h1E4 + 9'(2 * lane), light_source(4), 16'd123, 16'd1000, entry_bits(1, 0, 0, 1, 2'd1));
+        send_entry(lane, 9'h1E5 + 9'(2 * lane), hot, 16'd123, 16'd1000, entry_bits(1, 1, 0, 1, 2'd1));
+
+        send_entry(lane, unmapped_quiet, light_source(5), 16'd123, 16'd10, entry_bits(1, 0, 0, 0, 2'd0));
+        send_entry(lane, unmapped_quiet, hot, 16'd123, 16'd10, entry_bits(1, 1, 0, 0, 2'd1));
+      end
+      drain();
+
+      foreach (entry_watch[i])
+        check_always(CK_ACTION_ENTRY, 0, $sformatf("lane %0d tag %h for entry %s gave no verdict", entry_watch[i].lane,
+                                                   entry_watch[i].tag, entry_name(entry_watch[i].expected)));
+      entry_watch.delete();
+
+      // DROP_COUNT counts the three drops on port 123 to the mapped and flagged destination and the one
+      // from the hot source to the mapped quiet one.
+      for (int lane = 0; lane < 4; lane++)
+        responses[lane] = reg_raw(request(lane_address(lane, DROP_COUNT), 0));
+      sync_ops();
+      for (int lane = 0; lane < 4; lane++) begin
+        response = op_responses[responses[lane] % 1024];
+        check_always(CK_DROP_COUNT, !response.error && response.rdata === 32'd4,
+                     $sformatf("lane %0d DROP_COUNT reads %0d after the directed entries, expected 4 (two of them from entry %s)",
+                               lane, response.rdata, entry_name(entry_bits(1, 0, 1, 1, 2'd2))));
+      end
     endtask
 
     // TEST: CORE RESET
@@ -1603,6 +1736,17 @@
 
   endclass
 
+  // DIRECTED ENTRY MONITOR
+  always @(posedge core_clk)
+    for (int lane = 0; lane < 4; lane++)
+      if (vd_valid[lane])
+        for (int i = 0; i < entry_watch.size(); i++)
+          if (entry_watch[i].lane == lane && entry_watch[i].tag == vd_data[lane][31:16]) begin
+            bench::judge_entry(entry_watch[i], vd_data[lane]);
+            entry_watch.delete(i);
+            break;
+          end
+
   // RUN
 
   initial begin
--- a/tb/arf_tb_pkg.sv
+++ b/tb/arf_tb_pkg.sv
@@ -24,6 +24,8 @@
     CK_NO_STRAY_WRITE,     // interrupted write leaves old or new value, and nothing else changes
     CK_NO_REPLAY,          // an aborted transfer is never performed later
     CK_RESET_VALUE,        // register reads its reset value after a core reset
+    CK_ACTION_ENTRY,       // directed packet gets its action table entry and action
+    CK_DROP_COUNT,         // DROP_COUNT after the directed entries
     COV_GOOD_PACKET,
     COV_RUNT,
     COV_OVERLONG,
@@ -185,6 +187,22 @@
     logic [31:0] data;
   } verdict_t;
 
+  // VERDICT FIELDS
+  function automatic string action_name(logic [1:0] action);
+    case (action)
+      2'd0: return "forward";
+      2'd1: return "mark";
+      2'd2: return "drop";
+      2'd3: return "not inspected";
+      default: return "unknown";
+    endcase
+  endfunction
+
+  // Names the action table entry of a verdict in the order of the interface specification's table.
+  function automatic string entry_name(logic [31:0] data);
+    return $sformatf("sig_hit %b port_hit %b src_heavy %b map_hit %b dst_flag %b", data[13], data[8], data[7], data[5], data[6]);
+  endfunction
+
   typedef struct {
     longint     at_edge;
     int         lane;
