// Modular multiplier

module pgu_modmul
  import pgu_pkg::*;
(
  input  logic        clk,
  input  logic [30:0] a,
  input  logic [30:0] b,
  input  logic        scale,
  output logic [30:0] product
);

  localparam logic [35:0] FOLD_BIAS = 36'd11 * 36'(P);
  localparam logic [32:0] P_ONCE = 33'(P);
  localparam logic [32:0] P_TWICE = 33'(P) << 1;

  logic [30:0] a_in;
  logic [30:0] b_in;
  logic        scale_in;

  logic [34:0] b_times_eleven;
  logic [34:0] b_scaled_next;
  logic [30:0] a_aligned;
  logic [34:0] b_scaled;

  logic [28:0] partial_0_0;
  logic [27:0] partial_0_1;
  logic [27:0] partial_1_0;
  logic [26:0] partial_1_1;
  logic [27:0] partial_2_0;
  logic [26:0] partial_2_1;

  logic [65:0] full_product_next;
  logic [65:0] full_product;

  logic [34:0] product_high;
  logic [7:0]  nibble_sum_next;
  logic [35:0] shifted_low_next;
  logic [19:0] shifted_high_next;
  logic [30:0] product_low;
  logic [7:0]  nibble_sum;
  logic [35:0] shifted_low;
  logic [19:0] shifted_high;
  logic [35:0] folded_next;
  logic [35:0] folded;

  logic [32:0] fold_again;
  logic [33:0] minus_once;
  logic [33:0] minus_twice;
  logic [30:0] product_next;

  // Sample operands
  always_ff @(posedge clk) begin
    a_in <= a;
    b_in <= b;
    scale_in <= scale;
  end

  // Scale b by the nonresidue
  assign b_times_eleven = {b_in, 3'b000} + {3'b000, b_in, 1'b0} + {4'b0000, b_in};
  assign b_scaled_next = scale_in ? b_times_eleven : {4'b0000, b_in};

  always_ff @(posedge clk) begin
    a_aligned <= a_in;
    b_scaled <= b_scaled_next;
  end

  // Form six partial products
  always_ff @(posedge clk) begin
    partial_0_0 <= a_aligned[10:0] * b_scaled[17:0];
    partial_0_1 <= a_aligned[10:0] * b_scaled[34:18];
    partial_1_0 <= a_aligned[20:11] * b_scaled[17:0];
    partial_1_1 <= a_aligned[20:11] * b_scaled[34:18];
    partial_2_0 <= a_aligned[30:21] * b_scaled[17:0];
    partial_2_1 <= a_aligned[30:21] * b_scaled[34:18];
  end

  // Sum the partial products
  assign full_product_next = 66'(partial_0_0)
                           + (66'(partial_0_1) << 18)
                           + (66'(partial_1_0) << 11)
                           + (66'(partial_1_1) << 29)
                           + (66'(partial_2_0) << 21)
                           + (66'(partial_2_1) << 39);

  always_ff @(posedge clk) begin
    full_product <= full_product_next;
  end

  // Fold the high part H over two stages. With 2^31 = 2^27 - 1 (mod p), 2^31 H equals the sum over k of
  // 2^27 h_k - (H >> 4k), where h_k is the low nibble of H >> 4k.
  assign product_high = full_product[65:31];

  assign nibble_sum_next = 8'(product_high[3:0])
                         + 8'(product_high[7:4])
                         + 8'(product_high[11:8])
                         + 8'(product_high[15:12])
                         + 8'(product_high[19:16])
                         + 8'(product_high[23:20])
                         + 8'(product_high[27:24])
                         + 8'(product_high[31:28])
                         + 8'(product_high[34:32]);

  assign shifted_low_next = 36'(product_high)
                          + 36'(product_high[34:4])
                          + 36'(product_high[34:8])
                          + 36'(product_high[34:12]);

  assign shifted_high_next = 20'(product_high[34:16])
                           + 20'(product_high[34:20])
                           + 20'(product_high[34:24])
                           + 20'(product_high[34:28])
                           + 20'(product_high[34:32]);

  always_ff @(posedge clk) begin
    product_low <= full_product[30:0];
    nibble_sum <= nibble_sum_next;
    shifted_low <= shifted_low_next;
    shifted_high <= shifted_high_next;
  end

  // Add the bias of 11p, which keeps the folded value positive
  assign folded_next = 36'(product_low) + {1'b0, nibble_sum, 27'd0} + FOLD_BIAS - shifted_low - 36'(shifted_high);

  always_ff @(posedge clk) begin
    folded <= folded_next;
  end

  // Fold once more, then subtract p up to twice
  assign fold_again = 33'(folded[30:0]) + {1'b0, folded[35:31], 27'd0} - 33'(folded[35:31]);
  assign minus_once = {1'b0, fold_again} - {1'b0, P_ONCE};
  assign minus_twice = {1'b0, fold_again} - {1'b0, P_TWICE};

  always_comb begin
    if (!minus_twice[33])
      product_next = minus_twice[30:0];
    else if (!minus_once[33])
      product_next = minus_once[30:0];
    else
      product_next = fold_again[30:0];
  end

  always_ff @(posedge clk) begin
    product <= product_next;
  end

endmodule
