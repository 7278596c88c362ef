// Unit testbench of pru_accumulator against vectors from the accumulator model, at one lane count.
module accumulator_tb #(
  parameter int LANES = 6
);

  localparam int MAX_LINES = 8192;
  localparam int NARROW_BITS = 40;
  localparam int CYCLES = (54 + LANES - 1) / LANES;
  localparam int PERIOD = (CYCLES > 7) ? CYCLES : 7;
  localparam int DONE_DELAY = CYCLES + 3;
  localparam int RESET_PASS = 17;        // the first 1,024-record pass
  localparam int RESET_RECORD = 500;     // rst_n falls after this record of it, then the pass runs again

  // DUTS
  // The second array is 40 bits wide, so that the model's saturation rule is
  // checked with the same stimulus; a 48-bit sum cannot saturate within 2,047
  // records of 18-bit terms.
  logic               clk;
  logic               rst_n;
  logic               pass_start;
  logic               pass_start_next;
  logic [10:0]        pass_count;
  logic               rw_valid;
  logic               rw_valid_next;
  logic signed [17:0] rw_sj_u [0:5];
  logic signed [17:0] rw_sj_v [0:5];
  logic signed [17:0] rw_sr_u;
  logic signed [17:0] rw_sr_v;
  logic [31:0]        rw_cost;
  logic               pass_done [2];
  logic signed [47:0] acc_sum [2][0:26];
  logic [47:0]        acc_cost [2];
  logic               acc_saturated [2];

  pru_accumulator #(
    .ACC_LANES(LANES)
  ) u_wide (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .pass_start(pass_start),
    .pass_start_next(pass_start_next),
    .pass_count(pass_count),
    .pass_done(pass_done[0]),
    .rw_valid(rw_valid),
    .rw_valid_next(rw_valid_next),
    .rw_sj_u(rw_sj_u),
    .rw_sj_v(rw_sj_v),
    .rw_sr_u(rw_sr_u),
    .rw_sr_v(rw_sr_v),
    .rw_cost(rw_cost),
    .acc_sum(acc_sum[0]),
    .acc_cost(acc_cost[0]),
    .acc_saturated(acc_saturated[0])
  );

  pru_accumulator #(
    .ACC_LANES(LANES),
    .ACC_WIDTH(NARROW_BITS)
  ) u_narrow (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .pass_start(pass_start),
    .pass_start_next(pass_start_next),
    .pass_count(pass_count),
    .pass_done(pass_done[1]),
    .rw_valid(rw_valid),
    .rw_valid_next(rw_valid_next),
    .rw_sj_u(rw_sj_u),
    .rw_sj_v(rw_sj_v),
    .rw_sr_u(rw_sr_u),
    .rw_sr_v(rw_sr_v),
    .rw_cost(rw_cost),
    .acc_sum(acc_sum[1]),
    .acc_cost(acc_cost[1]),
    .acc_saturated(acc_saturated[1])
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // VECTORS
  logic [1359:0] vectors [MAX_LINES];
  int            cycle = 0;
  int            last_record_cycle;
  int            start_cycle;
  int            pass_records;
  int            done_cycle [2];
  int            done_pulses [2] = '{0, 0};
  int            pulses_before [2];
  int            passes_checked;
  int            saturated_passes;
  int            errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL: %s", message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int dut = 0; dut < 2; dut++) begin
      if (rst_n && pass_done[dut]) begin
        done_cycle[dut] <= cycle;
        done_pulses[dut] <= done_pulses[dut] + 1;
      end
    end
    if (rst_n && rw_valid) begin
      last_record_cycle <= cycle;
    end
    if (rst_n && pass_start) begin
      start_cycle <= cycle;
    end
  end

  // GROUP BOUNDARY
  // Lane l's pair register adds the product of lane l + 1 when the schedule
  // puts both products of a term in one cycle, and both lanes must then be in
  // one lane group. The boundary is the first lane of each array's group 1.
  // At five and seven lanes every lane takes an even product in some cycle,
  // so some pair crosses under any boundary, and the count is printed but
  // not judged.
  task automatic check_groups(input int dut, input int first_lanes, input int half);
    int crossings;
    string note;
    crossings = 0;
    if (first_lanes != half) begin
      fail($sformatf("group 0 has %0d lanes and group 1 starts at lane %0d (width %0d)", first_lanes, half,
                     (dut != 0) ? NARROW_BITS : 48));
    end
    if (half < 1 || half >= LANES) begin
      fail($sformatf("group boundary at lane %0d leaves a group empty (width %0d)", half, (dut != 0) ? NARROW_BITS : 48));
    end
    for (int term = 0; term < 27; term++) begin
      int lane;
      lane = (2 * term) % LANES;
      if (lane + 1 < LANES && (lane < half) != (lane + 1 < half)) begin
        crossings++;
        if (LANES % 2 == 0) begin
          fail($sformatf("term %0d pairs lanes %0d and %0d across the group boundary at lane %0d (width %0d)", term, lane,
                         lane + 1, half, (dut != 0) ? NARROW_BITS : 48));
        end
      end
    end
    note = "";
    if (LANES % 2 != 0) begin
      note = " (odd lane count, not judged)";
    end
    $display("accumulator: width %0d, lane groups of %0d and %0d, %0d of 27 pair sums cross%s", (dut != 0) ? NARROW_BITS : 48,
             half, LANES - half, crossings, note);
  endtask

  // RESULT CHECK
  task automatic check_result(input int dut, input logic [1359:0] word, input string moment);
    for (int term = 0; term < 27; term++) begin
      if (acc_sum[dut][term] !== word[2+48*term +: 48]) begin
        fail($sformatf("pass %0d width %0d %s: term %0d is %h, expected %h", passes_checked,
                       (dut != 0) ? NARROW_BITS : 48, moment, term, acc_sum[dut][term], word[2+48*term +: 48]));
      end
    end
    if (acc_cost[dut] !== word[1298 +: 48]) begin
      fail($sformatf("pass %0d width %0d %s: cost is %h, expected %h", passes_checked,
                     (dut != 0) ? NARROW_BITS : 48, moment, acc_cost[dut], word[1298 +: 48]));
    end
    if (acc_saturated[dut] !== word[1346]) begin
      fail($sformatf("pass %0d width %0d %s: saturated is %b, expected %b", passes_checked,
                     (dut != 0) ? NARROW_BITS : 48, moment, acc_saturated[dut], word[1346]));
    end
  endtask

  // STIMULUS
  // Inputs change on the falling edge, away from the gated clocks of the array.
  initial begin
    string path;
    int lines;
    int line;
    int pass_line;
    int pass_index;
    logic reset_done;
    pass_index = -1;
    pass_line = 0;
    reset_done = 1'b0;
    errors = 0;
    passes_checked = 0;
    saturated_passes = 0;
    pass_records = 0;
    rst_n = 1'b0;
    pass_start = 1'b0;
    pass_start_next = 1'b0;
    pass_count = '0;
    rw_valid = 1'b0;
    rw_valid_next = 1'b0;
    rw_sr_u = '0;
    rw_sr_v = '0;
    rw_cost = '0;
    for (int column = 0; column < 6; column++) begin
      rw_sj_u[column] = '0;
      rw_sj_v[column] = '0;
    end
    for (int line = 0; line < MAX_LINES; line++) begin
      vectors[line] = 'x;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL: no +vectors=FILE given");
      $finish;
    end
    $readmemh(path, vectors);
    lines = 0;
    while (lines < MAX_LINES && !$isunknown(vectors[lines])) begin
      lines++;
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check_groups(0, u_wide.g_group[0].GROUP_LANES, u_wide.g_group[1].FIRST_LANE);
    check_groups(1, u_narrow.g_group[0].GROUP_LANES, u_narrow.g_group[1].FIRST_LANE);

    line = 0;
    while (line < lines) begin
      logic [1359:0] word;
      word = vectors[line];
      case (word[1:0])
        2'd0: begin
          pass_index++;
          pass_line = line;
          pulses_before[0] = done_pulses[0];
          pulses_before[1] = done_pulses[1];
          pass_records = 0;
          pass_start_next = 1'b1;
          @(negedge clk);
          pass_start_next = 1'b0;
          pass_start = 1'b1;
          pass_count = word[12:2];
          @(negedge clk);
          pass_start = 1'b0;
          pass_count = 11'($urandom());
          repeat (2) @(negedge clk);
        end
        2'd1: begin
          rw_valid_next = 1'b1;
          @(negedge clk);
          rw_valid_next = 1'b0;
          rw_valid = 1'b1;
          for (int column = 0; column < 6; column++) begin
            rw_sj_u[column] = word[2+18*column +: 18];
            rw_sj_v[column] = word[110+18*column +: 18];
          end
          rw_sr_u = word[218 +: 18];
          rw_sr_v = word[236 +: 18];
          rw_cost = word[254 +: 32];
          pass_records++;
          @(negedge clk);
          rw_valid = 1'b0;
          rw_sr_u = 18'($urandom());
          rw_cost = $urandom();
          repeat (PERIOD - 2 + (($urandom_range(0, 7) == 0) ? $urandom_range(1, 5) : 0)) @(negedge clk);
          if (pass_index == RESET_PASS && pass_records == RESET_RECORD && !reset_done) begin
            // Reset in mid-pass clears every sum, and the pass then runs again.
            reset_done = 1'b1;
            rst_n = 1'b0;
            repeat (4) @(negedge clk);
            rst_n = 1'b1;
            repeat (2) @(negedge clk);
            for (int dut = 0; dut < 2; dut++) begin
              if (acc_cost[dut] !== '0 || acc_saturated[dut] !== 1'b0 || pass_done[dut] !== 1'b0) begin
                fail($sformatf("width %0d: state after reset", (dut != 0) ? NARROW_BITS : 48));
              end
              for (int term = 0; term < 27; term++) begin
                if (acc_sum[dut][term] !== '0) begin
                  fail($sformatf("width %0d: term %0d after reset", (dut != 0) ? NARROW_BITS : 48, term));
                end
              end
            end
            pass_index--;
            line = pass_line - 1;
          end
        end
        default: begin
          int dut;
          dut = (word[1:0] == 2'd2) ? 0 : 1;
          repeat (DONE_DELAY + 2) @(negedge clk);
          if (done_pulses[dut] - pulses_before[dut] != 1) begin
            fail($sformatf("pass %0d width %0d: %0d pass_done pulses", passes_checked, (dut != 0) ? NARROW_BITS : 48,
                           done_pulses[dut] - pulses_before[dut]));
          end else if (pass_records == 0 && done_cycle[dut] != start_cycle + 1) begin
            fail($sformatf("pass %0d: empty pass done after %0d cycles", passes_checked, done_cycle[dut] - start_cycle));
          end else if (pass_records != 0 && done_cycle[dut] != last_record_cycle + DONE_DELAY) begin
            fail($sformatf("pass %0d: done %0d cycles after the last record", passes_checked, done_cycle[dut] - last_record_cycle));
          end
          check_result(dut, word, "at pass_done");
          if (dut == 1) begin
            // An extra record after the count must not change the held sums.
            rw_valid_next = 1'b1;
            @(negedge clk);
            rw_valid_next = 1'b0;
            rw_valid = 1'b1;
            @(negedge clk);
            rw_valid = 1'b0;
            repeat (DONE_DELAY + 2) @(negedge clk);
            check_result(0, vectors[line-1], "held");
            check_result(1, word, "held");
            passes_checked++;
            if (word[1346]) begin
              saturated_passes++;
            end
          end
        end
      endcase
      line++;
    end

    if (!reset_done) begin
      fail("the reset in mid-pass was never reached");
    end
    if (passes_checked < 20 || saturated_passes < 2) begin
      fail($sformatf("only %0d passes, %0d saturating", passes_checked, saturated_passes));
    end
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors in %0d passes", errors, passes_checked);
    end else begin
      $display("accumulator: %0d lanes, %0d passes, %0d saturating at %0d bits, reset in pass %0d", LANES, passes_checked,
               saturated_passes, NARROW_BITS, RESET_PASS);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
