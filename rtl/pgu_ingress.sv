// Ingress port and chunk framing

module pgu_ingress #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_ahead,
  input  logic         egress_stall_flag,
  output logic         run,
  input  logic         scan_en,

  input  logic [127:0] ingress_tdata,
  input  logic [1:0]   ingress_tuser,
  input  logic         ingress_tlast,
  input  logic         ingress_tvalid,
  output logic         ingress_tready,

  output logic         stall,
  output logic         stall_flag,

  output logic         tuple_valid,
  output logic [2:0]   tuple_lane,
  output logic [5:0]   tuple_position,
  output logic         tuple_real,
  output logic         tuple_first,
  output logic         tuple_last,
  output logic [1:0]   tuple_group,
  output logic [30:0]  tuple_w,
  output logic [30:0]  tuple_id,
  output logic [30:0]  tuple_sigma
);

  import pgu_pkg::P;

  localparam logic [1:0] USER_TUPLE = 2'd0;
  localparam logic [1:0] USER_BETA = 2'd1;
  localparam logic [1:0] USER_GAMMA = 2'd2;

  // Ready is registered from the occupancy after each edge, and a beat leaves
  // at the earliest in the cycle after it arrived. At one beat per cycle in and
  // out one entry is always held, so a second one keeps ready high.
  localparam int DEPTH = 2;

  function automatic logic [63:0] tick_starts();
    logic [63:0] mask;
    mask = '0;
    for (int k = 0; k < LANES; k++) begin
      mask[(k * 40) / LANES] = 1'b1;
    end
    return mask;
  endfunction

  localparam logic [63:0] TICK_START = tick_starts();

  // Mark each pop slot and the two frame cycles before it
  function automatic logic [63:0] slot_windows();
    logic [63:0] mask;
    mask = '0;
    for (int f = 0; f < 40; f++) begin
      mask[f] = TICK_START[f] || TICK_START[(f + 1) % 40] || TICK_START[(f + 2) % 40];
    end
    return mask;
  endfunction

  localparam logic [63:0] SLOT_WINDOW = slot_windows();

  // Count the multiples of p in a port word
  function automatic logic [1:0] word_multiple(input logic [31:0] word);
    if (word >= {P[30:0], 1'b0}) begin
      return 2'd2;
    end else if (word >= P) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  // Take them off, as word - k*p = word[30:0] + k*(2^27 - 1) modulo 2^31
  function automatic logic [30:0] take_multiple(input logic [31:0] word, input logic [1:0] multiple);
    case (multiple)
      2'd2: return word[30:0] + 31'h0FFF_FFFE;
      2'd1: return word[30:0] + 31'h07FF_FFFF;
      default: return word[30:0];
    endcase
  endfunction

  logic         reset;
  logic         gated_clk;
  logic         push;
  logic         pop;
  logic         full_next;
  logic [7:0]   push_multiple;
  logic         head_valid;
  logic [138:0] head_data;
  logic [7:0]   head_multiple;
  logic [1:0]   head_user;
  logic         head_last;
  logic         head_tuple;
  logic         head_parameter;
  logic [123:0] head_element;

  logic [5:0]   frame_cycle;
  logic [5:0]   frame_next;
  logic [5:0]   position;
  logic [2:0]   chunk_lane;
  logic         product_open;
  logic         slot;
  logic         slot_near;
  logic         chunk_start;
  logic         opening;
  logic         take;
  logic         tuple_pop;
  logic         tuple_taken;

  logic [123:0] next_beta;
  logic [123:0] next_gamma;
  logic [123:0] active_beta;
  logic [123:0] active_gamma;
  logic [1:0]   group_next;

  // Register the region's reset and enable copies at the west end
  // This copy takes both stall flags itself, so the egress flag crosses the whole strip in one cycle and the
  // freeze still starts at the third edge.
  always_ff @(posedge clk) begin
    reset <= reset_ahead;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      run <= 1'b1;
    end else begin
      run <= !(stall_flag || egress_stall_flag);
    end
  end

  // Gate the framing registers with the enable
  pgu_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (run || reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Queue port beats
  // The comparisons against p and 2p are made on the way in, which leaves only an adder for the head.
  assign push = ingress_tvalid && ingress_tready;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      push_multiple[2*k +: 2] = word_multiple(ingress_tdata[32*k +: 32]);
    end
  end

  pgu_fifo #(
    .WIDTH(139),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk       (clk),
    .clear     (reset),
    .push      (push),
    .push_data ({push_multiple, ingress_tlast, ingress_tuser, ingress_tdata}),
    .pop       (pop),
    .head_valid(head_valid),
    .head_data (head_data),
    .full_next (full_next)
  );

  // Close the port from the first edge that samples rst_n low until the region leaves reset
  always_ff @(posedge clk) begin
    ingress_tready <= rst_n && !reset_ahead && !full_next;
  end

  // Decode the head
  assign head_user = head_data[129:128];
  assign head_last = head_data[130];
  assign head_multiple = head_data[138:131];
  assign head_tuple = head_valid && head_user == USER_TUPLE;
  assign head_parameter = head_valid && head_user != USER_TUPLE;

  // Reduce the head words to canonical values
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      head_element[31*k +: 31] = take_multiple(head_data[32*k +: 32], head_multiple[2*k +: 2]);
    end
  end

  // Take parameter and dropped beats whether or not the block runs
  always_ff @(posedge clk) begin
    if (reset) begin
      next_beta <= '0;
      next_gamma <= '0;
    end else begin
      if (head_parameter && head_user == USER_BETA) begin
        next_beta <= head_element;
      end
      if (head_parameter && head_user == USER_GAMMA) begin
        next_gamma <= head_element;
      end
    end
  end

  // Find the pop slot
  assign chunk_start = position == 6'd0;
  assign opening = chunk_start && !product_open && head_tuple;
  assign take = opening || product_open;
  assign tuple_pop = run && slot && take && head_tuple;
  assign pop = head_parameter || tuple_pop;

  // Raise the stall condition and sample it at the port
  // The freeze lands on the third edge, so the condition is raised only from two cycles before a pop slot, the
  // latest cycle that still holds the slot. A tuple at the head or taken at the port then is at the head by the
  // slot, because only a pop slot takes a tuple out and every other beat leaves the head in its first cycle there.
  assign tuple_taken = push && ingress_tuser == USER_TUPLE;
  assign stall = product_open && slot_near && !head_tuple && !tuple_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      stall_flag <= 1'b0;
    end else begin
      stall_flag <= stall;
    end
  end

  // Advance the schedule
  assign frame_next = (frame_cycle == 6'd39) ? 6'd0 : frame_cycle + 6'd1;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      frame_cycle <= '0;
      slot <= 1'b1;
      slot_near <= 1'b1;
      position <= '0;
      chunk_lane <= '0;
    end else begin
      frame_cycle <= frame_next;
      slot <= TICK_START[frame_next];
      slot_near <= SLOT_WINDOW[frame_next];
      if (slot) begin
        position <= position + 6'd1;
      end
      if (slot && position == 6'd63) begin
        chunk_lane <= (chunk_lane == 3'(LANES - 1)) ? 3'd0 : chunk_lane + 3'd1;
      end
    end
  end

  // Track the open product
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      product_open <= 1'b0;
    end else if (slot && take) begin
      product_open <= !head_last;
    end
  end

  // Switch to the next parameters at the first tuple of a product
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      active_beta <= '0;
      active_gamma <= '0;
    end else if (slot && opening) begin
      active_beta <= next_beta;
      active_gamma <= next_gamma;
    end
  end

  // Follow the strobe of position 0 with the chunk's beta and gamma in three word groups
  always_comb begin
    if (slot) begin
      group_next = 2'd0;
    end else if (tuple_valid && tuple_position == 6'd0) begin
      group_next = 2'd1;
    end else if (tuple_group == 2'd1) begin
      group_next = 2'd2;
    end else if (tuple_group == 2'd2) begin
      group_next = 2'd3;
    end else begin
      group_next = 2'd0;
    end
  end

  // Drive the tuple bus once per tick
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      tuple_valid <= 1'b0;
      tuple_lane <= '0;
      tuple_position <= '0;
      tuple_real <= 1'b0;
      tuple_first <= 1'b0;
      tuple_last <= 1'b0;
      tuple_group <= '0;
    end else begin
      tuple_valid <= slot;
      tuple_group <= group_next;
      if (slot) begin
        tuple_lane <= chunk_lane;
        tuple_position <= position;
        tuple_real <= take;
        tuple_first <= chunk_start && !product_open;
        tuple_last <= take && head_last;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (slot) begin
      tuple_w <= head_element[30:0];
      tuple_id <= head_element[61:31];
      tuple_sigma <= head_element[92:62];
    end else if (group_next == 2'd1) begin
      tuple_w <= active_beta[30:0];
      tuple_id <= active_beta[61:31];
      tuple_sigma <= active_beta[92:62];
    end else if (group_next == 2'd2) begin
      tuple_w <= active_beta[123:93];
      tuple_id <= active_gamma[30:0];
      tuple_sigma <= active_gamma[61:31];
    end else if (group_next == 2'd3) begin
      tuple_w <= active_gamma[92:62];
      tuple_id <= active_gamma[123:93];
      tuple_sigma <= '0;
    end
  end

  // Check that the freeze always comes before a pop slot finds no tuple
  tuple_at_slot: assert property (@(posedge clk) disable iff (reset) (run && slot && product_open) |-> head_tuple)
    else $error("pgu_ingress: pop slot of an open product found no tuple");

endmodule
