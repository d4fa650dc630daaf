// Modular multiplier with a set latency

module pgu_modmul
  import pgu_pkg::*;
(
  input  logic        clk,
  input  logic [30:0] a,
  input  logic [30:0] b,
  input  logic        scale,
  output logic [30:0] product
);

  logic [MUL_LATENCY-1:0][30:0] stages;
  logic [63:0] full;

  // Reduce in one step, then delay
  assign full = (64'(a) * 64'(b) % 64'(P)) * (scale ? 64'd11 : 64'd1) % 64'(P);

  always_ff @(posedge clk) begin
    stages[0] <= full[30:0];
    for (int stage = 1; stage < MUL_LATENCY; stage++) begin
      stages[stage] <= stages[stage-1];
    end
  end

  assign product = stages[MUL_LATENCY-1];

endmodule
