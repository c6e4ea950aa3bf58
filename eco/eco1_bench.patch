--- a/tb/natore_sic_tb.sv
+++ b/tb/natore_sic_tb.sv
@@ -5,9 +5,9 @@
 
   localparam int STIM_DEPTH  = 1 << 16;
   localparam int CX_DEPTH    = 1 << 15;
-  localparam int PROBE_DEPTH = 256;
+  localparam int PROBE_DEPTH = 1024;      // the switch run of ECO 1 holds 440 probes
   localparam int REPLY_DEPTH = 4096;
-  localparam int EVENT_DEPTH = 1024;
+  localparam int EVENT_DEPTH = 4096;      // and 1,851 switch events
   localparam int MAX_REPORTS = 40;        // default of +max_reports
   localparam int MAX_GROUPS  = 128;
   localparam int NO_FIGURE   = 999;
