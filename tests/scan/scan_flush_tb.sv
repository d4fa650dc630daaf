// Scan shift through every chain

`timescale 1ns/1ps

module scan_flush_tb;

  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam int EXTRA = 64;
  localparam real HALF_PERIOD = 5.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         ingress_tready;
  logic [127:0] egress_tdata;
  logic         egress_tuser;
  logic         egress_tlast;
  logic         egress_tvalid;

  pgu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ingress_tdata ('0),
    .ingress_tuser ('0),
    .ingress_tlast (1'b0),
    .ingress_tvalid(1'b0),
    .ingress_tready(ingress_tready),
    .egress_tdata  (egress_tdata),
    .egress_tuser  (egress_tuser),
    .egress_tlast  (egress_tlast),
    .egress_tvalid (egress_tvalid),
    .egress_tready (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  int longest;
  int cycles;
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic [31:0] lfsr;
  int failures;

  initial begin
    // Turn off the SRAM model's access checks
    // Shifting drives the SRAM enables and addresses from scan data, unknown until the pattern reaches them.
    $assertoff;

    // Find the longest chain
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    cycles = longest + EXTRA;
    $display("scan_flush_tb: shifting %0d bits into each of %0d chains", cycles, CHAINS);

    // Draw a pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain].push_back(lfsr[0]);
      end
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // Shift, comparing scan_out before each edge with the bit sent one chain length earlier
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain])) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = cycle;
            end
            wrong[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 1000 == 0) begin
        $display("scan_flush_tb: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && checked[chain] >= EXTRA) begin
        $display("scan_flush_tb: chain %0d PASS, %0d flops, %0d bits out as sent (%0s)", chain,
                 CHAIN_LENGTH[chain], checked[chain], CHAIN_INVERTED[chain] ? "inverted" : "not inverted");
      end else begin
        $display("scan_flush_tb: chain %0d FAIL, %0d flops, %0d of %0d bits wrong, first at cycle %0d", chain,
                 CHAIN_LENGTH[chain], wrong[chain], checked[chain], first_wrong[chain]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("scan_flush_tb: PASS, %0d chains", CHAINS);
    end else begin
      $display("scan_flush_tb: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
