// Four-state reset testbench of the netlist: both resets at their minimum length from an all-X start.

`timescale 1ns/1ps

module reset_tb;

  localparam int IDLE_TCK_CYCLES = 4;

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
  logic m_axis_tready = 1'b0;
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
  always #5 tck = ~tck;

  // FLOPS OF THE NETLIST
  // The generated file defines check_flops(), which counts and names every flop whose output is unknown
  int unknown_flops = 0;
  `include "flops.svh"

  // CONTROL OUTPUTS
  int errors = 0;

  task automatic check_outputs(string when);
    string unknown;
    unknown = "";
    if ($isunknown(s_axis_tready)) unknown = {unknown, " s_axis_tready"};
    if ($isunknown(m_axis_tvalid)) unknown = {unknown, " m_axis_tvalid"};
    if ($isunknown(m_axis_tlast)) unknown = {unknown, " m_axis_tlast"};
    if ($isunknown(m_axis_tuser)) unknown = {unknown, " m_axis_tuser"};
    if ($isunknown(status_busy)) unknown = {unknown, " status_busy"};
    if ($isunknown(status_done)) unknown = {unknown, " status_done"};
    if ($isunknown(status_converged)) unknown = {unknown, " status_converged"};
    if ($isunknown(status_error)) unknown = {unknown, " status_error"};
    if ($isunknown(tdo)) unknown = {unknown, " tdo"};
    if (unknown != "") begin
      errors++;
      $display("BENCH FAIL %s, unknown:%s", when, unknown);
    end
  endtask

  // SEQUENCE
  // rst_n is held for 4 clk cycles; trst_n for 4 tck cycles, which also covers its 4 clk cycles
  realtime core_release;

  initial begin
    repeat (4) @(posedge clk);
    #0.2 rst_n = 1'b1;
    core_release = $realtime;
    repeat (4) @(posedge tck);
    #0.2 trst_n = 1'b1;
    $display("rst_n released at %0.3f ns, trst_n at %0.3f ns", core_release, $realtime);

    repeat (IDLE_TCK_CYCLES) @(posedge tck);
    @(negedge clk);
    check_outputs("after the resets");
    check_flops();
    $display("flops unknown after the resets: %0d", unknown_flops);
    if (unknown_flops != 0) begin
      errors++;
      $display("BENCH FAIL %0d flops unknown", unknown_flops);
    end

    // a few more idle cycles, checking the outputs in each
    repeat (16) begin
      @(negedge clk);
      check_outputs($sformatf("idle at %0.3f ns", $realtime));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
