--- a/rtl/arf_comparator.sv
+++ b/rtl/arf_comparator.sv
@@ -11,9 +11,9 @@
   input  logic [15:0]  src_port,
   input  logic [15:0]  udp_len,
   input  logic         packet_done,
-  output logic         port_match,
+  output logic         port_match,     // registered at L+1 with the field, held to the next packet's L+1
   output logic         match,          // registered at L+2
-  output logic [3:0]   class_number
+  output logic [3:0]   match_class     // registered at L+1 with the field
 );
 
   logic [31:0] pattern_low;
@@ -22,6 +22,7 @@
   logic [31:0] mask_high;
   logic [15:0] port;
   logic [3:0]  offset_index;
+  logic [3:0]  class_number;
   logic        enable;
   logic [4:0]  word_gclk;
   logic [4:0]  word_load;
@@ -98,6 +99,7 @@
   // FIELD SELECT
   logic [31:0] window_word [16];
   logic [63:0] field;
+  logic        port_equal;
   logic        length_ok;
   logic        qualify;
   logic [63:0] field_q;
@@ -114,9 +116,11 @@
   assign field[31:0]  = window_word[offset_index];
   assign field[63:32] = window_word[offset_index + 4'd1];
 
-  assign port_match = enable & (src_port == port);
+  // The port match and the class are taken at the same edge as qualify, so that a packet sees one setting
+  // of the control word in its port_hit, sig_hit and sig_class.
+  assign port_equal = enable & (src_port == port);
   assign length_ok  = {1'b0, udp_len} >= 17'({offset_index, 2'b00}) + 17'd16;
-  assign qualify    = port_match & length_ok & (offset_index != 4'd15);
+  assign qualify    = port_equal & length_ok & (offset_index != 4'd15);
 
   arf_clock_gate u_select_gate (
     .clk     (clk),
@@ -126,8 +130,10 @@
   );
 
   always_ff @(posedge select_gclk) begin
-    field_q   <= field;
-    qualify_q <= qualify;
+    field_q     <= field;
+    qualify_q   <= qualify;
+    port_match  <= port_equal;
+    match_class <= class_number;
   end
 
   // PATTERN COMPARE
--- a/rtl/arf_dest_table.sv
+++ b/rtl/arf_dest_table.sv
@@ -13,7 +13,7 @@
   input  logic                       lookup_valid,      // cycle ending at R, only while slot_read is high
   input  logic [8:0]                 lookup_dst_index,  // cycle ending at R
   input  logic [15:0]                lookup_udp_len,    // cycle ending at R
-  input  logic                       lookup_port_hit,   // cycle ending at R
+  input  logic                       lookup_port_hit,   // cycle ending at R+1
   input  logic [7:0]                 dst_fraction,      // static
   input  logic [DST_COUNT_WIDTH-1:0] dst_min_total,     // static
   output logic                       dst_flag,          // registered at R+5, held to the next packet's R+5
@@ -262,7 +262,6 @@
   logic        packet_issue_bank;
   logic [7:0]  packet_issue_row;
   logic [15:0] packet_issue_length;
-  logic        packet_issue_port_hit;
   logic        scrub_issue_bank;
   logic [7:0]  scrub_issue_row;
 
@@ -270,7 +269,6 @@
     packet_issue_bank     <= request_bank;
     packet_issue_row      <= request_row;
     packet_issue_length   <= lookup_udp_len;
-    packet_issue_port_hit <= lookup_port_hit;
   end
 
   always_ff @(posedge scrub_issue_gclk) begin
@@ -339,8 +337,13 @@
   assign bypass_entry.entry  = step_entry(packet_new_entry, bypass_step);
   assign bypass_entry.coarse = 4'b0001;
 
+  // port_hit is taken one edge after the issue stage. The signature array registers it at L+1 with the
+  // comparators' qualify, so the reflector count follows the same setting as the packet's verdict.
+  logic packet_read_port_hit;
+
   always_ff @(posedge packet_read_gclk) begin
-    packet_read_entry <= packet_match ? bypass_entry : bank_read_entry[packet_issue_bank];
+    packet_read_entry    <= packet_match ? bypass_entry : bank_read_entry[packet_issue_bank];
+    packet_read_port_hit <= lookup_port_hit;
   end
 
   always_ff @(posedge scrub_read_gclk) begin
@@ -361,7 +364,7 @@
 
   assign packet_entry     = coarse_entry(packet_read_entry);
   assign halved_entry     = step_entry(packet_entry, 1'b1);
-  assign reflector_length = packet_issue_port_hit ? packet_issue_length : '0;
+  assign reflector_length = packet_read_port_hit ? packet_issue_length : '0;
 
   always_ff @(posedge packet_a_gclk) begin
     packet_a_bank                 <= packet_issue_bank;
--- a/rtl/arf_signature.sv
+++ b/rtl/arf_signature.sv
@@ -14,7 +14,7 @@
   input  logic [9:0]   request_addr,
   input  logic [31:0]  request_wdata,
   output logic [31:0]  read_data,       // registered the cycle after request_valid
-  output logic         port_hit,        // follows the tuser of the latest beat 0
+  output logic         port_hit,        // registered at L+1, held to the next packet's L+1
   output logic         sig_hit,         // registered at L+3
   output logic [3:0]   sig_class
 );
@@ -56,7 +56,7 @@
       .packet_done  (packet_done),
       .port_match   (port_match[c]),
       .match        (match[c]),
-      .class_number (comparator_class[c])
+      .match_class  (comparator_class[c])
     );
   end
 
@@ -99,8 +99,9 @@
     end
   end
 
+  assign port_hit = |port_match;
+
   always_ff @(posedge clk) begin
-    port_hit  <= |port_match;
     sig_hit   <= |match;
     sig_class <= first_class;
   end
--- a/rtl/arf_table_scrubber.sv
+++ b/rtl/arf_table_scrubber.sv
@@ -21,15 +21,18 @@
 );
 
   logic [BANK_WIDTH-1:0] priority_bank;
+  logic [BANK_WIDTH-1:0] spare_offset;
   logic                  priority_blocked;
   logic [4:0]            sweep_epochs [BANKS];
 
   // BANK CHOICE
   // The priority bank moves on only once it has been served, so a bank that the packets keep
-  // hitting is still served at the next free slot. Its neighbour is scrubbed in the meantime.
+  // hitting is still served at the next free slot. In the meantime the other banks are scrubbed
+  // in turn: spare_offset steps over the BANKS-1 banks after the priority bank, none of which is
+  // the packet's.
   assign scrub_valid      = slot_read & ~clear_busy;
   assign priority_blocked = request_valid & (request_bank == priority_bank);
-  assign scrub_bank       = priority_blocked ? BANK_WIDTH'(priority_bank + 1'b1) : priority_bank;
+  assign scrub_bank       = priority_blocked ? BANK_WIDTH'(priority_bank + spare_offset + 1'b1) : priority_bank;
   assign scrub_row        = row_pointer[scrub_bank];
 
   always_ff @(posedge core_clk) begin
@@ -40,6 +43,14 @@
     end
   end
 
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      spare_offset <= '0;
+    end else if (scrub_valid && priority_blocked) begin
+      spare_offset <= (spare_offset == BANK_WIDTH'(BANKS - 2)) ? '0 : BANK_WIDTH'(spare_offset + 1'b1);
+    end
+  end
+
   // ROW POINTERS AND SWEEP AGE
   for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
     logic served;
--- a/rtl/arf_verdict.sv
+++ b/rtl/arf_verdict.sv
@@ -10,7 +10,7 @@
   input  logic [15:0]  pkt_tag,
   input  logic [8:0]   dst_index,
   input  logic [511:0] map_active,
-  input  logic         port_hit,          // valid from L to L+2
+  input  logic         port_hit,          // valid from L+1 to L+3
   input  logic         sig_hit,           // registered at L+3
   input  logic [3:0]   sig_class,
   input  logic [4:0]   src_count,         // held from R+3 to the next packet's R+3
@@ -25,7 +25,7 @@
   logic [8:1]  valid;
   logic [8:1]  inspected;
   logic [15:0] tag          [8:1];
-  logic        port_seen    [8:1];
+  logic        port_seen    [8:2];
   logic [63:0] map_group;
   logic [5:0]  group_index;
   logic        map_hit      [8:2];
@@ -48,7 +48,6 @@
   always_ff @(posedge clk) begin
     inspected[1] <= packet_inspected;
     tag[1]       <= pkt_tag;
-    port_seen[1] <= port_hit;
   end
 
   // MAP LOOKUP
@@ -71,6 +70,10 @@
     for (int k = 2; k <= 8; k++) begin
       inspected[k] <= inspected[k-1];
       tag[k]       <= tag[k-1];
+    end
+
+    port_seen[2] <= port_hit;
+    for (int k = 3; k <= 8; k++) begin
       port_seen[k] <= port_seen[k-1];
     end
 
