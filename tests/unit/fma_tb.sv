// Unit testbench of pru_fma against vectors from the FP32 model.
module fma_tb;

  localparam int MAX_VECTORS = 65536;
  localparam int MIN_VECTORS = 20000;
  localparam int LATENCY = 5;
  localparam int RESET_AT = 10000;

  // DUT
  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic        negate_product;
  logic        negate_addend;
  logic        out_valid;
  logic [31:0] result;

  pru_fma u_fma (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .a(a),
    .b(b),
    .c(c),
    .negate_product(negate_product),
    .negate_addend(negate_addend),
    .out_valid(out_valid),
    .result(result)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // VECTORS
  // A line is {flags, a, b, c, expected}, flags = {negate_product, negate_addend}.
  // Entries past the end of the file keep bit 131 set.
  logic [131:0] vectors [MAX_VECTORS];
  int           vector_count;

  // SCOREBOARD
  // history holds the vector driven at each falling edge, -1 for none, so the
  // entry LATENCY places back is the one the output register must hold now.
  int history [$];
  int checked;
  int next_index;
  int last_checked;

  bit failed = 0;

  // Only the first mismatch is reported.
  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL: %s", message);
    end
    failed = 1;
    $finish;
  endtask

  task automatic check_output();
    int expected_index;
    logic [31:0] expected;
    expected_index = -1;
    if (history.size() >= LATENCY) begin
      expected_index = history[history.size() - LATENCY];
    end
    // The latency check owns out_valid, so only a cycle with a result is compared here.
    if (expected_index >= 0 && out_valid === 1'b1) begin
      expected = vectors[expected_index][31:0];
      if (result !== expected) begin
        fail($sformatf("vector %0d: a %08h b %08h c %08h negate_product %b negate_addend %b gave %08h, expected %08h",
                       expected_index, vectors[expected_index][127:96], vectors[expected_index][95:64],
                       vectors[expected_index][63:32], vectors[expected_index][129], vectors[expected_index][128],
                       result, expected));
      end
      checked++;
      last_checked = expected_index;
    end
  endtask

  task automatic drive_vector(input int index);
    in_valid = 1'b1;
    negate_product = vectors[index][129];
    negate_addend = vectors[index][128];
    a = vectors[index][127:96];
    b = vectors[index][95:64];
    c = vectors[index][63:32];
    history.push_back(index);
  endtask

  // Idle inputs carry random values, which the unit must ignore.
  task automatic drive_idle(input logic valid);
    in_valid = valid;
    negate_product = 1'($urandom);
    negate_addend = 1'($urandom);
    a = $urandom;
    b = $urandom;
    c = $urandom;
    history.push_back(-1);
  endtask

  // LATENCY
  // The check sees only the ports. An operation that enters in cycle t must
  // give out_valid in cycle t + LATENCY, with the model's result for the
  // operands on the ports in cycle t, and out_valid must be low in every other
  // cycle after the first reset. A reset flushes what is in flight.
  logic [31:0] model_result [logic [97:0]];
  logic        issued_valid [LATENCY];
  logic [97:0] issued_operands [LATENCY];
  bit          latency_armed = 0;
  int          latency_cycle = 0;
  int          latency_results = 0;
  int          latency_flushed = 0;

  always @(posedge clk) begin
    logic [97:0] due;
    due = issued_operands[LATENCY-1];
    latency_cycle++;
    if (latency_armed) begin
      if (out_valid !== issued_valid[LATENCY-1]) begin
        if (issued_valid[LATENCY-1]) begin
          fail($sformatf("latency: out_valid %b in cycle %0d, %0d cycles after the operation a %08h b %08h c %08h",
                         out_valid, latency_cycle, LATENCY, due[95:64], due[63:32], due[31:0]));
        end else begin
          fail($sformatf("latency: out_valid %b in cycle %0d, with no operation %0d cycles earlier",
                         out_valid, latency_cycle, LATENCY));
        end
      end else if (issued_valid[LATENCY-1]) begin
        if (!model_result.exists(due)) begin
          fail($sformatf("latency: no vector has the operands issued in cycle %0d", latency_cycle - LATENCY));
        end else if (result !== model_result[due]) begin
          fail($sformatf("latency: result %08h in cycle %0d, expected %08h from a %08h b %08h c %08h of cycle %0d",
                         result, latency_cycle, model_result[due], due[95:64], due[63:32], due[31:0],
                         latency_cycle - LATENCY));
        end
        latency_results++;
      end
    end

    if (!rst_n) begin
      for (int stage = 0; stage < LATENCY; stage++) begin
        if (latency_armed && stage < LATENCY - 1 && issued_valid[stage]) begin
          latency_flushed++;
        end
        issued_valid[stage] = 1'b0;
      end
      latency_armed = 1;
    end else begin
      for (int stage = LATENCY - 1; stage > 0; stage--) begin
        issued_valid[stage] = issued_valid[stage-1];
        issued_operands[stage] = issued_operands[stage-1];
      end
      issued_valid[0] = in_valid;
      issued_operands[0] = {negate_product, negate_addend, a, b, c};
    end
  end

  // SEQUENCE
  initial begin
    string path;
    int gap;
    bit reset_done;

    rst_n = 1'b0;
    drive_idle(1'b1);
    history.delete();

    if (!$value$plusargs("vectors=%s", path)) begin
      fail("no +vectors=FILE given");
    end
    for (int index = 0; index < MAX_VECTORS; index++) begin
      vectors[index] = {1'b1, 131'd0};
    end
    $readmemh(path, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && !vectors[vector_count][131]) begin
      vector_count++;
    end
    if (vector_count < MIN_VECTORS) begin
      fail($sformatf("%0d vectors read from %s, at least %0d needed", vector_count, path, MIN_VECTORS));
    end
    for (int index = 0; index < vector_count; index++) begin
      model_result[vectors[index][129:32]] = vectors[index][31:0];
    end

    // reset, then the first vector in the first cycle after it
    repeat (3) begin
      @(negedge clk);
      check_output();
      drive_idle(1'b1);
    end
    checked = 0;
    last_checked = -1;
    reset_done = 0;
    gap = 0;
    @(negedge clk);
    check_output();
    rst_n = 1'b1;
    drive_vector(0);
    next_index = 1;

    // one operation per cycle, with short gaps
    while (next_index < vector_count) begin
      @(negedge clk);
      check_output();

      // Reset while four operations are in flight and drive again in the
      // first cycle after it. The flushed operations are driven again.
      if (!reset_done && next_index == RESET_AT) begin
        reset_done = 1;
        rst_n = 1'b0;
        drive_idle(1'b1);
        foreach (history[entry]) begin
          history[entry] = -1;
        end
        next_index = last_checked + 1;
        @(negedge clk);
        check_output();
        drive_idle(1'b1);
        @(negedge clk);
        check_output();
        rst_n = 1'b1;
        drive_vector(next_index);
        next_index++;
        continue;
      end

      if (gap > 0) begin
        drive_idle(1'b0);
        gap--;
      end else begin
        drive_vector(next_index);
        next_index++;
        if (next_index % 997 == 0) begin
          gap = next_index % 4 + 1;
        end
      end
    end

    // drain
    repeat (LATENCY + 2) begin
      @(negedge clk);
      check_output();
      drive_idle(1'b0);
    end

    if (checked != vector_count || last_checked != vector_count - 1) begin
      fail($sformatf("%0d results checked for %0d vectors", checked, vector_count));
    end
    if (latency_results != vector_count) begin
      fail($sformatf("latency: %0d results timed for %0d vectors", latency_results, vector_count));
    end
    $display("%0d vectors checked, one reset in mid-stream", vector_count);
    $display("latency: %0d results exactly %0d cycles after their operations, %0d flushed by the reset",
             latency_results, LATENCY, latency_flushed);
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(10 * (MAX_VECTORS * 2 + 1000));
    fail("timeout");
  end

endmodule
