diff --git a/design.json b/design.json
index 807831d..8c15082 100644
--- a/design.json
+++ b/design.json
@@ -89,7 +89,7 @@
       "+test=reset_both +seed=1",
       "+test=handshake",
       "+test=bist",
-      "+test=tap",
+      "+test=tap +tap_shift",
       "+test=test_mode"
     ]
   },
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
 
diff --git a/tb/ixora_pru_tb.sv b/tb/ixora_pru_tb.sv
index a86a0cb..d38b43c 100644
--- a/tb/ixora_pru_tb.sv
+++ b/tb/ixora_pru_tb.sv
@@ -222,6 +222,7 @@ module ixora_pru_tb;
   longint busy_fall = -1;
   longint last_busy_fall = -1;
   logic   last_busy = 1'b0;
+  bit     port_checks = 1;         // off while scan shifting makes every core output meaningless
 
   // PUSHED BEATS AND PROBLEMS
   // A regular problem is a seven-beat configuration packet followed by a record packet.
@@ -552,10 +553,11 @@ module ixora_pru_tb;
       #(core_period() * 0.05);
       post_sample = core_outputs();
       sampled_cycle = cycle;
-      check_cycle();
+      if (port_checks)
+        check_cycle();
       @(posedge sample_tick);
       pre_sample = core_outputs();
-      if (cycle == sampled_cycle && pre_sample !== post_sample && comb_reports < 5) begin
+      if (port_checks && cycle == sampled_cycle && pre_sample !== post_sample && comb_reports < 5) begin
         comb_reports++;
         fail($sformatf("an output changed between clk edges: %h became %h", post_sample, pre_sample));
       end
@@ -1445,6 +1447,162 @@ module ixora_pru_tb;
     check_idle("tap");
   endtask
 
