// Stand-in for every multiplier in the proof: a cheap function of both operands.
(* techmap_celltype = "$mul" *)
module multiply_abstract (A, B, Y);

  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;

  input  [A_WIDTH-1:0] A;
  input  [B_WIDTH-1:0] B;
  output [Y_WIDTH-1:0] Y;

  wire [Y_WIDTH-1:0] a_wide = A_SIGNED ? {{Y_WIDTH{A[A_WIDTH-1]}}, A} : A;
  wire [Y_WIDTH-1:0] b_wide = B_SIGNED ? {{Y_WIDTH{B[B_WIDTH-1]}}, B} : B;

  assign Y = a_wide ^ {b_wide[Y_WIDTH-2:0], b_wide[Y_WIDTH-1]};

endmodule
