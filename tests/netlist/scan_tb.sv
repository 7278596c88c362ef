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
  logic tms = 1'b1;
  logic tdi = 1'b0;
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
    for (int edge_index = 0; edge_index < longest + EXTRA; edge_index++) begin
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
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
