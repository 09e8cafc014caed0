deliberate test bug: the waiting register takes a dropped report, with overrun when both are full
--- a/rtl/rpt_if.sv
+++ b/rtl/rpt_if.sv
@@ -25,7 +25,7 @@
   assign no_pen = report_data[63] && !report_data[60] && !report_data[59];
   assign accepted = report_valid && !(quiet && no_pen);
   assign register_free = !rpt_valid || rpt_ready;
-  assign to_waiting = accepted && (!register_free || waiting_valid);
+  assign to_waiting = report_valid && (!register_free || waiting_valid);
   assign overrun = to_waiting && waiting_valid && !register_free;
 
   // report register, the waiting report moves up first
