// SRAM model, 256 words of 256 bits

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];

  // Write, or read into the held output
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

  // Check the controls of every access
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      assert (!$isunknown(addr_in))
        else $error("fakeram7_256x256: unknown address %b in an access", addr_in);
      assert (!$isunknown(we_in))
        else $error("fakeram7_256x256: unknown write enable in an access");
    end
  end

endmodule
