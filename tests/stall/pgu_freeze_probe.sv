// Freeze bound at the clock gates

module pgu_freeze_probe #(
  parameter int GATES = 1,
  parameter int RAMS = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             egress_tvalid,
  input logic             egress_tready,
  input logic [GATES-1:0] enables,
  input logic [RAMS-1:0]  ram_enables
);
  logic [1:0] stalled = '0;
  int         high_cycles = 0;
  int         checked = 0;
  int         violations = 0;

  // Check each cycle that follows an egress stall by two, where every gate and SRAM enable must be low
  always @(posedge clk) begin
    if (rst_n && high_cycles > 8 && stalled[1]) begin
      checked++;
      if (enables !== '0 || ram_enables !== '0) begin
        violations++;
        if (violations <= 10)
          for (int i = 0; i < GATES + RAMS; i++)
            if ((i < GATES ? enables[GATES - 1 - i] : ram_enables[GATES + RAMS - 1 - i]) !== 0)
              $error("freeze probe: %s %0d open on the third edge of an egress stall",
                     i < GATES ? "clock gate" : "SRAM", i < GATES ? i + 1 : i - GATES + 1);
      end
    end
    stalled <= {stalled[0], rst_n && egress_tvalid && !egress_tready};
    high_cycles <= rst_n ? high_cycles + 1 : 0;
  end

  final
    $display("freeze probe: %0d frozen cycles checked, %0d with an open clock gate or SRAM enable", checked, violations);

endmodule
