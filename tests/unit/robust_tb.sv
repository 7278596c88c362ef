// Unit testbench of pru_robust_weight against vectors from the robust weight model.
module robust_tb;

  localparam int MAX_LINES = 16384;
  localparam int MIN_RECORDS = 3000;
  localparam int LATENCY = 30;
  localparam int DRAIN_CYCLES = 40;
  localparam int RESET_AT = 2100;        // record after which rst_n falls with records in flight

  // DUT
  logic               clk;
  logic               rst_n;
  logic               param_we;
  logic [4:0]         param_addr;
  logic [31:0]        param_data;
  logic               pr_valid;
  logic               pr_valid_next;
  logic [9:0]         pr_index;
  logic signed [17:0] pr_res_u;
  logic signed [17:0] pr_res_v;
  logic               pr_res_sat;
  logic signed [17:0] pr_jac_u [0:5];
  logic signed [17:0] pr_jac_v [0:5];
  logic [15:0]        pr_prior;
  logic               pr_excluded;
  logic               pr_behind;
  logic               rw_valid;
  logic               rw_valid_next;
  logic [9:0]         rw_index;
  logic signed [17:0] rw_sj_u [0:5];
  logic signed [17:0] rw_sj_v [0:5];
  logic signed [17:0] rw_sr_u;
  logic signed [17:0] rw_sr_v;
  logic [31:0]        rw_cost;
  logic [63:0]        rw_entry;

  pru_robust_weight u_robust (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .param_we(param_we),
    .param_addr(param_addr),
    .param_data(param_data),
    .pr_valid(pr_valid),
    .pr_valid_next(pr_valid_next),
    .pr_index(pr_index),
    .pr_res_u(pr_res_u),
    .pr_res_v(pr_res_v),
    .pr_res_sat(pr_res_sat),
    .pr_jac_u(pr_jac_u),
    .pr_jac_v(pr_jac_v),
    .pr_prior(pr_prior),
    .pr_excluded(pr_excluded),
    .pr_behind(pr_behind),
    .rw_valid(rw_valid),
    .rw_valid_next(rw_valid_next),
    .rw_index(rw_index),
    .rw_sj_u(rw_sj_u),
    .rw_sj_v(rw_sj_v),
    .rw_sr_u(rw_sr_u),
    .rw_sr_v(rw_sr_v),
    .rw_cost(rw_cost),
    .rw_entry(rw_entry)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // VECTORS
  // Field positions follow RECORD_FIELDS, EXPECTED_FIELDS and PARAM_FIELDS of the generator.
  logic [639:0] vectors [MAX_LINES];
  logic [347:0] expected_queue [$];
  int           issue_queue [$];
  int           cycle = 0;
  int           records_checked;
  int           errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL: %s", message);
    end
  endtask

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n && pr_valid) begin
      issue_queue.push_back(cycle);
    end
  end

  // OUTPUT CHECK
  logic [347:0] observed;
  logic         rw_valid_expected;

  always @(posedge clk) begin
    rw_valid_expected <= rst_n && rw_valid_next;
    if (rst_n && rw_valid != rw_valid_expected) begin
      fail($sformatf("rw_valid %0b in cycle %0d, rw_valid_next gave %0b", rw_valid, cycle, rw_valid_expected));
    end
  end

  always_comb begin
    for (int column = 0; column < 6; column++) begin
      observed[18*column +: 18] = rw_sj_u[column];
      observed[108+18*column +: 18] = rw_sj_v[column];
    end
    observed[216 +: 18] = rw_sr_u;
    observed[234 +: 18] = rw_sr_v;
    observed[252 +: 32] = rw_cost;
    observed[284 +: 64] = rw_entry;
  end

  always @(posedge clk) begin
    if (rst_n && rw_valid) begin
      if (expected_queue.size() == 0) begin
        fail("rw_valid with no record outstanding");
      end else begin
        logic [347:0] expected;
        int issued;
        expected = expected_queue.pop_front();
        issued = issue_queue.pop_front();
        if (cycle - issued != LATENCY) begin
          fail($sformatf("latency %0d, expected %0d", cycle - issued, LATENCY));
        end
        if (observed !== expected) begin
          fail($sformatf("record %0d: got %h expected %h", records_checked, observed, expected));
        end
        records_checked++;
      end
    end
  end

  // STIMULUS
  // Inputs change on the falling edge, away from the gated clock of the unit.
  task automatic idle_inputs();
    param_we = 1'b0;
    pr_valid = 1'b0;
    pr_valid_next = 1'b0;
  endtask

  task automatic write_parameter(input logic [4:0] address, input logic [31:0] value);
    param_we = 1'b1;
    param_addr = address;
    param_data = value;
    @(negedge clk);
    idle_inputs();
    repeat (8) @(negedge clk);
  endtask

  initial begin
    string path;
    int lines;
    int gap;
    int records_sent;
    logic [31:0] last_k;
    logic [31:0] last_function;
    records_sent = 0;
    last_k = 32'd1;
    last_function = '0;
    records_checked = 0;
    errors = 0;
    rst_n = 1'b0;
    param_we = 1'b0;
    param_addr = '0;
    param_data = '0;
    pr_valid = 1'b0;
    pr_valid_next = 1'b0;
    pr_index = '0;
    pr_res_u = '0;
    pr_res_v = '0;
    pr_res_sat = 1'b0;
    pr_prior = '0;
    pr_excluded = 1'b0;
    pr_behind = 1'b0;
    for (int column = 0; column < 6; column++) begin
      pr_jac_u[column] = '0;
      pr_jac_v[column] = '0;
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
    repeat (2) @(negedge clk);

    for (int line = 0; line < lines; line++) begin
      logic [639:0] word;
      word = vectors[line];
      if (word[0] == 1'b0) begin
        // Parameters change only while no record is in the unit.
        repeat (DRAIN_CYCLES) @(negedge clk);
        write_parameter(word[5:1], word[37:6]);
        if (word[5:1] == 5'd17) begin
          last_k = word[37:6];
        end else begin
          last_function = word[37:6];
        end
      end else begin
        // The projection announces each record one cycle ahead.
        pr_valid_next = 1'b1;
        @(negedge clk);
        pr_valid_next = 1'b0;
        pr_valid = 1'b1;
        pr_index = word[10:1];
        pr_res_u = word[28:11];
        pr_res_v = word[46:29];
        pr_res_sat = word[47];
        for (int column = 0; column < 6; column++) begin
          pr_jac_u[column] = word[48+18*column +: 18];
          pr_jac_v[column] = word[156+18*column +: 18];
        end
        pr_prior = word[279:264];
        pr_excluded = word[280];
        pr_behind = word[281];
        expected_queue.push_back(word[629:282]);
        @(negedge clk);
        idle_inputs();
        gap = ($urandom_range(0, 3) == 0) ? $urandom_range(6, 12) : 6;
        repeat (gap - 1) @(negedge clk);
        records_sent++;
        if (records_sent == RESET_AT) begin
          // Reset with about four records in flight: none of them may come
          // out, and the parameters return to their reset values.
          repeat (5) @(negedge clk);
          rst_n = 1'b0;
          expected_queue.delete();
          issue_queue.delete();
          repeat (4) @(negedge clk);
          rst_n = 1'b1;
          repeat (DRAIN_CYCLES) @(negedge clk);
          write_parameter(5'd18, last_function);
          write_parameter(5'd17, last_k);
        end
      end
    end

    repeat (DRAIN_CYCLES) @(negedge clk);
    if (expected_queue.size() != 0) begin
      fail($sformatf("%0d records never came out", expected_queue.size()));
    end
    if (records_checked < MIN_RECORDS || records_checked >= records_sent) begin
      fail($sformatf("%0d of %0d records checked", records_checked, records_sent));
    end
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors in %0d records", errors, records_checked);
    end else begin
      $display("robust: %0d records, latency %0d, reset after record %0d", records_checked, LATENCY, RESET_AT);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
