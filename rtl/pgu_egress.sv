// Egress port

module pgu_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_ahead,
  input  logic         ingress_stall_flag,
  output logic         run,
  input  logic         scan_en,

  input  logic         result_valid,
  input  logic         result_real,
  input  logic         result_end,
  input  logic [2:0]   result_lane,
  input  logic [123:0] result_data,

  input  logic         product_total_valid,
  input  logic [123:0] product_total,
  output logic         product_total_pop,

  output logic [127:0] egress_tdata,
  output logic         egress_tuser,
  output logic         egress_tlast,
  output logic         egress_tvalid,
  input  logic         egress_tready,

  output logic         stall,
  output logic         stall_flag
);

  // A stall is raised with at least one entry held, and edges one and two can
  // still push a result and then its total, so three entries are needed.
  localparam int DEPTH = 3;

  logic         reset;
  logic         gated_clk;
  logic         capture_valid;
  logic         capture_end;
  logic [2:0]   capture_hold;
  logic         capture_push;
  logic [123:0] capture_data;
  logic         total_pending;
  logic [1:0]   pop_in_flight;
  logic         total_ready;
  logic [123:0] total_data;
  logic         push;
  logic [124:0] push_data;
  logic         pop;
  logic         head_valid;
  logic [124:0] head_data;
  logic         product_start;

  // Register the region's reset and enable copies at the east end
  // This copy takes both stall flags itself, so the ingress flag crosses the whole strip in one cycle and the
  // freeze still starts at the third edge.
  always_ff @(posedge clk) begin
    reset <= reset_ahead;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      run <= 1'b1;
    end else begin
      run <= !(ingress_stall_flag || stall_flag);
    end
  end

  // Gate the pipeline registers with the enable
  pgu_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (run || reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Capture the result bus
  // Lane k reaches the egress through LANES - k bus registers, so its result is
  // held k more run cycles. Every result then leaves on the tick cadence.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      capture_end <= 1'b0;
      capture_hold <= '0;
    end else if (result_valid && result_real) begin
      capture_valid <= 1'b1;
      capture_end <= result_end;
      capture_hold <= result_lane;
    end else if (capture_hold != 3'd0) begin
      capture_hold <= capture_hold - 3'd1;
    end else begin
      capture_valid <= 1'b0;
      capture_end <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (result_valid && result_real) begin
      capture_data <= result_data;
    end
  end

  assign capture_push = capture_valid && capture_hold == 3'd0;

  // Send the total in the run cycle after the last result
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      total_pending <= 1'b0;
    end else begin
      total_pending <= capture_push && capture_end;
    end
  end

  // Keep a copy of the total queue head
  // A pop reaches the queue through a register at the centre, and the new head comes back through
  // another, so the copy still shows the old head for three run cycles after a pop.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pop_in_flight <= '0;
      total_ready <= 1'b0;
    end else begin
      pop_in_flight <= {pop_in_flight[0], total_pending};
      total_ready <= product_total_valid && !total_pending && pop_in_flight == 2'b00;
    end
  end

  always_ff @(posedge gated_clk) begin
    total_data <= product_total;
  end

  // Pop the total queue
  // The strobe leaves from a register and is registered again at the centre, because the scan unit sits half
  // the strip away. It holds through a freeze like every other pipeline strobe.
  assign product_total_pop = total_pending;

  // Queue results and totals
  assign push = run && (capture_push || total_pending);
  assign push_data = total_pending ? {1'b1, total_data} : {1'b0, capture_data};
  assign pop = egress_tvalid && egress_tready;

  // Empty the queue from the first edge that samples rst_n low until the region leaves reset
  // rst_n comes straight from its west pin across the strip, because valid must fall at that first edge and the
  // region's own reset copy arrives two edges later.
  pgu_fifo #(
    .WIDTH(125),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk       (clk),
    .clear     (!rst_n || reset_ahead || reset),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head_valid(head_valid),
    .head_data (head_data),
    .full_next ()
  );

  // Mark the first result of each product
  // The flag follows the beats as they leave, so it runs on the free clock like the FIFO and changes only
  // on a transfer. A total leaving sets it, and a result leaving clears it.
  always_ff @(posedge clk) begin
    if (reset) begin
      product_start <= 1'b1;
    end else if (pop) begin
      product_start <= head_data[124];
    end
  end

  // Drive the port
  assign egress_tvalid = head_valid;
  assign egress_tuser = head_valid && product_start;
  assign egress_tlast = head_valid && head_data[124];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      egress_tdata[32*k +: 32] = {1'b0, head_data[31*k +: 31]};
    end
  end

  // Raise the stall condition and sample it at the port
  assign stall = egress_tvalid && !egress_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      stall_flag <= 1'b0;
    end else begin
      stall_flag <= stall;
    end
  end

  // Check the pushes
  one_push: assert property (@(posedge clk) disable iff (reset) capture_push |-> !total_pending)
    else $error("pgu_egress: result and total in the same cycle");
  no_overtaking: assert property (@(posedge clk) disable iff (reset) (result_valid && result_real) |-> !(capture_valid && capture_hold != 3'd0))
    else $error("pgu_egress: result arrived while the previous one was still held");
  start_before_total: assert property (@(posedge clk) disable iff (reset) (head_valid && head_data[124]) |-> !product_start)
    else $error("pgu_egress: product total at the head with no result of its product sent");
  total_present: assert property (@(posedge clk) disable iff (reset) (run && total_pending) |-> total_ready)
    else $error("pgu_egress: product total not queued two run cycles before its last result left");

endmodule
