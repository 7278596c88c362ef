// Memory BIST testbench of the netlist: a passing run and a run with a fault injected, both through the TAP.

`timescale 1ns/1ps

module bist_tb;

  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [15:0] STATUS_PASS = 16'h0003;
  localparam int MARCH_OPERATIONS = 10 * 256;
  localparam int ANSWER_LIMIT = 2600;         // clk cycles from the request to the answer

  // PINS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic m_axis_tready = 1'b1;
  wire tdo;
  wire [15:0] scan_out;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire status_busy;
  wire status_done;
  wire status_converged;
  wire status_error;

  ixora_pru dut (.*);

  always #0.625 clk = ~clk;

  // Slightly off 100 MHz, so that the phase between the clocks drifts
  always #4.99 tck = ~tck;

  // MACRO CLOCK PINS
  // The generated file gives macro_clock, one bit per macro clock pin of the netlist, and macro_name
  `include "macros.svh"

  int macro_edges [MACROS];
  int clk_cycles = 0;
  logic ports_open_in_run = 1'b0;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_count
    always @(posedge macro_clock[macro]) begin
      macro_edges[macro]++;
    end
  end

  always @(posedge clk) begin
    clk_cycles++;
  end

  // CHECKS
  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL %s", message);
    end
  endtask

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
  task automatic ir_scan(input logic [3:0] value);
    logic [3:0] captured;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, value[bit_index], captured[bit_index]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
    check(captured == 4'b0001, $sformatf("IR captured %b", captured));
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

  task automatic write_control(input logic [7:0] value);
    logic [31:0] captured;
    ir_scan(IR_BIST_CTRL);
    dr_scan({24'd0, value}, 8, captured);
  endtask

  task automatic read_status(output logic [15:0] status);
    logic [31:0] captured;
    dr_scan('0, 16, captured);
    status = captured[15:0];
  endtask

  // RUN
  task automatic run_bist(input logic [7:0] control, input logic [15:0] expected, input string name);
    logic [15:0] status;
    int start_cycle;
    int start_edges [MACROS];
    start_edges = macro_edges;
    write_control(control);
    start_cycle = clk_cycles;
    ir_scan(IR_BIST_STATUS);

    // halfway through the run the ports are closed and the block reports busy
    repeat (ANSWER_LIMIT / 2) @(posedge clk);
    check(!s_axis_tready && !m_axis_tvalid && status_busy,
          $sformatf("%s: s_axis_tready %b m_axis_tvalid %b status_busy %b during the run", name,
                    s_axis_tready, m_axis_tvalid, status_busy));

    status = '0;
    for (int poll = 0; poll < 60 && !(status[0] || status[2] || status[3]); poll++) begin
      read_status(status);
    end
    $display("%s: BIST_STATUS %h after %0d clk cycles, expected %h", name, status, clk_cycles - start_cycle,
             expected);
    check(status == expected, $sformatf("%s: BIST_STATUS %h, expected %h", name, status, expected));
    for (int macro = 0; macro < MACROS; macro++) begin
      int edges;
      edges = macro_edges[macro] - start_edges[macro];
      $display("%s: %s clock pin %0d rising edges", name, macro_name[macro], edges);
      check(edges == MARCH_OPERATIONS, $sformatf("%s: %s clocked %0d times, expected %0d", name,
                                                 macro_name[macro], edges, MARCH_OPERATIONS));
    end

    // the answer clears once the request falls
    write_control(8'h00);
    ir_scan(IR_BIST_STATUS);
    read_status(status);
    check(status == 16'h0000, $sformatf("%s: BIST_STATUS %h after the request fell", name, status));
  endtask

  // SEQUENCE
  int fault_macro = 9;

  initial begin
    void'($value$plusargs("fault_macro=%d", fault_macro));
    repeat (8) @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (4) @(posedge tck);
    #0.2 trst_n = 1'b1;
    repeat (8) @(posedge tck);
    tap_reset_to_idle();

    run_bist(8'h01, STATUS_PASS, "passing run");
    run_bist({2'b00, fault_macro[3:0], 2'b11}, 16'h0001 | (16'h0010 << fault_macro),
             $sformatf("fault on macro %0d", fault_macro));

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
