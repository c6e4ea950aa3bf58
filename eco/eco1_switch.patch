--- a/rtl/sic_switch.sv
+++ b/rtl/sic_switch.sv
@@ -323,11 +323,15 @@
 
   for (genvar g = 0; g < 2; g++) begin : g_engine
     logic starts_here;
+    logic lands_at_start;
     logic follows_lookup;
 
     assign starts_here = start & (engine_next == 1'(g));
+    // A lookup that lands in the start edge of its own entry is taken from the lookup, since the
+    // entry holds it only from that edge on.
+    assign lands_at_start = starts_here & (start_entry == lookup_target);
     // a replacement that lands after the start still steers the reads
-    assign follows_lookup = lookup_load & entry_valid[lookup_target] & entry_started[lookup_target] & (entry_engine[lookup_target] == 1'(g));
+    assign follows_lookup = lookup_load & entry_valid[lookup_target] & (entry_started[lookup_target] & (entry_engine[lookup_target] == 1'(g)) | lands_at_start);
 
     always_ff @(posedge gclk) begin
       if (rst) begin
