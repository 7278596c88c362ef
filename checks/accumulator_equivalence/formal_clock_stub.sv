// Port list of the proof clock, read before its body replaces it.
module formal_clock (
  output logic clk
);
endmodule
