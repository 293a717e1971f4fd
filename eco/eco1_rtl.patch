--- a/rtl/arf_verdict.sv
+++ b/rtl/arf_verdict.sv
@@ -97,6 +97,7 @@
 
   // ACTION
   logic       evidence;
+  logic       flagged_reflector;
   logic [1:0] action;
   logic       table_heavy;
   logic       table_flag;
@@ -107,10 +108,14 @@
   assign table_count = inspected[8] ? source_count[8] : 5'd0;
   assign evidence    = sig_seen[8] | (port_seen[8] & source_heavy[8]);
 
+  // A reflector-port packet to a mapped destination is dropped once the destination is flagged,
+  // before its source reaches the threshold (ECO 1).
+  assign flagged_reflector = port_seen[8] & dest_flag;
+
   always_comb begin
     if (!inspected[8]) begin
       action = ACTION_NOT_INSPECTED;
-    end else if (map_hit[8] & evidence) begin
+    end else if (map_hit[8] & (evidence | flagged_reflector)) begin
       action = ACTION_DROP;
     end else if (evidence | dest_flag | (map_hit[8] & port_seen[8])) begin
       action = ACTION_MARK;
