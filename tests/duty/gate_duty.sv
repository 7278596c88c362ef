// Enable trace of every clock gate, counted on the core clock at the root of the gated tree.
package gate_duty_pkg;

  int trace = 0;
  int gates = 0;

  function automatic int trace_file();
    string path;
    if (trace == 0) begin
      if (!$value$plusargs("gate_duty=%s", path))
        path = "gate_duty.trace";
      trace = $fopen(path, "w");
      if (trace == 0)
        $fatal(1, "gate duty: cannot open %s", path);
    end
    return trace;
  endfunction

  function automatic int add_gate(string path);
    int index;
    index = gates;
    gates = gates + 1;
    $fwrite(trace_file(), "gate %0d %s\n", index, path);
    return index;
  endfunction

endpackage

// Bound into ixora_pru beside its clock mux
module gate_duty_clock (
  input logic clk
);

  longint cycles = 0;
  realtime first_ns = 0;
  realtime last_ns = 0;

  always @(posedge clk) begin
    cycles = cycles + 1;
    if (cycles == 1)
      first_ns = $realtime;
    last_ns = $realtime;
  end

  final begin
    $fwrite(gate_duty_pkg::trace_file(), "clock %0d %0.3f %0.3f\n", cycles, first_ns, last_ns);
    $fflush(gate_duty_pkg::trace_file());
  end

endmodule

// Bound into every pru_clock_gate
module gate_duty (
  input logic root_clk,
  input logic enable,
  input logic gated_clk
);

  int index;
  longint cycles = 0;
  longint edges = 0;
  logic state;

  initial
    index = gate_duty_pkg::add_gate($sformatf("%m"));

  // ENABLE TRANSITIONS
  // Sampled with the flops on the root edge, so the value is the one that the gate's latch held going into
  // the edge. A gate behind another gate is still counted on the root clock.
  always @(posedge root_clk) begin
    cycles = cycles + 1;
    if (cycles == 1 || enable !== state)
      $fwrite(gate_duty_pkg::trace, "%0d %0d %b\n", index, cycles, enable);
    state = enable;
  end

  // GATED EDGES
  always @(posedge gated_clk)
    edges = edges + 1;

  final
    $fwrite(gate_duty_pkg::trace_file(), "edges %0d %0d %0d\n", index, edges, cycles);

endmodule

bind ixora_pru gate_duty_clock u_gate_duty_clock (.clk(core_clk));
bind pru_clock_gate gate_duty u_gate_duty (.root_clk(ixora_pru.core_clk), .enable(enable), .gated_clk(gated_clk));
