// Enable and reset control

module pgu_control #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ingress_stall,
  input  logic             egress_stall,
  input  logic             ingress_stall_flag,
  input  logic             egress_stall_flag,
  input  logic             run_ingress,
  input  logic             run_egress,
  output logic             reset_ahead,
  output logic             reset_centre,
  output logic [LANES-1:0] reset_lane,
  output logic             run_centre,
  output logic [LANES-1:0] run_lane
);

  logic             reset_edge;
  logic             run_next;
  logic [LANES+2:0] run_all;

  // Sample rst_n at the west edge
  always_ff @(posedge clk) begin
    reset_edge <= !rst_n;
  end

  // Carry it to the centre
  // The ports keep ready and valid low with this stage until their region leaves reset.
  always_ff @(posedge clk) begin
    reset_ahead <= reset_edge;
  end

  // Fan out one copy per region
  // The port regions register their own copies from reset_ahead at their ends of the strip.
  always_ff @(posedge clk) begin
    reset_centre <= reset_ahead;
    reset_lane <= {LANES{reset_ahead}};
  end

  // Join the two port flags
  assign run_next = !(ingress_stall_flag || egress_stall_flag);

  always_ff @(posedge clk) begin
    if (reset_centre) begin
      run_centre <= 1'b1;
      run_lane <= '1;
    end else begin
      run_centre <= run_next;
      run_lane <= {LANES{run_next}};
    end
  end

  // Check the three-edge freeze and release
  // The port copies come back from the ports only for these checks. The first two edges are skipped,
  // because $past has no history there.
  assign run_all = {run_ingress, run_centre, run_egress, run_lane};

  freeze_by_third_edge: assert property (
    @(posedge clk) disable iff (reset_centre)
    ($past(1'b1, 2) && $past(ingress_stall || egress_stall, 2) && !$past(reset_centre) && !$past(reset_centre, 2)) |-> run_all == '0
  ) else $error("pgu_control: run copy still set two edges after a stall condition");

  release_by_third_edge: assert property (
    @(posedge clk) disable iff (reset_centre)
    ($past(1'b1, 2) && !$past(ingress_stall || egress_stall, 2) && !$past(reset_centre) && !$past(reset_centre, 2)) |-> run_all == '1
  ) else $error("pgu_control: run copy still clear two edges after the stall conditions ended");

endmodule
