// Freeze bound at the clock gates

module pgu_freeze_probe #(
  parameter int GATES = 1,
  parameter int RAMS = 1,
  parameter int REGIONS = 1
) (
  input logic               clk,
  input logic               rst_n,
  input logic               egress_tvalid,
  input logic               egress_tready,
  input logic               product_open,
  input logic               head_valid,
  input logic [1:0]         head_user,
  input logic               ingress_stall_flag,
  input logic [GATES-1:0]   enables,
  input logic [RAMS-1:0]    ram_enables,
  input logic [REGIONS-1:0] region_enables
);
  logic [1:0] ingress_stalled = '0;
  logic [1:0] egress_stalled = '0;
  int         high_cycles = 0;
  int         ingress_checked = 0;
  int         ingress_violations = 0;
  int         egress_checked = 0;
  int         egress_violations = 0;
  int         run_checked = 0;
  int         run_violations = 0;
  int         flag_checked = 0;
  int         flag_violations = 0;
  int         unknown_cycles = 0;
  int         reports = 0;

  // Name every open gate and SRAM enable
  task automatic report_open(input string stall);
    for (int i = 0; i < GATES + RAMS; i++)
      if ((i < GATES ? enables[GATES - 1 - i] : ram_enables[GATES + RAMS - 1 - i]) !== 0)
        $error("freeze probe: %s %0d open on the third edge of %s",
               i < GATES ? "clock gate" : "SRAM", i < GATES ? i + 1 : i - GATES + 1, stall);
  endtask

  // Name every region gate that stayed closed
  task automatic report_closed();
    for (int i = 0; i < REGIONS; i++)
      if (region_enables[REGIONS - 1 - i] !== 1)
        $error("freeze probe: region gate %0d closed on the third edge without a stall", i + 1);
  endtask

  // Sample on the falling edge, where the zero-delay netlist has settled.
  // The input FIFO flops of a netlist without a clock tree share this clock, so the rising edge would race them.
  always @(negedge clk) begin
    logic checking;
    logic ingress_now;
    checking = rst_n && high_cycles > 8;
    ingress_now = product_open && !(head_valid && head_user == 2'd0);

    // Check the cycle two after a stall condition
    if (checking && $isunknown({ingress_stalled[1], egress_stalled[1]})) begin
      unknown_cycles++;
      reports++;
      if (reports <= 10)
        $error("freeze probe: stall condition unknown two cycles back");
    end else if (checking && (ingress_stalled[1] || egress_stalled[1])) begin
      ingress_checked += ingress_stalled[1];
      egress_checked += egress_stalled[1];
      if (enables !== '0 || ram_enables !== '0) begin
        ingress_violations += ingress_stalled[1];
        egress_violations += egress_stalled[1];
        reports++;
        if (reports <= 10)
          report_open(!egress_stalled[1] ? "an ingress stall" :
                       !ingress_stalled[1] ? "an egress stall" : "an ingress and egress stall");
      end
    end else if (checking) begin
      run_checked++;
      if (region_enables !== '1) begin
        run_violations++;
        reports++;
        if (reports <= 10)
          report_closed();
      end
    end

    // Compare the design's own ingress flag with the condition one cycle back
    if (checking) begin
      flag_checked++;
      if (ingress_stall_flag !== ingress_stalled[0]) begin
        flag_violations++;
        reports++;
        if (reports <= 10)
          $error("freeze probe: ingress stall flag %b after a cycle with condition %b", ingress_stall_flag,
                 ingress_stalled[0]);
      end
    end

    ingress_stalled <= {ingress_stalled[0], rst_n && ingress_now};
    egress_stalled <= {egress_stalled[0], rst_n && egress_tvalid && !egress_tready};
    high_cycles <= rst_n ? high_cycles + 1 : 0;
  end

  final begin
    $display("freeze probe: %0d ingress-stall cycles checked, %0d with an open clock gate or SRAM enable",
             ingress_checked, ingress_violations);
    $display("freeze probe: %0d egress-stall cycles checked, %0d with an open clock gate or SRAM enable",
             egress_checked, egress_violations);
    $display("freeze probe: %0d run cycles checked, %0d with a closed region gate", run_checked, run_violations);
    $display("freeze probe: %0d ingress stall flags checked, %0d against the condition", flag_checked,
             flag_violations);
    if (unknown_cycles != 0)
      $display("freeze probe: %0d cycles with an unknown stall condition", unknown_cycles);
  end

endmodule
