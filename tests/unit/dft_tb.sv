// Unit testbench of the clocking, reset and test logic around twelve macro wrappers.

module dft_tb;

  // TAP INSTRUCTIONS AND STATUS BITS
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h1A0C_E001;
  localparam logic [15:0] STATUS_PASS = 16'h0003;
  localparam logic [15:0] STATUS_ABORTED = 16'h0004;
  localparam logic [15:0] STATUS_REFUSED = 16'h0008;
  localparam int RECORD_MACROS = 8;
  localparam int MACROS = 12;
  localparam int MARCH_OPERATIONS = 10 * 256;

  // CLOCKS
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic tck_run = 1'b1;

  always #0.625 clk = ~clk;

  // Slightly off 100 MHz, so that the phase between the clocks drifts
  always #4.99 begin
    if (tck_run) begin
      tck = ~tck;
    end
  end

  // PINS AND CORE STAND-IN
  logic rst_pin_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_idle = 1'b1;

  // CLOCK AND RESETS
  logic core_clk;
  logic port_rst_n;
  logic rst_n;

  pru_clock_mux u_clock_mux (
    .clk(clk),
    .tck(tck),
    .select(test_mode),
    .clk_out(core_clk)
  );

  pru_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_async_n(rst_pin_n),
    .port_rst_n(port_rst_n),
    .rst_n(rst_n)
  );

  // TAP, CROSSING AND CONTROLLER
  logic tap_rst_n;
  logic [5:0] bist_ctrl;
  logic [15:0] bist_status;
  logic trst_sync_n;
  logic bist_request;
  logic bist_inject_enable;
  logic [3:0] bist_inject_macro;
  logic bist_answer;
  logic [15:0] bist_result;
  logic bist_active;
  logic bist_en;
  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_value;
  logic bist_check;
  logic bist_expect;
  logic [11:0] bist_inject;
  logic [11:0] bist_mismatch;

  pru_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tap_rst_n(tap_rst_n),
    .bist_ctrl(bist_ctrl),
    .bist_status(bist_status),
    .scan_en(scan_en)
  );

  pru_bist_link u_link (
    .tck(tck),
    .tap_rst_n(tap_rst_n),
    .bist_ctrl(bist_ctrl),
    .bist_status(bist_status),
    .clk(core_clk),
    .rst_n(rst_n),
    .trst_n(trst_n),
    .trst_sync_n(trst_sync_n),
    .bist_request(bist_request),
    .bist_inject_enable(bist_inject_enable),
    .bist_inject_macro(bist_inject_macro),
    .bist_answer(bist_answer),
    .bist_result(bist_result)
  );

  pru_bist u_bist (
    .clk(core_clk),
    .rst_n(rst_n),
    .trst_sync_n(trst_sync_n),
    .bist_request(bist_request),
    .bist_inject_enable(bist_inject_enable),
    .bist_inject_macro(bist_inject_macro),
    .bist_answer(bist_answer),
    .bist_result(bist_result),
    .core_idle(core_idle),
    .bist_active(bist_active),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_inject(bist_inject),
    .bist_mismatch(bist_mismatch),
    .scan_en(scan_en)
  );

  // MACRO WRAPPERS
  logic [11:0] ce = '0;
  logic we = 1'b0;
  logic [7:0] addr = '0;
  logic [127:0] wdata = '0;
  logic [127:0] rdata [MACROS];
  logic [11:0] macro_clock;
  int macro_edges [MACROS];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    int edges = 0;

    if (macro < RECORD_MACROS) begin : g_record
      pru_sram_256x128 u_sram (
        .clk(core_clk),
        .scan_en(scan_en),
        .ce(ce[macro]),
        .we(we),
        .addr(addr),
        .wdata(wdata),
        .rdata(rdata[macro]),
        .bist_en(bist_en),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_value(bist_value),
        .bist_inject(bist_inject[macro]),
        .bist_check(bist_check),
        .bist_expect(bist_expect),
        .bist_mismatch(bist_mismatch[macro])
      );

      assign macro_clock[macro] = u_sram.macro_clk;
    end else begin : g_result
      logic [63:0] result_rdata;

      pru_sram_256x64 u_sram (
        .clk(core_clk),
        .scan_en(scan_en),
        .ce(ce[macro]),
        .we(we),
        .addr(addr),
        .wdata(wdata[63:0]),
        .rdata(result_rdata),
        .bist_en(bist_en),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_value(bist_value),
        .bist_inject(bist_inject[macro]),
        .bist_check(bist_check),
        .bist_expect(bist_expect),
        .bist_mismatch(bist_mismatch[macro])
      );

      assign rdata[macro] = {64'd0, result_rdata};
      assign macro_clock[macro] = u_sram.macro_clk;
    end

    always @(posedge macro_clock[macro]) begin
      edges <= edges + 1;
    end

    assign macro_edges[macro] = edges;
  end

  // MONITORS
  int errors = 0;
  int active_cycles = 0;
  int answer_cycles = 0;
  logic bist_en_seen = 1'b0;
  logic aborted_seen = 1'b0;
  logic request_seen = 1'b0;

  always @(posedge core_clk) begin
    if (bist_active) begin
      active_cycles <= active_cycles + 1;
    end
    if (bist_request && !bist_answer) begin
      answer_cycles <= answer_cycles + 1;
    end
    if (bist_en) begin
      bist_en_seen <= 1'b1;
    end
    if (u_bist.aborted) begin
      aborted_seen <= 1'b1;
    end
    if (!trst_sync_n && (bist_request || bist_inject_enable || bist_inject_macro != 4'd0)) begin
      request_seen <= 1'b1;
    end
  end

  // Every BIST_STATUS value the sequence can give, so that a mixed answer shows
  always @(posedge tck) begin
    if (tap_rst_n && !(bist_status inside {16'h0000, STATUS_PASS, STATUS_ABORTED, STATUS_REFUSED,
                                           16'h0011, 16'h0801, 16'h8001})) begin
      errors++;
      $display("FAIL at %t: BIST_STATUS shows %h", $realtime, bist_status);
    end
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL at %t: %s", $realtime, message);
    end
  endtask

  task automatic clear_monitors();
    @(negedge core_clk);
    active_cycles = 0;
    answer_cycles = 0;
    bist_en_seen = 1'b0;
    aborted_seen = 1'b0;
    request_seen = 1'b0;
  endtask

  function automatic int total_edges();
    int sum = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      sum += macro_edges[macro];
    end
    return sum;
  endfunction

  function automatic logic control_unknown();
    return $isunknown({tdo, tap_rst_n, bist_ctrl, bist_status, trst_sync_n, bist_request,
                       bist_inject_enable, bist_inject_macro, bist_answer, bist_result,
                       bist_active, bist_en, bist_ce, bist_we, bist_addr, bist_value,
                       bist_check, bist_expect, bist_inject, bist_mismatch, macro_clock,
                       core_clk, port_rst_n, rst_n});
  endfunction

  // TAP DRIVER
  task automatic tap_step(input logic mode, input logic data, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_move(input logic mode);
    logic unused;
    tap_step(mode, 1'b0, unused);
  endtask

  task automatic tap_reset_to_idle();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic ir_scan(input logic [3:0] value, output logic [3:0] captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, value[bit_index], captured[bit_index]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic dr_scan(input logic [31:0] value, input int length, output logic [31:0] captured);
    captured = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, value[bit_index], captured[bit_index]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic set_instruction(input logic [3:0] value);
    logic [3:0] captured;
    ir_scan(value, captured);
    check(captured == 4'b0001, $sformatf("IR captured %b", captured));
  endtask

  task automatic write_control(input logic [7:0] value);
    logic [31:0] captured;
    set_instruction(IR_BIST_CTRL);
    dr_scan({24'd0, value}, 8, captured);
  endtask

  task automatic read_status(output logic [15:0] status);
    logic [31:0] captured;
    dr_scan('0, 16, captured);
    status = captured[15:0];
  endtask

  // Selects BIST_STATUS and scans until an answer shows or the limit passes
  task automatic wait_answer(output logic [15:0] status);
    set_instruction(IR_BIST_STATUS);
    for (int poll = 0; poll < 60; poll++) begin
      read_status(status);
      if (status[0] || status[2] || status[3]) begin
        break;
      end
    end
  endtask

  task automatic drop_request();
    logic [15:0] status;
    write_control(8'h00);
    set_instruction(IR_BIST_STATUS);
    read_status(status);
    check(status == 16'h0000, $sformatf("status %h stays after the request fell", status));
    check(u_bist.state == u_bist.IDLE, "controller not idle after the request fell");
  endtask

  task automatic run_bist(input logic [7:0] control, input logic [15:0] expected, input string name);
    logic [15:0] status;
    int edges_before [MACROS];
    clear_monitors();
    edges_before = macro_edges;
    write_control(control);
    wait_answer(status);
    check(status == expected, $sformatf("%s: status %h, expected %h", name, status, expected));
    for (int macro = 0; macro < MACROS; macro++) begin
      check(macro_edges[macro] - edges_before[macro] == MARCH_OPERATIONS,
            $sformatf("%s: macro %0d clocked %0d times", name, macro, macro_edges[macro] - edges_before[macro]));
    end
    check(answer_cycles < 2600, $sformatf("%s: answered after %0d clk cycles", name, answer_cycles));
    $display("%s: answered after %0d clk cycles", name, answer_cycles);
    drop_request();
  endtask

  task automatic hold_core_reset(input int cycles);
    #0.3;
    rst_pin_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.3;
    rst_pin_n = 1'b1;
  endtask

  task automatic reset_edges_check(input logic level);
    @(posedge clk);
    #0.3;
    rst_pin_n = level;
    @(posedge clk);
    #0.1;
    check(port_rst_n == !level && rst_n == !level, "reset synchronizer moved after one edge");
    @(posedge clk);
    #0.1;
    check(port_rst_n == level && rst_n == !level, "port_rst_n not at the second edge");
    @(posedge clk);
    #0.1;
    check(port_rst_n == level && rst_n == level, "rst_n not at the third edge");
  endtask

  task automatic functional_access();
    @(negedge core_clk);
    ce = 12'b0000_1000_0000;
    we = 1'b1;
    addr = 8'd77;
    wdata = {4{32'hC0FF_EE17}};
    @(negedge core_clk);
    we = 1'b0;
    @(negedge core_clk);
    ce = '0;
    check(rdata[7] == {4{32'hC0FF_EE17}}, "functional write and read through a wrapper");
    repeat (3) @(negedge core_clk);
    check(rdata[7] == {4{32'hC0FF_EE17}}, "rdata did not hold with ce low");
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] captured;
    logic [15:0] status;
    logic [3:0] instruction_capture;
    int edges_before;

    $timeformat(-9, 3, " ns", 0);

    // Both resets from power-up, clock mux checked while rst_n is low
    test_mode = 1'b1;
    #2.1;
    check(core_clk == tck, "clock mux does not pass tck in test mode");
    test_mode = 1'b0;
    #0.2;
    check(core_clk == clk, "clock mux does not pass clk");
    repeat (6) @(posedge tck);
    trst_n = 1'b1;
    rst_pin_n = 1'b1;
    repeat (4) @(posedge tck);
    check(!control_unknown(), "a control output is unknown after the resets");
    edges_before = total_edges();
    repeat (40) @(posedge clk);
    check(total_edges() == edges_before, "a macro clock toggled with every chip enable low");

    // Reset synchronizer timing
    reset_edges_check(1'b0);
    repeat (2) @(posedge clk);
    reset_edges_check(1'b1);

    // Test reset synchronizer
    @(negedge tck);
    trst_n = 1'b0;
    @(posedge tck);
    #0.1;
    check(tap_rst_n, "tap_rst_n fell at the first tck edge");
    @(posedge tck);
    #0.1;
    check(!tap_rst_n, "tap_rst_n not low at the second tck edge");
    repeat (2) @(posedge tck);
    trst_n = 1'b1;
    repeat (3) @(posedge tck);
    check(tap_rst_n && trst_sync_n, "test reset still asserted");

    // IDCODE after reset, then instruction scans
    tap_move(1'b0);
    dr_scan('0, 32, captured);
    check(captured == IDCODE, $sformatf("IDCODE after reset read %h", captured));
    ir_scan(IR_IDCODE, instruction_capture);
    check(instruction_capture == 4'b0001, $sformatf("IR captured %b", instruction_capture));
    dr_scan(32'hFFFF_FFFF, 32, captured);
    check(captured == IDCODE, $sformatf("IDCODE read %h", captured));
    dr_scan('0, 32, captured);
    check(captured == IDCODE, "IDCODE not recaptured");

    // BYPASS, by its code and by an unused one
    set_instruction(IR_BYPASS);
    dr_scan(32'h0000_00B5, 9, captured);
    check(captured[8:0] == 9'h16A, $sformatf("BYPASS returned %h", captured[8:0]));
    set_instruction(4'b0101);
    dr_scan(32'h0000_0033, 8, captured);
    check(captured[7:0] == 8'h66, $sformatf("unused code returned %h", captured[7:0]));

    // BIST_CTRL write and read back, no request
    write_control(8'hE8);
    @(negedge tck);
    check(bist_ctrl == 6'h28, $sformatf("BIST_CTRL holds %h", bist_ctrl));
    dr_scan(32'h0000_0028, 8, captured);
    check(captured[7:0] == 8'h28, $sformatf("BIST_CTRL read back %h", captured[7:0]));
    repeat (10) @(posedge clk);
    check(u_bist.state == u_bist.IDLE && !bist_active, "BIST moved without a request");

    // BIST_STATUS reads 0 with no request
    set_instruction(IR_BIST_STATUS);
    read_status(status);
    check(status == 16'h0000, $sformatf("BIST_STATUS idle read %h", status));

    // Test-Logic-Reset by tms clears BIST_CTRL and selects IDCODE
    tap_reset_to_idle();
    check(bist_ctrl == 6'h00, "BIST_CTRL not cleared in Test-Logic-Reset");
    dr_scan('0, 32, captured);
    check(captured == IDCODE, "IDCODE not selected by Test-Logic-Reset");

    // Functional access through a wrapper
    functional_access();

    // Passing run, then a fault injected on macros 0, 7 and 11
    run_bist(8'h01, STATUS_PASS, "pass");
    functional_access();
    run_bist(8'h03 | (8'd0 << 2), 16'h0011, "inject 0");
    run_bist(8'h03 | (8'd7 << 2), 16'h0801, "inject 7");
    run_bist(8'h03 | (8'd11 << 2), 16'h8001, "inject 11");
    run_bist(8'h03 | (8'd14 << 2), STATUS_PASS, "inject on no macro");

    // Refused while the core holds something
    core_idle = 1'b0;
    clear_monitors();
    edges_before = total_edges();
    write_control(8'h01);
    wait_answer(status);
    check(status == STATUS_REFUSED, $sformatf("refused: status %h", status));
    check(active_cycles > 0, "ports were not closed before the idle check");
    check(!bist_en_seen && total_edges() == edges_before, "macros switched or clocked on a refused request");
    drop_request();
    core_idle = 1'b1;

    // Request lowered during a run
    write_control(8'h01);
    wait (bist_en);
    repeat (500) @(posedge clk);
    drop_request();
    check(!bist_en && !bist_active, "run not stopped by the request falling");
    check(!bist_answer, "a cancelled run gave an answer");

    // rst_n cuts a run, the request stays high
    clear_monitors();
    write_control(8'h01);
    wait (bist_en);
    repeat (700) @(posedge clk);
    hold_core_reset(4);
    repeat (8) @(posedge clk);
    check(!bist_en && !bist_active, "run not stopped by rst_n");
    clear_monitors();
    edges_before = total_edges();
    wait_answer(status);
    check(status == STATUS_ABORTED, $sformatf("rst_n cut: status %h", status));
    check(!bist_en_seen && total_edges() == edges_before, "run restarted after rst_n");
    drop_request();

    // trst_n cuts a run with tck running
    clear_monitors();
    write_control(8'h01);
    wait (bist_en);
    repeat (700) @(posedge clk);
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (5) @(posedge tck);
    check(!bist_en && !bist_active, "run not stopped by trst_n");
    check(aborted_seen, "trst_n cut not reported aborted");
    check(bist_ctrl == 6'h00, "BIST_CTRL not cleared by trst_n");
    trst_n = 1'b1;
    repeat (3) @(posedge tck);
    tap_move(1'b0);
    dr_scan('0, 32, captured);
    check(captured == IDCODE, "IDCODE not selected after trst_n");
    clear_monitors();
    edges_before = total_edges();
    wait_answer(status);
    check(status == STATUS_ABORTED, $sformatf("trst_n cut with tck running: status %h", status));
    check(!bist_en_seen && total_edges() == edges_before, "run restarted after trst_n");
    repeat (3) read_status(status);
    check(status == STATUS_ABORTED, "aborted answer did not hold with the request low");
    run_bist(8'h01, STATUS_PASS, "pass after trst_n");

    // trst_n cuts a run with tck stopped, the TAP keeps the request and an injection
    clear_monitors();
    write_control(8'h03 | (8'd7 << 2));
    wait (bist_en);
    repeat (700) @(posedge clk);
    @(negedge tck);
    tck_run = 1'b0;
    #7;
    trst_n = 1'b0;
    repeat (6) @(posedge clk);
    check(!bist_en && !bist_active, "run not stopped by trst_n with tck stopped");
    check(aborted_seen, "trst_n cut with tck stopped not reported aborted");
    check(!request_seen, "a TAP control reached the core while the test reset copy was low");
    trst_n = 1'b1;
    #7;
    tck_run = 1'b1;
    clear_monitors();
    edges_before = total_edges();
    set_instruction(IR_BIST_STATUS);
    wait_answer(status);
    check(status == STATUS_ABORTED, $sformatf("trst_n cut with tck stopped: status %h", status));
    check(!bist_en_seen && total_edges() == edges_before, "run restarted after trst_n");
    drop_request();

    // Request held high through both resets, after a finished run
    run_bist(8'h01, STATUS_PASS, "pass again");
    write_control(8'h01);
    wait_answer(status);
    check(status == STATUS_PASS, $sformatf("second pass: status %h", status));
    @(negedge tck);
    tck_run = 1'b0;
    #3;
    clear_monitors();
    edges_before = total_edges();
    trst_n = 1'b0;
    hold_core_reset(32);
    trst_n = 1'b1;
    repeat (20) @(posedge clk);
    tck_run = 1'b1;
    read_status(status);
    repeat (4) @(posedge tck);
    read_status(status);
    check(status == STATUS_ABORTED, $sformatf("request through both resets: status %h", status));
    check(!bist_en_seen && total_edges() == edges_before, "a run started after both resets");
    drop_request();

    // rst_n alone after a finished run, request still high and tck running
    write_control(8'h01);
    wait_answer(status);
    check(status == STATUS_PASS, $sformatf("third pass: status %h", status));
    clear_monitors();
    edges_before = total_edges();
    hold_core_reset(4);
    for (int poll = 0; poll < 10 && status != STATUS_ABORTED; poll++) begin
      read_status(status);
    end
    check(status == STATUS_ABORTED, $sformatf("rst_n after a finished run: status %h", status));
    check(!bist_en_seen && total_edges() == edges_before, "a run started after rst_n");
    drop_request();

    // rst_n at every offset from the answer over three tck cycles
    for (int offset = 0; offset < 24; offset++) begin
      write_control(8'h01);
      wait (bist_answer);
      repeat (offset) @(posedge clk);
      hold_core_reset(4);
      set_instruction(IR_BIST_STATUS);
      status = '0;
      for (int poll = 0; poll < 10 && status != STATUS_ABORTED; poll++) begin
        read_status(status);
      end
      check(status == STATUS_ABORTED, $sformatf("rst_n %0d cycles after the answer: status %h", offset, status));
      drop_request();
    end

    // Every output known again at the end
    check(!control_unknown(), "a control output is unknown at the end");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
