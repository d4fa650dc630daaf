// Unit with an unreset ready register

module pgu #(parameter LANES = 4) (
  input          clk,
  input          rst_n,
  input  [127:0] ingress_tdata,
  input  [1:0]   ingress_tuser,
  input          ingress_tlast,
  input          ingress_tvalid,
  output         ingress_tready,
  output [127:0] egress_tdata,
  output         egress_tuser,
  output         egress_tlast,
  output         egress_tvalid,
  input          egress_tready,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);
  reg ready;
  reg valid;

  // The ready register keeps its start value through reset
  always @(posedge clk) begin
    if (ingress_tvalid)
      ready <= !ready;
    if (!rst_n)
      valid <= 1'b0;
  end

  assign ingress_tready = ready;
  assign egress_tvalid = valid;
  assign egress_tdata = 128'h0;
  assign egress_tuser = 1'b0;
  assign egress_tlast = 1'b0;
  assign scan_out = 8'h0;
endmodule
