// Grand-product unit package

package pgu_pkg;

  localparam logic [31:0] P = 32'h7800_0001;
  localparam int MUL_LATENCY = 7;
  localparam int FACTOR_DEADLINE = 1600;

  localparam int WORD_WIDTH = 31;
  localparam int ELEMENT_WIDTH = 4 * WORD_WIDTH;
  localparam logic [30:0] NONRESIDUE = 31'd11;
  localparam logic [ELEMENT_WIDTH-1:0] ELEMENT_ONE = {{(ELEMENT_WIDTH-1){1'b0}}, 1'b1};

  // Form both candidates of each function side by side, so that only one carry chain is on the path
  function automatic logic [30:0] add_mod(input logic [30:0] a, input logic [30:0] b);
    logic [31:0] sum;
    logic [32:0] reduced;
    sum = {1'b0, a} + {1'b0, b};
    reduced = {2'b00, a} + {2'b00, b} - {1'b0, P};
    add_mod = reduced[32] ? sum[30:0] : reduced[30:0];
  endfunction

  function automatic logic [30:0] sub_mod(input logic [30:0] a, input logic [30:0] b);
    logic [31:0] difference;
    logic [31:0] wrapped;
    difference = {1'b0, a} - {1'b0, b};
    wrapped = {1'b0, a} - {1'b0, b} + P;
    sub_mod = difference[31] ? wrapped[30:0] : difference[30:0];
  endfunction

  // A 32-bit word is below 3p, so two subtractions of p are enough
  function automatic logic [30:0] reduce_word(input logic [31:0] word);
    logic [32:0] minus_one;
    logic [32:0] minus_two;
    minus_one = {1'b0, word} - {1'b0, P};
    minus_two = {1'b0, word} - {P, 1'b0};
    if (!minus_two[32])
      reduce_word = minus_two[30:0];
    else if (!minus_one[32])
      reduce_word = minus_one[30:0];
    else
      reduce_word = word[30:0];
  endfunction

  // Slot memory of a lane
  // The pgu_deep derivative holds a lane's four chunk slots in one deep SRAM, the slot number in the top
  // address bits, and is built with PGU_DEEP defined.
`ifdef PGU_DEEP
  localparam bit DEEP_SLOTS = 1'b1;
`else
  localparam bit DEEP_SLOTS = 1'b0;
`endif

endpackage
