--- a/tb/natore_sic_tb.sv
+++ b/tb/natore_sic_tb.sv
@@ -5,11 +5,11 @@
 
   localparam int STIM_DEPTH  = 1 << 16;
   localparam int CX_DEPTH    = 1 << 15;
-  localparam int PROBE_DEPTH = 256;
+  localparam int PROBE_DEPTH = 1024;      // the switch run of ECO 1 holds 440 probes
   localparam int REPLY_DEPTH = 4096;
-  localparam int EVENT_DEPTH = 1024;
+  localparam int EVENT_DEPTH = 4096;      // and 1,851 switch events
   localparam int MAX_REPORTS = 40;        // default of +max_reports
-  localparam int MAX_GROUPS  = 128;
+  localparam int MAX_GROUPS  = 256;      // the switch run of ECO 1 has 211 probe groups
   localparam int NO_FIGURE   = 999;
 
   localparam logic [3:0] KIND_RST = 4'd1;
@@ -258,8 +258,8 @@
       end
       line = error_exp[error_index];
       error_index++;
-      // a later raise whose bits this event already carries was merged into it
-      while (error_index < n_error && error_exp[error_index][0]
+      // a later raise whose bits this event already carries was merged into it, if it came first
+      while (error_index < n_error && error_exp[error_index][0] && int'(error_exp[error_index][103:72]) <= e
              && (error_exp[error_index][71:40] & error_exp[error_index][39:8] & ~data) == 0)
         error_index++;
     end
@@ -271,6 +271,24 @@
       report("event beat without sts_tlast");
   endtask
 
+  // Outputs are low from edge s + 3 and the reset empties the event registers, so an event raised
+  // before the reset that has not gone out by then never will. An optional one is passed over here,
+  // so that it cannot stand for the next event with the same bits after the release.
+  task automatic drop_cut_events(input int s);
+    while (switch_index < n_switch && int'(switch_exp[switch_index][103:72]) < s + 3) begin
+      if (!switch_exp[switch_index][0])
+        report($sformatf("switch-done event due from edge %0d not sent before the reset at edge %0d",
+                         int'(switch_exp[switch_index][103:72]), s));
+      switch_index++;
+    end
+    while (error_index < n_error && int'(error_exp[error_index][103:72]) < s + 3) begin
+      if (!error_exp[error_index][0])
+        report($sformatf("error event due from edge %0d not sent before the reset at edge %0d",
+                         int'(error_exp[error_index][103:72]), s));
+      error_index++;
+    end
+  endtask
+
   task automatic check_sts(input int e);
     int beats;
     logic [31:0] expected;
@@ -885,8 +903,10 @@
       if (edge_no + 1 >= 4) begin
         check_reset(edge_no + 1);
         check_idle_zero();
-        if (reset_low + 3 == edge_no + 1)
+        if (reset_low + 3 == edge_no + 1) begin
           in_reply = 1'b0;
+          drop_cut_events(reset_low);
+        end
         check_probe(edge_no + 1);
         check_cx(edge_no + 1);
         check_sts(edge_no + 1);
