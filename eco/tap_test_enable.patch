diff --git a/rtl/pru_tap.sv b/rtl/pru_tap.sv
index e37e110..f2bfde3 100644
--- a/rtl/pru_tap.sv
+++ b/rtl/pru_tap.sv
@@ -135,14 +135,14 @@ module pru_tap (
   pru_clock_gate u_upper_gate (
     .clk(tck),
     .enable(upper_load_q || !tap_rst_n),
-    .test_enable(scan_en),
+    .test_enable(1'b0),
     .gated_clk(upper_clk)
   );
 
   pru_clock_gate u_middle_gate (
     .clk(tck),
     .enable(middle_load_q || !tap_rst_n),
-    .test_enable(scan_en),
+    .test_enable(1'b0),
     .gated_clk(middle_clk)
   );
 
