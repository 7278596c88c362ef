// Release 1.1 and working accumulator arrays on the same inputs, with every output compared.
module accumulator_miter #(
  parameter int LANES = 4
) (
  input  logic               rst_n,
  input  logic               pass_start,
  input  logic               pass_start_next,
  input  logic [10:0]        pass_count,
  input  logic               rw_valid,
  input  logic               rw_valid_next,
  input  logic signed [17:0] rw_sj_u [0:5],
  input  logic signed [17:0] rw_sj_v [0:5],
  input  logic signed [17:0] rw_sr_u,
  input  logic signed [17:0] rw_sr_v,
  input  logic [31:0]        rw_cost
);

  localparam int CYCLES = (54 + LANES - 1) / LANES;
  localparam int DRAIN = CYCLES + 3;                 // capture to the last write

  // CLOCK
  logic clk;

  formal_clock u_clock (
    .clk(clk)
  );

  // ARRAYS
  logic               pass_done [2];
  logic signed [47:0] acc_sum [2][0:26];
  logic [47:0]        acc_cost [2];
  logic               acc_saturated [2];

  pru_accumulator_r11 #(
    .ACC_LANES(LANES)
  ) u_release11 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .pass_start(pass_start),
    .pass_count(pass_count),
    .pass_done(pass_done[0]),
    .rw_valid(rw_valid),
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
    .ACC_LANES(LANES)
  ) u_release20 (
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

  // INPUT RULES
  // The first cycle is in reset. After it rst_n is free, so resets in
  // mid-pass are covered. rw_valid_next and pass_start_next are rw_valid and
  // pass_start one cycle early (problem control holds the look-ahead of the
  // pass start low in reset), records
  // come at most once per schedule of C cycles, and a pass starts only while
  // no record is in the array.
  logic [7:0] cycle_q = '0;
  logic       valid_expected_q = 1'b0;
  logic       start_expected_q = 1'b0;
  logic [4:0] gap_q = 5'd31;                         // cycles since the last rw_valid

  always_ff @(posedge clk) begin
    if (cycle_q != 8'hff) begin
      cycle_q <= cycle_q + 8'd1;
    end
    valid_expected_q <= rw_valid_next;
    start_expected_q <= pass_start_next;
    if (rw_valid) begin
      gap_q <= 5'd1;
    end else if (gap_q != 5'd31) begin
      gap_q <= gap_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (cycle_q == '0) begin
      assume (!rst_n);
    end
    assume (rw_valid == valid_expected_q);
    assume (pass_start == start_expected_q);
    assume (rst_n || !pass_start_next);
    assume (!rw_valid || gap_q >= 5'(CYCLES));
    assume (!pass_start || (!rw_valid && gap_q > 5'(DRAIN)));
  end

  // OUTPUT CHECK
  always_ff @(posedge clk) begin
    if (cycle_q != '0) begin
      assert (pass_done[0] == pass_done[1]);
      assert (acc_cost[0] == acc_cost[1]);
      assert (acc_saturated[0] == acc_saturated[1]);
      for (int term = 0; term < 27; term++) begin
        assert (acc_sum[0][term] == acc_sum[1][term]);
      end
    end
  end

endmodule
