// Word groups on the tuple bus

// The group field of the ingress register (index 0) and of each lane region's register (index k + 1), and the
// run copies of the lane regions, the centre and both ports, bound into the unit so that the testbench can read
// them by name.
module pgu_word_group_probe #(
  parameter int LANES = 4
) (
  input logic [2*LANES+1:0] groups,
  input logic [LANES+2:0]   runs
);
endmodule
