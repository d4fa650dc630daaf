// Port FIFO

module pgu_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full_next
);

  // The head is entry 0, so the port side reads flops directly.
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0]            write_if_hold;
  logic [DEPTH-1:0]            write_if_pop;
  logic [DEPTH-1:0]            valid_if_hold;
  logic [DEPTH-1:0]            valid_if_pop;
  logic [DEPTH-1:0]            valid_next;

  assign head_valid = valid[0];
  assign head_data = entry[0];

  // Find where a push lands with and without a pop
  // Both are formed from registers alone, so the late pop only selects between them.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_if_hold[i] = push && !valid[i] && (i == 0 || valid[(i == 0) ? 0 : i - 1]);
      write_if_pop[i] = push && valid[i] && (i == DEPTH - 1 || !valid[(i == DEPTH - 1) ? i : i + 1]);
      valid_if_hold[i] = valid[i] || write_if_hold[i];
      valid_if_pop[i] = ((i < DEPTH - 1) && valid[(i < DEPTH - 1) ? i + 1 : i]) || write_if_pop[i];
    end
  end

  assign valid_next = clear ? '0 : (pop ? valid_if_pop : valid_if_hold);
  assign full_next = valid_next[DEPTH-1];

  always_ff @(posedge clk) begin
    valid <= valid_next;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        if (write_if_pop[i]) begin
          entry[i] <= push_data;
        end else if (i < DEPTH - 1) begin
          entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
        end
      end else if (write_if_hold[i]) begin
        entry[i] <= push_data;
      end
    end
  end

  // Check occupancy
  no_overflow: assert property (@(posedge clk) disable iff (clear) push |-> (!valid[DEPTH-1] || pop))
    else $error("pgu_fifo: push into a full FIFO");
  no_underflow: assert property (@(posedge clk) disable iff (clear) pop |-> valid[0])
    else $error("pgu_fifo: pop from an empty FIFO");

endmodule
