// Depth bound: the bit length of the nearest weighted depth at the starting pose, bounded from below while records load.
module pru_depth_bound #(
  parameter int FRACTION = 8,                 // rotation row LSB 2^-FRACTION
  parameter int POINT_SHIFT = 6               // U = 2^POINT_SHIFT LSBs of 2^-14 m
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CONFIGURATION, FP32 AS RECEIVED, HELD WHILE RECORDS LOAD
  input  logic [31:0]  rotation_word [0:2],   // R20, R21, R22
  input  logic [31:0]  translation_word,      // t2 (m)
  input  logic [31:0]  zmin_word,             // z_min (m)
  input  logic         config_written,        // the words above changed at the last edge

  // RECORDS AS WRITTEN
  input  logic         clear,                 // a record packet starts
  input  logic         rec_valid,             // rec_data is a record written to the set
  input  logic [127:0] rec_data,

  output logic [4:0]   depth_bits,            // 31 while no record counts
  output logic         settled                // no record in flight, so depth_bits is final
);

  localparam logic [4:0] BITS_EMPTY = 5'd31;
  localparam int R_BITS = FRACTION + 2;       // signed, magnitude below 2^(FRACTION + 1)
  localparam int P_BITS = 24 - POINT_SHIFT;   // point in U
  localparam int T_BITS = 25 - POINT_SHIFT;   // t2 in U, signed, magnitude below 1,024 m
  localparam int Z_BITS = 23 - POINT_SHIFT;   // z_min in U, below 512 m
  localparam int B_BITS = 25 - POINT_SHIFT;   // bound in U, below 2^25 LSBs
  localparam int SUM_BITS = FRACTION + P_BITS + 4;
  localparam int DEPTH_BITS = P_BITS + 4;     // coarse depth in U, signed
  localparam int ERROR_BITS = P_BITS + 3 - FRACTION;

  // Magnitude of an FP32 word in units of 2^-point, truncated toward zero, saturated at 2^width - 1;
  // zero and subnormals give 0.
  function automatic logic [23:0] fp_magnitude(input logic [31:0] word, input int point, input int width);
    int right;
    if (word[30:23] == 8'd0) begin
      return '0;
    end
    right = 150 - int'(word[30:23]) - point;
    if (right < 24 - width) begin
      return 24'((1 << width) - 1);
    end
    if (right > 24) begin
      return '0;
    end
    return 24'({1'b1, word[22:0]} >> right);
  endfunction

  function automatic logic [4:0] bit_length(input logic [24:0] value);
    bit_length = '0;
    for (int position = 0; position < 25; position++) begin
      if (value[position]) begin
        bit_length = 5'(position + 1);
      end
    end
  endfunction

  // CONFIGURATION IN FIXED POINT
  // Loaded at the edge after the shadow row that holds the words is written, so the rotation row
  // and t2 are ready two edges after the configuration's fourth beat and z_min two after its
  // sixth. The first record reaches stage 1 two edges after the seventh beat at the earliest.
  logic signed [R_BITS-1:0] rotation_q [0:2];
  logic signed [T_BITS-1:0] translation_q;
  logic [Z_BITS-1:0]        zmin_q;
  logic signed [R_BITS-1:0] rotation_next [0:2];
  logic signed [T_BITS-1:0] translation_next;
  logic [Z_BITS-1:0]        zmin_next;
  logic                     config_clk;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      rotation_next[k] = rotation_word[k][31] ? -$signed(R_BITS'(fp_magnitude(rotation_word[k], FRACTION, R_BITS - 1)))
                                              : $signed(R_BITS'(fp_magnitude(rotation_word[k], FRACTION, R_BITS - 1)));
    end
    translation_next = translation_word[31] ? -$signed(T_BITS'(fp_magnitude(translation_word, 14 - POINT_SHIFT, T_BITS - 1)))
                                            : $signed(T_BITS'(fp_magnitude(translation_word, 14 - POINT_SHIFT, T_BITS - 1)));
    zmin_next = zmin_word[31] ? '0 : Z_BITS'(fp_magnitude(zmin_word, 14 - POINT_SHIFT, Z_BITS));
  end

  pru_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_written || !rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        rotation_q[k] <= '0;
      end
      translation_q <= '0;
      zmin_q <= '0;
    end else begin
      rotation_q <= rotation_next;
      translation_q <= translation_next;
      zmin_q <= zmin_next;
    end
  end

  // a closed gate holds what the words give
  always_ff @(posedge clk) begin
    if (rst_n && !config_written) begin
      assert (rotation_q == rotation_next && translation_q == translation_next && zmin_q == zmin_next);
    end
  end

  // STAGE 1: COARSE DEPTH AND ITS ERROR
  // The truncations of the row, the point, t2 and the sum, and the projection's own rounding of
  // the pose, keep the projection's depth within (S >> FRACTION) + 7 U of the coarse depth, for a
  // rotation row of length at most 1 (S is the sum of the coordinates' magnitudes in U).
  logic signed [P_BITS-1:0] point [0:2];
  logic signed [R_BITS+P_BITS-1:0] product [0:2];
  logic [P_BITS-1:0] magnitude [0:2];          // one's complement of a negative coordinate
  logic signed [SUM_BITS-1:0] sum;
  logic [P_BITS+1:0] coordinate_sum;
  logic counts;

  assign point[0] = rec_data[23:POINT_SHIFT];
  assign point[1] = rec_data[47:24+POINT_SHIFT];
  assign point[2] = rec_data[71:48+POINT_SHIFT];
  // excluded records and records of prior weight 0 add no terms
  assign counts = rec_valid && !rec_data[120] && rec_data[119:104] != '0;

  for (genvar k = 0; k < 3; k++) begin : g_term
    assign product[k] = rotation_q[k] * point[k];
    assign magnitude[k] = point[k][P_BITS-1] ? ~point[k] : point[k];
  end

  always_comb begin
    sum = SUM_BITS'(translation_q) <<< FRACTION;
    coordinate_sum = '0;
    for (int k = 0; k < 3; k++) begin
      sum = sum + SUM_BITS'(product[k]);
      coordinate_sum = coordinate_sum + (P_BITS + 2)'(magnitude[k]);
    end
  end

  logic                          valid1_q;
  logic signed [DEPTH_BITS-1:0]  depth1_q;     // floor of the sum, U
  logic [ERROR_BITS-1:0]         error1_q;     // (S >> FRACTION) + 7, U
  logic                          stage1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1_q <= 1'b0;
    end else begin
      valid1_q <= counts && !clear;
    end
  end

  // rec_valid is a flop that is high in the load cycle of a record
  pru_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(rec_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    if (!rst_n) begin
      depth1_q <= '0;
      error1_q <= '0;
    end else begin
      depth1_q <= DEPTH_BITS'(sum >>> FRACTION);
      error1_q <= ERROR_BITS'(coordinate_sum >> FRACTION) + ERROR_BITS'(7);
    end
  end

  // STAGE 2: BOUND AND NEAREST
  // Only a record whose lower end lies at or beyond z_min counts. A record that may lie on either
  // side of z_min would pull the scale down to z_min's for every record, as one point behind the
  // camera does at a z_min of 0, so it is left to the projection.
  logic signed [DEPTH_BITS:0] lower;
  logic sure;
  logic [B_BITS-1:0] bound;                    // U
  logic [4:0] bound_bits;                      // bit length at 2^-14 m

  assign lower = (DEPTH_BITS + 1)'(depth1_q) - (DEPTH_BITS + 1)'($signed({1'b0, error1_q}));
  assign sure = lower >= (DEPTH_BITS + 1)'($signed({1'b0, zmin_q}));
  assign bound = (lower >= (DEPTH_BITS + 1)'(1 << B_BITS)) ? '1 : B_BITS'(lower);

  // a bound below U stands for the projection's smallest depth, one LSB
  assign bound_bits = (bound == '0) ? 5'd1 : bit_length(25'(bound)) + 5'(POINT_SHIFT);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      depth_bits <= BITS_EMPTY;
    end else if (valid1_q && sure && bound_bits < depth_bits) begin
      depth_bits <= bound_bits;
    end
  end

  assign settled = !valid1_q && !rec_valid;

endmodule
