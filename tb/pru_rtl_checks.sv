// Internal checks bound into the RTL units, for rules that no port shows.
// The unit testbenches compile this file, because sign-off holds the top-level testbench to the ports.

// LOADER
// Staged configuration reads come only in a copy window, seven of them, rows 0 to 6 in order.
// The configuration beat count moves only on configuration beats and stops at 7.
module pru_loader_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       beat_valid,
  input logic       beat_ready,
  input logic       beat_user,
  input logic       beat_last,
  input logic       copying,        // shadow state is COPY
  input logic [2:0] config_beat,
  input logic       load_valid,
  input logic       load_write,
  input logic [9:0] load_index
);

  bit reset_seen = 0;
  bit copying_before = 0;
  int copy_reads = 0;
  bit in_packet = 0;
  bit config_packet = 0;
  int config_beats = 0;
  string where;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen = 1;
      copying_before = 0;
      copy_reads = 0;
      in_packet = 0;
      config_packet = 0;
      config_beats = 0;
    end
    else if (reset_seen) begin

      // staged reads, one cycle behind the state because the set port is registered
      if (load_valid && !load_write) begin
        if (!copying_before)
          $error("BENCH FAIL loader: set read of row %0d outside a configuration copy", load_index);
        else if (copy_reads >= 7)
          $error("BENCH FAIL loader: an eighth set read in one configuration copy");
        else if (load_index != 10'(copy_reads))
          $error("BENCH FAIL loader: copy read %0d took row %0d", copy_reads, load_index);
        copy_reads++;
      end
      if (copying && !copying_before)
        copy_reads = 0;
      if (!copying && copying_before && copy_reads != 7)
        $error("BENCH FAIL loader: a configuration copy ended after %0d reads, expected 7", copy_reads);
      copying_before = copying;

      // configuration beat count, judged before this edge's beat is counted
      if (config_beat != 3'(config_beats)) begin
        if (!in_packet)
          where = "between packets";
        else if (config_packet)
          where = "in a configuration packet";
        else
          where = "in a record packet";
        $error("BENCH FAIL loader: configuration beat count %0d %s, expected %0d", config_beat, where, config_beats);
      end
      if (beat_valid && beat_ready) begin
        if (!in_packet)
          config_packet = beat_user;
        if (config_packet)
          config_beats = in_packet ? (config_beats < 7 ? config_beats + 1 : 7) : 1;
        in_packet = !beat_last;
      end
    end
  end

endmodule

// SOLVER
// Every register row reads 0 after a core reset. The program stops only on an issued halt word.
// A result written in the cycle of an operand read of its row reaches the operand register in place
// of the stored value.
module pru_solver_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic        running,
  input logic        issue,
  input logic [4:0]  opcode,
  input logic [31:0] registers [0:78],
  input logic [6:0]  address_a,
  input logic [6:0]  address_b,
  input logic [6:0]  address_c,
  input logic [31:0] operand_a,
  input logic [31:0] operand_b,
  input logic [31:0] operand_c,
  input logic        write_valid,
  input logic        write_fma,      // the write carries a multiply-add result
  input logic [6:0]  write_dst,
  input logic [31:0] write_data
);

  localparam logic [4:0] FMA = 5'd1;
  localparam logic [4:0] MOV = 5'd2;
  localparam logic [4:0] MIN = 5'd3;
  localparam logic [4:0] MAX = 5'd4;
  localparam logic [4:0] CLT = 5'd5;
  localparam logic [4:0] CLE = 5'd6;
  localparam logic [4:0] PIV = 5'd7;
  localparam logic [4:0] SEED = 5'd9;
  localparam logic [4:0] PAR = 5'd12;
  localparam logic [4:0] HALT = 5'd16;
  localparam int REGISTERS = 79;

  bit reset_seen = 0;
  bit reset_before = 0;
  bit running_before = 0;
  bit start_before = 0;
  bit halt_before = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen = 1;
      reset_before = 1;
    end
    else begin
      if (reset_before) begin
        for (int row = 0; row < 79; row++)
          if (registers[row] != 32'd0)
            $error("BENCH FAIL solver: register row %0d reads %h after a core reset", row, registers[row]);
      end
      else if (reset_seen && running_before && !running && !start_before && !halt_before)
        $error("BENCH FAIL solver: the program stopped without a halt word");
      reset_before = 0;
    end
    running_before = running;
    start_before = start;
    halt_before = issue && opcode == HALT;
  end

  // FORWARDING
  // Only the operands that the opcode reads are judged and counted. The operand registers load at the
  // issue edge, so they are compared one edge later.
  function automatic bit reads_operand(input logic [4:0] code, input int port);
    case (port)
      0: return code inside {FMA, MOV, MIN, MAX, CLT, CLE, PIV, SEED, PAR};
      1: return code inside {FMA, MIN, MAX, CLT, CLE};
      default: return code == FMA;
    endcase
  endfunction

  logic [6:0]  read_address [3];
  logic [31:0] operand [3];
  bit          forward_due [3] = '{0, 0, 0};
  logic [31:0] forward_data [3];
  logic [6:0]  forward_row [3];
  int fma_forwards = 0;           // multiply-add results forwarded into an operand read
  int fma_forwards_changed = 0;   // of those, reads whose row still held another value
  int other_forwards = 0;
  string port_name [3] = '{"a", "b", "c"};

  assign read_address = '{address_a, address_b, address_c};
  assign operand = '{operand_a, operand_b, operand_c};

  always @(posedge clk) begin
    for (int port = 0; port < 3; port++) begin
      if (forward_due[port] && operand[port] != forward_data[port])
        $error("BENCH FAIL solver: operand %s took %h, not the result %h written to row %0d in the cycle of its read",
               port_name[port], operand[port], forward_data[port], forward_row[port]);
      forward_due[port] = 0;
    end
    if (rst_n && issue && write_valid && write_dst < 7'(REGISTERS)) begin
      for (int port = 0; port < 3; port++) begin
        if (read_address[port] == write_dst && reads_operand(opcode, port)) begin
          forward_due[port] = 1;
          forward_data[port] = write_data;
          forward_row[port] = write_dst;
          if (write_fma) begin
            fma_forwards++;
            if (registers[write_dst] != write_data)
              fma_forwards_changed++;
          end
          else
            other_forwards++;
        end
      end
    end
  end

  // A forwarded result that equals the stored value cannot show a missing bypass.
  final begin
    $display("solver forwarding: %0d multiply-add results forwarded (%0d over another stored value), %0d other results",
             fma_forwards, fma_forwards_changed, other_forwards);
    if (fma_forwards_changed == 0)
      $error("BENCH FAIL solver: no multiply-add result was forwarded over a different stored value");
  end

endmodule

// RECIPROCAL
// Restoring division of 2^47 by the normalized depth: after d digits the quotient and the partial
// remainder must give q * z + r = 2^(21 + 2d) with r below z, which also holds for z of exactly 2^23.
module pru_reciprocal_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic        step,
  input logic [23:0] divisor_q,
  input logic [23:0] remainder_q,
  input logic [24:0] quotient_q
);

  int digits = 0;   // digits held in the registers, 0 when not judged
  longint unsigned product;

  always @(posedge clk) begin
    if (digits >= 1 && digits <= 13 && divisor_q[23]) begin
      product = longint'(quotient_q) * longint'(divisor_q) + longint'(remainder_q);
      if (product != (64'd1 << (21 + 2 * digits)) || remainder_q >= divisor_q)
        $error("BENCH FAIL reciprocal: after %0d digits of 2^47 / %h the quotient is %h and the remainder %h",
               digits, divisor_q, quotient_q, remainder_q);
    end
    if (!rst_n)
      digits = 0;
    else if (start)
      digits = 1;
    else if (step && digits >= 1)
      digits = (digits + 2 <= 13) ? digits + 2 : 0;
  end

endmodule

bind pru_loader pru_loader_checks u_loader_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .beat_valid  (beat_valid),
  .beat_ready  (beat_ready),
  .beat_user   (beat_user),
  .beat_last   (beat_last),
  .copying     (shadow_state == COPY),
  .config_beat (config_beat),
  .load_valid  (load_valid),
  .load_write  (load_write),
  .load_index  (load_index)
);

bind pru_solver pru_solver_checks u_solver_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .start       (start),
  .running     (running),
  .issue       (issue),
  .opcode      (ir_op),
  .registers   (registers),
  .address_a   (ir_a),
  .address_b   (ir_b),
  .address_c   (ir_c),
  .operand_a   (op_a),
  .operand_b   (op_b),
  .operand_c   (op_c),
  .write_valid (write_valid),
  .write_fma   (!stage_misc[LATENCY]),
  .write_dst   (write_dst),
  .write_data  (write_data)
);

bind pru_proj_reciprocal pru_reciprocal_checks u_reciprocal_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .start       (start),
  .step        (step),
  .divisor_q   (divisor_q),
  .remainder_q (remainder_q),
  .quotient_q  (quotient_q)
);
