// Permutation grand-product unit

module pgu #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] ingress_tdata,
  input  logic [1:0]   ingress_tuser,
  input  logic         ingress_tlast,
  input  logic         ingress_tvalid,
  output logic         ingress_tready,

  output logic [127:0] egress_tdata,
  output logic         egress_tuser,
  output logic         egress_tlast,
  output logic         egress_tvalid,
  input  logic         egress_tready,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  typedef struct packed {
    logic       valid;
    logic [2:0] lane;
    logic [5:0] position;
    logic       is_real;
    logic       first;
    logic       last;
    logic [1:0] group;
  } tuple_control_t;

  typedef struct packed {
    logic [30:0]  w;
    logic [30:0]  id;
    logic [30:0]  sigma;
  } tuple_data_t;

  typedef struct packed {
    logic       valid;
    logic       is_real;
    logic       product_end;
    logic [2:0] lane;
  } result_control_t;

  logic             reset_ahead;
  logic             reset_centre;
  logic [LANES-1:0] reset_lane;
  logic             run_ingress;
  logic             run_centre;
  logic             run_egress;
  logic [LANES-1:0] run_lane;
  logic             ingress_stall;
  logic             ingress_stall_flag;
  logic             egress_stall;
  logic             egress_stall_flag;

  // Index 0 is the ingress output, index k + 1 the register in lane region k
  tuple_control_t   tuple_control [LANES+1];
  tuple_data_t      tuple_data [LANES+1];

  // Index 0 is empty, index k + 1 the register in lane region k
  result_control_t  result_control [LANES+1];
  logic [123:0]     result_data [LANES+1];

  logic             lane_result_valid [LANES];
  logic             lane_result_real [LANES];
  logic             lane_result_end [LANES];
  logic [123:0]     lane_result_data [LANES];

  logic             lane_total_valid [LANES];
  logic [30:0]      lane_total_word [LANES];
  logic             lane_total_first [LANES];
  logic             lane_total_last [LANES];

  logic             total_valid;
  logic [30:0]      total_word;
  logic             total_first;
  logic             total_last;
  logic             total_valid_any;
  logic [30:0]      total_word_any;
  logic             total_first_any;
  logic             total_last_any;

  logic             factor_valid;
  logic [2:0]       factor_lane;
  logic [30:0]      factor_word;
  logic             lane_factor_valid [LANES];
  logic [2:0]       lane_factor_lane [LANES];
  logic [30:0]      lane_factor_word [LANES];

  logic             product_total_valid;
  logic [123:0]     product_total;
  logic             total_head_valid_q;
  logic [123:0]     total_head_q;
  logic             egress_total_pop;
  logic             total_pop_q;

  logic             centre_clk;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Enable and reset
  pgu_control #(
    .LANES(LANES)
  ) u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .ingress_stall     (ingress_stall),
    .egress_stall      (egress_stall),
    .ingress_stall_flag(ingress_stall_flag),
    .egress_stall_flag (egress_stall_flag),
    .run_ingress       (run_ingress),
    .run_egress        (run_egress),
    .reset_ahead       (reset_ahead),
    .reset_centre      (reset_centre),
    .reset_lane        (reset_lane),
    .run_centre        (run_centre),
    .run_lane          (run_lane)
  );

  // West port
  pgu_ingress #(
    .LANES(LANES)
  ) u_ingress (
    .clk              (clk),
    .rst_n            (rst_n),
    .reset_ahead      (reset_ahead),
    .egress_stall_flag(egress_stall_flag),
    .run              (run_ingress),
    .scan_en          (scan_en),
    .ingress_tdata    (ingress_tdata),
    .ingress_tuser    (ingress_tuser),
    .ingress_tlast    (ingress_tlast),
    .ingress_tvalid   (ingress_tvalid),
    .ingress_tready   (ingress_tready),
    .stall            (ingress_stall),
    .stall_flag       (ingress_stall_flag),
    .tuple_valid      (tuple_control[0].valid),
    .tuple_lane       (tuple_control[0].lane),
    .tuple_position   (tuple_control[0].position),
    .tuple_real       (tuple_control[0].is_real),
    .tuple_first      (tuple_control[0].first),
    .tuple_last       (tuple_control[0].last),
    .tuple_group      (tuple_control[0].group),
    .tuple_w          (tuple_data[0].w),
    .tuple_id         (tuple_data[0].id),
    .tuple_sigma      (tuple_data[0].sigma)
  );

  assign result_control[0] = '0;
  assign result_data[0] = '0;

  // Lane regions, west to east
  for (genvar k = 0; k < LANES; k++) begin : region
    logic gated_clk;

    pgu_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (run_lane[k] || reset_lane[k]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    tuple_control_t  tuple_control_q;
    tuple_data_t     tuple_data_q;
    result_control_t result_control_q;
    logic [123:0]    result_data_q;

    // Pass the tuple bus east
    always_ff @(posedge gated_clk) begin
      if (reset_lane[k]) begin
        tuple_control_q <= '0;
      end else begin
        tuple_control_q <= tuple_control[k];
      end
    end

    always_ff @(posedge gated_clk) begin
      tuple_data_q <= tuple_data[k];
    end

    assign tuple_control[k+1] = tuple_control_q;
    assign tuple_data[k+1] = tuple_data_q;

    // Merge this lane's results into the eastward bus
    // Lanes take turns on the bus, so a lane's valid selects it and idle outputs never reach the egress.
    always_ff @(posedge gated_clk) begin
      if (reset_lane[k]) begin
        result_control_q <= '0;
      end else if (lane_result_valid[k]) begin
        result_control_q <= '{valid: 1'b1, is_real: lane_result_real[k], product_end: lane_result_end[k], lane: 3'(k)};
      end else begin
        result_control_q <= result_control[k];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (lane_result_valid[k]) begin
        result_data_q <= lane_result_data[k];
      end else begin
        result_data_q <= result_data[k];
      end
    end

    assign result_control[k+1] = result_control_q;
    assign result_data[k+1] = result_data_q;

    pgu_lane #(
      .LANES(LANES),
      .LANE_INDEX(k)
    ) u_lane (
      .clk           (clk),
      .rst           (reset_lane[k]),
      .run           (run_lane[k]),
      .scan_en       (scan_en),
      .tuple_valid   (tuple_control[k+1].valid),
      .tuple_lane    (tuple_control[k+1].lane),
      .tuple_position(tuple_control[k+1].position),
      .tuple_real    (tuple_control[k+1].is_real),
      .tuple_first   (tuple_control[k+1].first),
      .tuple_last    (tuple_control[k+1].last),
      .tuple_group   (tuple_control[k+1].group),
      .tuple_w       (tuple_data[k+1].w),
      .tuple_id      (tuple_data[k+1].id),
      .tuple_sigma   (tuple_data[k+1].sigma),
      .factor_valid  (lane_factor_valid[k]),
      .factor_lane   (lane_factor_lane[k]),
      .factor_word   (lane_factor_word[k]),
      .total_valid   (lane_total_valid[k]),
      .total_word    (lane_total_word[k]),
      .total_first   (lane_total_first[k]),
      .total_last    (lane_total_last[k]),
      .result_valid  (lane_result_valid[k]),
      .result_real   (lane_result_real[k]),
      .result_end    (lane_result_end[k]),
      .result_data   (lane_result_data[k])
    );
  end

  // Centre registers for the scan unit
  pgu_clock_gate u_centre_clock_gate (
    .clk        (clk),
    .enable     (run_centre || reset_centre),
    .test_enable(scan_en),
    .gated_clk  (centre_clk)
  );

  // Merge the chunk totals of all lanes
  always_comb begin
    total_valid_any = 1'b0;
    total_word_any = '0;
    total_first_any = 1'b0;
    total_last_any = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      if (lane_total_valid[k]) begin
        total_valid_any = 1'b1;
        total_word_any = total_word_any | lane_total_word[k];
        total_first_any = total_first_any | lane_total_first[k];
        total_last_any = total_last_any | lane_total_last[k];
      end
    end
  end

  always_ff @(posedge centre_clk) begin
    if (reset_centre) begin
      total_valid <= 1'b0;
      total_first <= 1'b0;
      total_last <= 1'b0;
    end else begin
      total_valid <= total_valid_any;
      total_first <= total_first_any;
      total_last <= total_last_any;
    end
  end

  always_ff @(posedge centre_clk) begin
    total_word <= total_word_any;
  end

  pgu_carry #(
    .LANES(LANES)
  ) u_carry (
    .clk                (clk),
    .rst                (reset_centre),
    .run                (run_centre),
    .scan_en            (scan_en),
    .total_valid        (total_valid),
    .total_word         (total_word),
    .total_first        (total_first),
    .total_last         (total_last),
    .factor_valid       (factor_valid),
    .factor_lane        (factor_lane),
    .factor_word        (factor_word),
    .product_total_valid(product_total_valid),
    .product_total      (product_total),
    .product_total_pop  (total_pop_q)
  );

  // Broadcast the starting factors, one register per lane
  for (genvar k = 0; k < LANES; k++) begin : factor
    always_ff @(posedge centre_clk) begin
      if (reset_centre) begin
        lane_factor_valid[k] <= 1'b0;
        lane_factor_lane[k] <= '0;
      end else begin
        lane_factor_valid[k] <= factor_valid;
        lane_factor_lane[k] <= factor_lane;
      end
    end

    always_ff @(posedge centre_clk) begin
      lane_factor_word[k] <= factor_word;
    end
  end

  // Register the total queue head and its pop at the centre
  // The egress registers both again at its end, so each way crosses the strip between two registers.
  always_ff @(posedge centre_clk) begin
    if (reset_centre) begin
      total_head_valid_q <= 1'b0;
      total_pop_q <= 1'b0;
    end else begin
      total_head_valid_q <= product_total_valid;
      total_pop_q <= egress_total_pop;
    end
  end

  always_ff @(posedge centre_clk) begin
    total_head_q <= product_total;
  end

  // East port
  pgu_egress u_egress (
    .clk                (clk),
    .rst_n              (rst_n),
    .reset_ahead        (reset_ahead),
    .ingress_stall_flag (ingress_stall_flag),
    .run                (run_egress),
    .scan_en            (scan_en),
    .result_valid       (result_control[LANES].valid),
    .result_real        (result_control[LANES].is_real),
    .result_end         (result_control[LANES].product_end),
    .result_lane        (result_control[LANES].lane),
    .result_data        (result_data[LANES]),
    .product_total_valid(total_head_valid_q),
    .product_total      (total_head_q),
    .product_total_pop  (egress_total_pop),
    .egress_tdata       (egress_tdata),
    .egress_tuser       (egress_tuser),
    .egress_tlast       (egress_tlast),
    .egress_tvalid      (egress_tvalid),
    .egress_tready      (egress_tready),
    .stall              (egress_stall),
    .stall_flag         (egress_stall_flag)
  );

endmodule
