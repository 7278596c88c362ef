// Scan shift testbench of the netlist: a random pattern through all sixteen chains at once.

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 64;                  // bits compared per chain beyond its length
  localparam real TCK_HALF_NS = 5.0;

  // PINS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  wire tms;
  wire tdi;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic m_axis_tready = 1'b0;
  wire tdo;
  wire [CHAINS-1:0] scan_out;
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

  pru_tap_driver tap (
    .tck(tck),
    .tdo(tdo),
    .tms(tms),
    .tdi(tdi)
  );

  // CHAINS FROM THE NETLIST
  int length [CHAINS];
  logic inverting [CHAINS];
  int longest = 0;

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int chain_length;
    int parity;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_tb: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_tb: cannot open %s", path);
    end
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d", chain, chain_length, parity) != 3 || chain != line) begin
        $fatal(1, "scan_tb: %s has no line for chain %0d", path, line);
      end
      length[line] = chain_length;
      inverting[line] = parity[0];
      if (chain_length > longest) begin
        longest = chain_length;
      end
    end
    $fclose(file);
  endtask

  // TAP ACCESSES
  // The core tree runs from tck in test mode, so every access below happens while the chains shift, with
  // rst_n high and the core loading whatever the chains carry
  localparam logic [31:0] IDCODE = 32'h1A0C_E001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int RESET_BITS [2] = '{5, 40};  // bits shifted before each trst_n pulse

  bit tap_done = 0;
  int tap_errors = 0;
  int idcode_reads = 0;
  int paused_reads = 0;
  int tap_resets = 0;

  task automatic tap_check(input logic condition, input string message);
    if (!condition) begin
      tap_errors++;
      $display("BENCH FAIL tap: %s", message);
    end
  endtask

  function automatic string bits_text(int bits [$]);
    string text = "";
    foreach (bits[i]) begin
      text = {text, (i == 0) ? "" : ", ", $sformatf("%0d", bits[i])};
    end
    return text;
  endfunction

  // From Run-Test/Idle to Run-Test/Idle, with a stay in Pause-DR after each listed bit
  task automatic paused_dr_scan(input int width, input logic [63:0] data_in, input int pause_after [$],
                                input int pause_cycles, output logic [63:0] data_out);
    logic unused;
    bit last;
    bit pause;
    data_out = '0;
    tap.step(1'b1, 1'b0, unused);
    tap.step(1'b0, 1'b0, unused);
    tap.step(1'b0, 1'b0, unused);
    for (int i = 0; i < width; i++) begin
      last = (i == width - 1);
      pause = 0;
      foreach (pause_after[j]) begin
        pause |= (pause_after[j] == i);
      end
      tap.step(last || pause, data_in[i], data_out[i]);
      if (pause) begin
        repeat (pause_cycles) begin
          tap.step(1'b0, 1'($urandom_range(1)), unused);
        end
        tap.step(1'b1, 1'($urandom_range(1)), unused);
        if (!last) begin
          tap.step(1'b0, 1'($urandom_range(1)), unused);
        end
      end
    end
    tap.step(1'b1, 1'b0, unused);
    tap.step(1'b0, 1'b0, unused);
  endtask

  task automatic read_idcode(input string when);
    logic [63:0] value;
    tap.dr_scan(32, 64'h0, value);
    idcode_reads++;
    tap_check(value[31:0] === IDCODE, $sformatf("IDCODE %s read 0x%h expected 0x%h", when, value[31:0], IDCODE));
  endtask

  task automatic read_idcode_paused(input int pause_after [$], input int pause_cycles, input string when);
    logic [63:0] value;
    paused_dr_scan(32, {$urandom, $urandom}, pause_after, pause_cycles, value);
    idcode_reads++;
    paused_reads++;
    tap_check(value[31:0] === IDCODE, $sformatf("IDCODE through Pause-DR %s(%0d cycles after bits %s) read 0x%h expected 0x%h",
                                                when, pause_cycles, bits_text(pause_after), value[31:0], IDCODE));
  endtask

  // trst_n low for 4 tck cycles; the driver's abort flag lets a scan in progress run out at once
  task automatic pulse_trst();
    tap.abort = 1;
    trst_n = 1'b0;
    repeat (4) @(posedge tck);
    #(TCK_HALF_NS / 2.0);
    trst_n = 1'b1;
    tap.abort = 0;
    tap.idle(4);
    tap_resets++;
  endtask

  initial begin
    logic [63:0] value;
    logic [63:0] pattern;
    logic [63:0] cut_scan;
    logic [3:0] captured;
    int unsigned reset_step;

    // trst_n is low from the start and rises after 4 tck cycles of shifting
    repeat (4) @(posedge tck);
    #(TCK_HALF_NS / 2.0);
    trst_n = 1'b1;
    tap.idle(4);
    read_idcode("after trst_n");

    read_idcode_paused('{1, 16}, 3, "");
    read_idcode_paused('{7, 23, 31}, 5, "");
    read_idcode_paused('{0, 15, 30}, 8, "");
    read_idcode_paused('{12, 31}, 4, "");

    // tdi to tdo through the IDCODE register, pausing on both sides of its length
    pattern = {$urandom, $urandom};
    paused_dr_scan(64, pattern, '{10, 31, 40, 63}, 3, value);
    idcode_reads++;
    paused_reads++;
    tap_check(value[31:0] === IDCODE, $sformatf("IDCODE ahead of the shifted bits read 0x%h expected 0x%h",
                                                value[31:0], IDCODE));
    tap_check(value[63:32] === pattern[31:0], $sformatf("tdi bits came out at tdo 32 cycles later as 0x%h, sent 0x%h",
                                                        value[63:32], pattern[31:0]));

    // trst_n in Shift-DR with BYPASS selected must bring IDCODE back
    for (int i = 0; i < 2; i++) begin
      tap.ir_scan(IR_BYPASS, captured);
      tap_check(captured === IR_CAPTURE, $sformatf("Capture-IR gave %b expected %b", captured, IR_CAPTURE));
      pattern = {$urandom, $urandom};
      tap.dr_scan(16, pattern, value);
      tap_check(value[15:0] === {pattern[14:0], 1'b0}, $sformatf("BYPASS returned 0x%h for 0x%h", value[15:0],
                                                                  pattern[15:0]));
      reset_step = tap.steps + 3 + RESET_BITS[i];
      fork
        tap.dr_scan(64, pattern, cut_scan);
      join_none
      wait (tap.steps >= reset_step);
      #(TCK_HALF_NS / 2.0);
      pulse_trst();
      read_idcode("after trst_n in Shift-DR");
      read_idcode_paused('{9 + 6 * i}, 4, "after trst_n ");
    end

    tap_done = 1;
  end

  // SHIFT
  // Each chain gets its own pseudo-random sequence, so that a chain that is joined to another or off by one
  // flop shows mismatches within a few bits
  logic [31:0] state [CHAINS];
  logic sent [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int errors = 0;

  function automatic logic [31:0] next_state(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // tck runs the core through the test clock multiplexer with every clock gate open
    // Shifting goes on until the TAP accesses are done as well, for at most twice the chain length
    for (int edge_index = 0; edge_index < longest + EXTRA || (!tap_done && edge_index < 2 * (longest + EXTRA));
         edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
      end
      #(TCK_HALF_NS) tck = 1'b1;
      #(TCK_HALF_NS) tck = 1'b0;

      // After its edge number length - 1 a chain shows the bit that entered at edge 0
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= length[chain] - 1 && compared[chain] < EXTRA) begin
          logic expected;
          expected = sent[chain][edge_index - length[chain] + 1] ^ inverting[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] != EXTRA) begin
        errors++;
        $display("BENCH FAIL chain %0d: length %0d, %0d of %0d bits wrong at scan_out", chain, length[chain],
                 mismatches[chain], compared[chain]);
      end else begin
        $display("chain %0d: length %0d, %0d bits through, %0s", chain, length[chain], compared[chain],
                 inverting[chain] ? "inverted" : "not inverted");
      end
    end
    if (!tap_done) begin
      tap_errors++;
      $display("BENCH FAIL tap: the accesses did not finish within %0d tck cycles", 2 * (longest + EXTRA));
    end
    $display("tap: %0d IDCODE reads, %0d of them through Pause-DR, %0d trst_n pulses, %0d failed checks",
             idcode_reads, paused_reads, tap_resets, tap_errors);
    if (errors == 0 && tap_errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