+  // TAP IN SHIFT MODE
+  // The TAP is on no scan chain, so with test_mode and scan_en high and the chains shifting random
+  // data it must still hold its data register outside Capture-DR and Shift-DR. BIST_STATUS is not
+  // read here, because the answer that it captures comes from scanned flops.
+  bit          scan_random = 0;
+  int unsigned scan_state = 32'h5ca1_ab1e;
+
+  always @(posedge tck) begin
+    if (scan_random) begin
+      #2.5;
+      scan_state = next_random(scan_state);
+      scan_in = scan_state[31:16];
+    end
+  end
+
+  function automatic bit listed(input int value, input int list [$]);
+    foreach (list[i])
+      if (list[i] == value)
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic string bits_text(input int list [$]);
+    string text;
+    text = "";
+    foreach (list[i])
+      text = {text, (i == 0) ? "" : ", ", $sformatf("%0d", list[i])};
+    return text;
+  endfunction
+
+  // From Run-Test/Idle to Run-Test/Idle. After each listed bit the scan leaves Shift-DR through
+  // Exit1-DR, stays in Pause-DR for the given cycles with tdi random, and comes back through Exit2-DR.
+  task automatic paused_dr_scan(input int width, input logic [63:0] data_in, input int pause_after [$],
+                                input int pause_cycles, output logic [63:0] data_out);
+    logic unused;
+    bit   last;
+    bit   pause;
+    data_out = '0;
+    tap.step(1'b1, 1'b0, unused);
+    tap.step(1'b0, 1'b0, unused);
+    tap.step(1'b0, 1'b0, unused);
+    for (int i = 0; i < width; i++) begin
+      last = (i == width - 1);
+      pause = listed(i, pause_after);
+      tap.step(last || pause, data_in[i], data_out[i]);
+      if (pause) begin
+        repeat (pause_cycles)
+          tap.step(1'b0, 1'(draw(2)), unused);
+        tap.step(1'b1, 1'(draw(2)), unused);
+        if (!last)
+          tap.step(1'b0, 1'(draw(2)), unused);
+      end
+    end
+    tap.step(1'b1, 1'b0, unused);
+    tap.step(1'b0, 1'b0, unused);
+  endtask
+
+  task automatic test_tap_shift();
+    logic [63:0] value;
+    logic [63:0] pattern;
+    int pauses [$];
+    logic [63:0] cut_scan;
+    int pause_cycles;
+    int unsigned reset_step;
+
+    // into shift mode: rst_n falls and stays low, test_mode rises in it, then scan_en
+    // The RTL has no chains, so scan_en only opens every gate. The core stays in reset to keep its
+    // own checks quiet while its registers load on every tck.
+    sink.force_low = 1;
+    at_drive_point();
+    rst_n = 1'b0;
+    core_fall = cycle;
+    core_rise = longint'(1) << 40;
+    sink.check_hold = 0;
+    repeat (3) @(posedge core_clk);
+    #(core_period() * 0.05);
+    close_streams();
+    test_mode = 1'b1;
+    repeat (8) @(posedge core_clk);
+    port_checks = 0;
+    sink.active = 0;
+    scan_random = 1;
+    @(posedge tck);
+    #2.5;
+    scan_en = 1'b1;
+    tap.idle(2);
+    load_ir(IR_IDCODE);
+
+    // IDCODE with Pause-DR in the middle of Shift-DR
+    for (int i = 0; i < 4; i++) begin
+      pauses = '{1 + 9 * i, 15 + draw(10)};
+      if (i == 3)
+        pauses.push_back(31);
+      pause_cycles = 3 + draw(6);
+      paused_dr_scan(32, {draw(32'hffff_ffff), draw(32'hffff_ffff)}, pauses, pause_cycles, value);
+      if (value[31:0] !== IDCODE_VALUE)
+        fail($sformatf("BENCH FAIL tap shift: IDCODE through Pause-DR (%0d cycles after bits %s) read 0x%h expected 0x%h",
+                       pause_cycles, bits_text(pauses), value[31:0], IDCODE_VALUE));
+    end
+
+    // tdi to tdo through the IDCODE register, pausing on both sides of its length
+    for (int i = 0; i < 3; i++) begin
+      pattern = {draw(32'hffff_ffff), draw(32'hffff_ffff)};
+      pauses = '{4 + draw(20), 31, 32 + draw(20), 63};
+      pause_cycles = 2 + draw(6);
+      paused_dr_scan(64, pattern, pauses, pause_cycles, value);
+      if (value[31:0] !== IDCODE_VALUE)
+        fail($sformatf("BENCH FAIL tap shift: IDCODE ahead of the shifted bits read 0x%h expected 0x%h", value[31:0], IDCODE_VALUE));
+      if (value[63:32] !== pattern[31:0])
+        fail($sformatf("BENCH FAIL tap shift: tdi bits came out at tdo 32 cycles later as 0x%h, sent 0x%h (pauses after bits %s)",
+                       value[63:32], pattern[31:0], bits_text(pauses)));
+    end
+
+    // trst_n in Shift-DR, then IDCODE
+    for (int i = 0; i < 3; i++) begin
+      pattern = {draw(32'hffff_ffff), draw(32'hffff_ffff)};
+      reset_step = tap.steps + 3 + 5 + draw(40);
+      fork
+        tap.dr_scan(64, pattern, cut_scan);
+      join_none
+      wait (tap.steps >= reset_step);
+      tap_reset();
+      tap.dr_scan(32, 64'h0, value);
+      if (value[31:0] !== IDCODE_VALUE)
+        fail($sformatf("BENCH FAIL tap shift: IDCODE after trst_n in Shift-DR read 0x%h expected 0x%h", value[31:0], IDCODE_VALUE));
+      paused_dr_scan(32, 64'h0, '{9 + draw(12)}, 4, value);
+      if (value[31:0] !== IDCODE_VALUE)
+        fail($sformatf("BENCH FAIL tap shift: IDCODE through Pause-DR after trst_n read 0x%h expected 0x%h", value[31:0], IDCODE_VALUE));
+    end
+
+    // back to functional mode: scan_en falls, trst_n clears the test side of the BIST crossing,
+    // test_mode falls while rst_n is still low, and rst_n rises after 8 clk cycles
+    @(posedge tck);
+    #2.5;
+    scan_en = 1'b0;
+    scan_random = 0;
+    scan_in = '0;
+    repeat (8) @(posedge core_clk);
+    tap_reset();
+    at_drive_point();
+    test_mode = 1'b0;
+    repeat (8) @(posedge core_clk);
+    at_drive_point();
+    rst_n = 1'b1;
+    core_rise = cycle;
+    port_checks = 1;
+    sink.active = 1;
+    sink.force_low = 0;
+    wait_cycles(5);
+    sink.check_hold = 1;
+    check_idcode("after shift mode");
+    expect_bist_masked("after shift mode", 16'hfff3, 16'h0000);
+    run_case("count_1");
+    check_idle("after shift mode");
+  endtask
+
   // TEST MODE
   // The core runs on tck while test_mode is high, as in scan capture with scan_en low.
   // clk keeps running, so a core that still took clk would fail.
@@ -1505,7 +1663,11 @@ module ixora_pru_tb;
       "reset_both":   test_reset_both();
       "handshake":    test_handshake();
       "bist":         test_bist();
-      "tap":          test_tap();
+      "tap": begin
+        test_tap();
+        if ($test$plusargs("tap_shift"))
+          test_tap_shift();
+      end
       "test_mode":    test_clock_mode();
       default:        fail($sformatf("unknown test %s", test));
     endcase
