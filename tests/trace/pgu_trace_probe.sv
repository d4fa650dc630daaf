// Port trace probe

module pgu_trace_probe (
  input logic         clk,
  input logic         rst_n,
  input logic         ingress_tready,
  input logic [127:0] egress_tdata,
  input logic         egress_tuser,
  input logic         egress_tlast,
  input logic         egress_tvalid,
  input logic [7:0]   scan_out
);

  localparam int BLOCK_CYCLES = 1024;
  localparam logic [63:0] FNV_OFFSET = 64'hcbf29ce484222325;
  localparam logic [63:0] FNV_PRIME = 64'h00000100000001b3;

  logic [63:0] block_hash = FNV_OFFSET;
  logic [63:0] total_hash = FNV_OFFSET;
  logic [63:0] block_hashes [$];
  longint      cycles = 0;
  bit          reset_seen = 0;
  bit          tracing = 0;

  // Fold one byte into a 64-bit FNV-1a hash
  function automatic logic [63:0] fold(input logic [63:0] hash, input logic [7:0] value);
    return (hash ^ {56'd0, value}) * FNV_PRIME;
  endfunction

  // Sample on the falling edge, which shows what the next rising edge will see.
  // The testbench drives the inputs just after the rising edge, so this sample never races it.
  always @(negedge clk) begin
    logic [143:0] sample;

    // Start at the first rising edge out of reset
    if (!rst_n) begin
      reset_seen = 1;
    end else if (reset_seen) begin
      tracing = 1;
    end

    if (tracing) begin
      sample = {3'd0, rst_n, ingress_tready, egress_tvalid, egress_tuser, egress_tlast, scan_out, egress_tdata};
      for (int k = 17; k >= 0; k--) begin
        block_hash = fold(block_hash, sample[8*k +: 8]);
        total_hash = fold(total_hash, sample[8*k +: 8]);
      end
      cycles++;

      // Close a block every 1,024 cycles
      if (cycles % BLOCK_CYCLES == 0) begin
        block_hashes.push_back(block_hash);
        block_hash = FNV_OFFSET;
      end
    end
  end

  // Print the blocks and the whole trace
  final begin
    if (cycles % BLOCK_CYCLES != 0) begin
      block_hashes.push_back(block_hash);
    end
    foreach (block_hashes[k]) begin
      $display("trace block %0d %016h", k, block_hashes[k]);
    end
    $display("trace total %0d %016h", cycles, total_hash);
  end

endmodule
