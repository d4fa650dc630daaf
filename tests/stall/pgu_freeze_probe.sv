// Freeze bound at the clock gates

module pgu_freeze_probe #(
  parameter int LANES = 4,
  parameter int GATES = 1,
  parameter int RAMS = 1,
  parameter int REGIONS = 1
) (
  input logic               clk,
  input logic               rst_n,
  input logic               ingress_tvalid,
  input logic               ingress_tready,
  input logic [1:0]         ingress_tuser,
  input logic               egress_tvalid,
  input logic               egress_tready,
  input logic [5:0]         frame_cycle,
  input logic               product_open,
  input logic               head_valid,
  input logic [1:0]         head_user,
  input logic               ingress_stall_flag,
  input logic [GATES-1:0]   enables,
  input logic [RAMS-1:0]    ram_enables,
  input logic [REGIONS-1:0] region_enables
);
  // Mark each pop slot and the two frame cycles before it
  function automatic logic [39:0] slot_windows();
    logic [39:0] window;
    int          slot;
    window = '0;
    for (int k = 0; k < LANES; k++) begin
      slot = (k * 40) / LANES;
      for (int back = 0; back <= 2; back++)
        window[(slot + 40 - back) % 40] = 1'b1;
    end
    return window;
  endfunction

  localparam logic [39:0] SLOT_WINDOW = slot_windows();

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
    logic slot_near;
    logic tuple_taken;
    checking = rst_n && high_cycles > 8;

    // Rebuild the ingress stall condition
    // A frame cycle past 39 is read as unknown, so that a broken counter is reported rather than taken as outside
    // the window.
    slot_near = frame_cycle < 6'd40 ? SLOT_WINDOW[frame_cycle] : 1'bx;
    tuple_taken = ingress_tvalid && ingress_tready && ingress_tuser == 2'd0;
    ingress_now = product_open && slot_near && !(head_valid && head_user == 2'd0) && !tuple_taken;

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
