// Unit testbench of the solver's opcode decode, on the test ROM of the opcodes that the problem program leaves unused.
module solver_decode_tb;

  localparam int MAX_CODES = 32;
  localparam int PASSES = 2;
  localparam int TIMEOUT = 5000;
  localparam int DRAIN = 20;
  localparam logic [31:0] TARGET_VALUE = 32'h4000_0000;  // 2.0 in pose row 1

  // DUT
  logic         clk;
  logic         rst_n;
  logic         start;
  logic         running;
  logic         command_valid;
  logic [3:0]   command;
  logic         config_read;
  logic [4:0]   config_addr;
  logic         param_we;
  logic [4:0]   param_addr;
  logic [31:0]  param_data;
  logic [47:0]  acc_sum [0:26];
  logic [7:0]   jac_exp [0:5];
  logic [31:0]  pose_word [0:11];
  logic [31:0]  cost_word;
  logic [31:0]  damping_word;

  for (genvar term = 0; term < 27; term++) begin : g_sum
    assign acc_sum[term] = '0;
  end

  for (genvar column = 0; column < 6; column++) begin : g_exponent
    assign jac_exp[column] = '0;
  end

  // Every branch and wait condition from the problem control is low.
  pru_solver u_solver (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .running(running),
    .command_valid(command_valid),
    .command(command),
    .config_read(config_read),
    .config_addr(config_addr),
    .limit_reached(1'b0),
    .problem_empty(1'b0),
    .pass_idle(1'b0),
    .results_free(1'b0),
    .scale_missed(1'b0),
    .shadow_data(32'd0),
    .param_we(param_we),
    .param_addr(param_addr),
    .param_data(param_data),
    .acc_sum(acc_sum),
    .acc_cost(48'd0),
    .acc_saturated(1'b0),
    .jac_exp(jac_exp),
    .pose_word(pose_word),
    .cost_word(cost_word),
    .damping_word(damping_word)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  bit failed = 0;

  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL solver decode: %s", message);
    end
    failed = 1;
    $finish;
  endtask

  // OPCODES
  logic [7:0] lines [MAX_CODES + 1];
  int code_count;

  task automatic read_opcodes();
    string path;
    if (!$value$plusargs("opcodes=%s", path)) begin
      fail("no +opcodes=FILE given");
    end
    for (int index = 0; index <= MAX_CODES; index++) begin
      lines[index] = '1;
    end
    $readmemh(path, lines);
    code_count = int'(lines[0]);
    if (code_count < 1 || code_count > MAX_CODES) begin
      fail($sformatf("%0d opcodes in %s, 1 to %0d expected", code_count, path, MAX_CODES));
    end
  endtask

  function automatic string marker_name(input int marker);
    return $sformatf("the marker of opcode %0d in pass %0d", lines[1 + marker % code_count],
                     1 + marker / code_count);
  endfunction

  function automatic string trap_name(input logic [3:0] code);
    case (code)
      4'd1: return "an unused opcode set the compare flag";
      4'd2: return "an unused opcode set the bad-pivot flag";
      4'd3: return "an unused opcode cleared the bad-pivot flag";
      4'd4: return "the halt word did not stop the program";
      default: return "a command that the program does not hold";
    endcase
  endfunction

  // PORT MONITOR
  // Each unused word is followed by a parameter write to the address of its opcode. The words issue
  // only after the write before them has left the solver, so a stop names the word that caused it.
  bit started;
  bit stopped;
  int markers_seen;
  int cycle;
  int start_cycle;
  int stop_cycle;

  always @(negedge clk) begin
    cycle++;
    if (rst_n && started) begin
      if (param_we) begin
        if (markers_seen >= PASSES * code_count) begin
          fail($sformatf("parameter write to address %0d after the last marker", param_addr));
        end
        if (param_addr !== 5'(lines[1 + markers_seen % code_count]) || param_data !== 32'd0) begin
          fail($sformatf("parameter write to address %0d data %08h, expected %s", param_addr, param_data,
                         marker_name(markers_seen)));
        end
        markers_seen++;
      end
      if (command_valid) begin
        fail($sformatf("command %0d after %0d markers: %s", command, markers_seen, trap_name(command)));
      end
      if (config_read) begin
        fail($sformatf("configuration read of word %0d after %0d markers", config_addr, markers_seen));
      end
      if (markers_seen > 0 && pose_word[1] !== TARGET_VALUE) begin
        fail($sformatf("pose row 1 reads %08h after %s", pose_word[1], marker_name(markers_seen - 1)));
      end
      if (!running && !stopped) begin
        if (markers_seen < PASSES * code_count) begin
          fail($sformatf("the program stopped before %s", marker_name(markers_seen)));
        end
        stopped = 1;
        stop_cycle = cycle;
      end
    end
  end

  // SEQUENCE
  initial begin
    rst_n = 1'b0;
    start = 1'b0;
    started = 0;
    stopped = 0;
    markers_seen = 0;
    cycle = 0;
    read_opcodes();

    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (running !== 1'b0 || param_we !== 1'b0 || command_valid !== 1'b0 || config_read !== 1'b0) begin
      fail("solver not idle after reset");
    end

    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    started = 1;
    start_cycle = cycle;
    fork
      wait (stopped);
      begin
        repeat (TIMEOUT) @(negedge clk);
        if (markers_seen < PASSES * code_count) begin
          fail($sformatf("timeout waiting for %s", marker_name(markers_seen)));
        end
        fail("timeout waiting for the halt after the last marker");
      end
    join_any

    // results and writes still in flight after the halt
    repeat (DRAIN) @(negedge clk);
    if (running !== 1'b0) begin
      fail("the program started again after the halt");
    end
    if (!failed) begin
      $display("solver decode: %0d unused opcodes in %0d passes left no trace, stopped %0d cycles after start", code_count,
               PASSES, stop_cycle - start_cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
