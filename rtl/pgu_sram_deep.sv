// Deep slot SRAM

module pgu_sram_deep (
  input  logic         clk,
  input  logic         run,
  input  logic         scan_en,
  input  logic         access,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic enable;
  logic sram_clk;

  // Clock the macro only for an access in a running cycle
  assign enable = access && run;

  pgu_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (sram_clk)
  );

  fakeram7_256x256 u_ram (
    .clk    (sram_clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
