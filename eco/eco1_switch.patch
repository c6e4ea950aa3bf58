--- a/rtl/sic_switch.sv
+++ b/rtl/sic_switch.sv
@@ -142,8 +142,17 @@
 
   assign queue_gap = entry_full[newest] ? QUEUE_AFTER_FULL : QUEUE_AFTER_QUEUED;
 
+  // A command acted on in the edge after a reload-only switch swapped still waits the gap behind it,
+  // since that switch's engine reads for another 11 edges; the gap counts from the swap, one edge
+  // back.
+  logic after_queued_swap;
+
+  assign after_queued_swap = ev_swap & ~entry_full[~head];
+
   always_comb begin
-    if (!newest_valid)
+    if (!newest_valid && after_queued_swap)
+      queued_remaining = QUEUE_AFTER_QUEUED - 6'd1;
+    else if (!newest_valid)
       queued_remaining = QUEUE_MINIMUM;
     else if (entry_remaining[newest] + queue_gap > QUEUE_MINIMUM)
       queued_remaining = entry_remaining[newest] + queue_gap;
@@ -323,11 +332,15 @@
 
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
