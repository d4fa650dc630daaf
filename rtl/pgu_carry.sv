// Scan unit

module pgu_carry
  import pgu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         run,
  input  logic         scan_en,

  input  logic         total_valid,
  input  logic [30:0]  total_word,
  input  logic         total_first,
  input  logic         total_last,

  output logic         factor_valid,
  output logic [2:0]   factor_lane,
  output logic [30:0]  factor_word,

  output logic         product_total_valid,
  output logic [123:0] product_total,
  input  logic         product_total_pop
);

  // Element file: totals of two rounds, prefix products, working elements
  localparam int BANK_ELEMENTS = 2 * LANES;
  localparam int PREFIX_BASE = 4 * LANES;
  localparam int INVERSE_0 = 5 * LANES - 1;
  localparam int INVERSE_1 = 5 * LANES;
  localparam int FACTOR = 5 * LANES + 1;
  localparam int NORM = 5 * LANES + 2;
  localparam int POWER = 5 * LANES + 3;
  localparam int CARRY = 5 * LANES + 4;
  localparam int ELEMENTS = 5 * LANES + 5;
  localparam int WORK_ELEMENTS = ELEMENTS - PREFIX_BASE;
  localparam int ELEMENT_BITS = $clog2(ELEMENTS);
  localparam int WORK_BITS = $clog2(WORK_ELEMENTS);
  localparam int FILE_SLOTS = 2 ** ELEMENT_BITS;
  localparam int WORK_SLOTS = 2 ** WORK_BITS;

  localparam int INVERT_STEPS = 20;
  localparam int DRAIN_CYCLES = MUL_LATENCY + 2;
  localparam int QUEUE_DEPTH = 16;

  typedef logic [ELEMENT_BITS-1:0] element_t;

  typedef enum logic [3:0] {
    OP_EXTENSION,
    OP_NORM,
    OP_NORM_BASE,
    OP_CONJUGATE,
    OP_SCALE,
    OP_SQUARE,
    OP_MULTIPLY,
    OP_SET_ONE,
    OP_EMIT,
    OP_PUSH
  } op_t;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_PREFIX,
    PHASE_INVERT,
    PHASE_BACKWARD,
    PHASE_FORWARD
  } phase_t;

  typedef enum logic [1:0] {
    EXEC_START,
    EXEC_ISSUE,
    EXEC_DRAIN
  } exec_t;

  // Count the cycles from the last total word of a round until the sequencer is idle again
  function automatic int round_cycles(int lanes);
    int extension;
    int invert;
    int forward;
    extension = 1 + 16 + DRAIN_CYCLES;
    invert = (1 + 8 + DRAIN_CYCLES) + (1 + 2 + DRAIN_CYCLES) + (1 + 8 + DRAIN_CYCLES) + (1 + 4 + DRAIN_CYCLES);
    invert += 8 + 39 * (1 + DRAIN_CYCLES);
    invert += 8 * (2 + DRAIN_CYCLES);
    forward = (1 + 4 + DRAIN_CYCLES) + 2 * extension + (1 + 8 + 1) + 1;
    return 2 + 3 * (lanes - 1) * extension + invert + lanes * forward;
  endfunction

  localparam int ROUND_CYCLES = round_cycles(LANES);

  logic gated_clk;

  logic [30:0]          element_file [FILE_SLOTS][4];
  logic [30:0]          work_file [WORK_SLOTS][4];
  logic [WORK_BITS-1:0] work_index;

  logic       receive_bank;
  logic [2:0] receive_chunk;
  logic [2:0] receive_word;
  logic       round_pending;
  logic       round_bank;
  logic       first_flag [2][LANES];
  logic       last_flag [2][LANES];
  logic       chunk_first;
  logic       chunk_last;
  logic       round_complete;
  logic       round_start;
  element_t   receive_element;

  phase_t     phase;
  exec_t      exec_state;
  logic [2:0] chunk;
  logic [2:0] sub_step;
  logic [4:0] invert_step;
  logic       inverse_select;
  logic       work_bank;
  logic [3:0] term;
  logic [3:0] repeat_index;
  logic [3:0] drain;

  op_t        op;
  element_t   op_a_element;
  logic [1:0] op_a_coef;
  element_t   op_b_element;
  logic [1:0] op_b_coef;
  element_t   op_dest_element;
  logic [1:0] op_dest_coef;
  logic [3:0] op_repeats;
  logic [3:0] op_last_term;
  logic       op_enabled;
  logic       op_final;

  element_t   inverse_current;
  element_t   inverse_other;
  element_t   chunk_numerator;
  element_t   chunk_denominator;
  element_t   previous_prefix;
  element_t   chunk_inverse;
  element_t   top_prefix;

  logic [1:0] next_a_coef;
  logic [1:0] next_b_coef;
  logic       next_scale;
  logic       next_negate;
  logic       next_last;
  logic [1:0] next_dest_coef;
  element_t   next_a_element;
  element_t   next_b_element;
  logic       issue;

  logic       term_valid;
  logic       term_constant;
  logic       term_emit;
  logic [2:0] term_lane;
  element_t   term_a_element;
  logic [1:0] term_a_coef;
  element_t   term_b_element;
  logic [1:0] term_b_coef;
  logic       term_scale;
  logic       term_negate;
  logic       term_last;
  element_t   term_dest_element;
  logic [1:0] term_dest_coef;

  logic [30:0] read_a;
  logic [30:0] read_b;
  logic [30:0] product;

  logic       pipe_valid [MUL_LATENCY];
  logic       pipe_constant [MUL_LATENCY];
  logic       pipe_negate [MUL_LATENCY];
  logic       pipe_last [MUL_LATENCY];
  element_t   pipe_dest_element [MUL_LATENCY];
  logic [1:0] pipe_dest_coef [MUL_LATENCY];

  logic [30:0] accumulator;
  logic [30:0] accumulator_base;
  logic [30:0] accumulator_next;
  logic [30:0] write_data;
  logic        accumulator_open;
  logic        write_valid;
  element_t    write_element;
  logic [1:0]  write_coef;

  logic [123:0] queue [QUEUE_DEPTH];
  logic [3:0]   queue_write;
  logic [3:0]   queue_read;
  logic [4:0]   queue_count;
  logic         queue_push;
  logic [123:0] carry_element;

  // Clock only in run cycles, and always in reset
  pgu_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (run | rst),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Receive totals: N words 0 to 3, D words 4 to 7
  assign round_complete = total_valid && receive_word == 3'd7 && receive_chunk == 3'(LANES - 1);

  always_comb begin
    if (receive_word[2])
      receive_element = element_t'(int'(receive_bank) * BANK_ELEMENTS + LANES + int'(receive_chunk));
    else
      receive_element = element_t'(int'(receive_bank) * BANK_ELEMENTS + int'(receive_chunk));
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      receive_bank <= 1'b0;
      receive_chunk <= '0;
      receive_word <= '0;
    end else if (total_valid) begin
      receive_word <= receive_word + 3'd1;
      if (receive_word == 3'd7) begin
        if (receive_chunk == 3'(LANES - 1)) begin
          receive_chunk <= '0;
          receive_bank <= !receive_bank;
        end else begin
          receive_chunk <= receive_chunk + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          first_flag[bank][lane] <= 1'b0;
          last_flag[bank][lane] <= 1'b0;
        end
      end
    end else if (total_valid && receive_word == 3'd0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (receive_chunk == 3'(lane)) begin
          first_flag[receive_bank][lane] <= total_first;
          last_flag[receive_bank][lane] <= total_last;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      round_pending <= 1'b0;
      round_bank <= 1'b0;
    end else if (round_complete) begin
      round_pending <= 1'b1;
      round_bank <= receive_bank;
    end else if (round_start) begin
      round_pending <= 1'b0;
    end
  end

  assign round_start = exec_state == EXEC_START && phase == PHASE_IDLE && round_pending;

  // Name the operands of the current chunk. The running inverse alternates between two elements, because an
  // operation writes its result word by word and must never write an element that it reads.
  assign inverse_current = element_t'(inverse_select ? INVERSE_1 : INVERSE_0);
  assign inverse_other = element_t'(inverse_select ? INVERSE_0 : INVERSE_1);
  assign chunk_numerator = element_t'(int'(work_bank) * BANK_ELEMENTS + int'(chunk));
  assign chunk_denominator = element_t'(int'(work_bank) * BANK_ELEMENTS + LANES + int'(chunk));
  assign top_prefix = element_t'(PREFIX_BASE + LANES - 2);

  // The prefix of chunk 0 is its own denominator, so it is not stored
  always_comb begin
    if (chunk == 3'd1)
      previous_prefix = element_t'(int'(work_bank) * BANK_ELEMENTS + LANES);
    else
      previous_prefix = element_t'(PREFIX_BASE + int'(chunk) - 2);
  end

  // The inverse of chunk 0 is the last value of the running inverse
  always_comb begin
    if (chunk == 3'd0)
      chunk_inverse = inverse_current;
    else
      chunk_inverse = element_t'(PREFIX_BASE + int'(chunk) - 1);
  end

  // Look up the flags of the current chunk
  // Chunk can count past LANES - 1, so each lane is selected by a compare and no read passes the arrays.
  always_comb begin
    chunk_first = 1'b0;
    chunk_last = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      chunk_first |= chunk == 3'(lane) && first_flag[work_bank][lane];
      chunk_last |= chunk == 3'(lane) && last_flag[work_bank][lane];
    end
  end

  // Decode the current operation
  always_comb begin
    op = OP_EXTENSION;
    op_a_element = '0;
    op_a_coef = '0;
    op_b_element = '0;
    op_b_coef = '0;
    op_dest_element = '0;
    op_dest_coef = '0;
    op_repeats = 4'd1;
    op_enabled = 1'b1;
    op_final = 1'b0;

    case (phase)
      PHASE_PREFIX: begin
        op = OP_EXTENSION;
        op_a_element = previous_prefix;
        op_b_element = chunk_denominator;
        op_dest_element = element_t'(PREFIX_BASE + int'(chunk) - 1);
      end

      PHASE_INVERT: begin
        case (invert_step)
          5'd0: begin
            op = OP_NORM;
            op_a_element = top_prefix;
            op_b_element = top_prefix;
            op_dest_element = element_t'(NORM);
          end
          5'd1: begin
            op = OP_NORM_BASE;
            op_a_element = element_t'(NORM);
            op_b_element = element_t'(NORM);
            op_dest_element = element_t'(NORM);
          end
          5'd18: begin
            op = OP_CONJUGATE;
            op_a_element = top_prefix;
            op_b_element = element_t'(NORM);
            op_dest_element = element_t'(FACTOR);
          end
          5'd19: begin
            op = OP_SCALE;
            op_a_element = element_t'(FACTOR);
            op_b_element = element_t'(POWER);
            op_b_coef = 2'd3;
            op_dest_element = element_t'(INVERSE_0);
          end
          default: begin
            op = invert_step[0] ? OP_MULTIPLY : OP_SQUARE;
          end
        endcase
      end

      PHASE_BACKWARD: begin
        op = OP_EXTENSION;
        op_a_element = inverse_current;
        if (sub_step == 3'd0) begin
          op_b_element = previous_prefix;
          op_dest_element = element_t'(PREFIX_BASE + int'(chunk) - 1);
        end else begin
          op_b_element = chunk_denominator;
          op_dest_element = inverse_other;
        end
      end

      PHASE_FORWARD: begin
        case (sub_step)
          3'd0: begin
            op = OP_SET_ONE;
            op_dest_element = element_t'(CARRY);
            op_enabled = chunk_first;
          end
          3'd1: begin
            op = OP_EXTENSION;
            op_a_element = element_t'(CARRY);
            op_b_element = chunk_inverse;
            op_dest_element = element_t'(FACTOR);
          end
          3'd2: begin
            op = OP_EMIT;
          end
          3'd3: begin
            op = OP_EXTENSION;
            op_a_element = element_t'(FACTOR);
            op_b_element = chunk_numerator;
            op_dest_element = element_t'(CARRY);
          end
          default: begin
            op = OP_PUSH;
            op_enabled = chunk_last;
            op_final = chunk == 3'(LANES - 1);
          end
        endcase
      end

      default: begin
      end
    endcase

    // Raise c to p - 2 with 39 squarings and 8 multiplications
    if (phase == PHASE_INVERT) begin
      case (invert_step)
        5'd2: begin
          op_a_element = element_t'(NORM);
          op_a_coef = 2'd2;
          op_dest_element = element_t'(NORM);
          op_dest_coef = 2'd3;
        end
        5'd3: begin
          op_a_element = element_t'(NORM);
          op_a_coef = 2'd3;
          op_b_element = element_t'(NORM);
          op_b_coef = 2'd2;
          op_dest_element = element_t'(NORM);
          op_dest_coef = 2'd3;
        end
        5'd4: begin
          op_a_element = element_t'(NORM);
          op_a_coef = 2'd3;
          op_dest_element = element_t'(POWER);
          op_dest_coef = 2'd0;
        end
        5'd5: begin
          op_a_element = element_t'(POWER);
          op_a_coef = 2'd0;
          op_b_element = element_t'(NORM);
          op_b_coef = 2'd2;
          op_dest_element = element_t'(POWER);
          op_dest_coef = 2'd0;
        end
        5'd6: begin
          op_a_element = element_t'(POWER);
          op_a_coef = 2'd0;
          op_dest_element = element_t'(POWER);
          op_dest_coef = 2'd1;
          op_repeats = 4'd3;
        end
        5'd7: begin
          op_a_element = element_t'(POWER);
          op_a_coef = 2'd1;
          op_b_element = element_t'(POWER);
          op_b_coef = 2'd0;
          op_dest_element = element_t'(POWER);
          op_dest_coef = 2'd1;
        end
        5'd8: begin
          op_a_element = element_t'(POWER);
          op_a_coef = 2'd1;
          op_dest_element = element_t'(POWER);
          op_dest_coef = 2'd2;
          op_repeats = 4'd6;
        end
        5'd9: begin
          op_a_element = element_t'(POWER);
          op_a_coef = 2'd2;
          op_b_element = element_t'(POWER);
          op_b_coef = 2'd1;
          op_dest_element = element_t'(POWER);
          op_dest_coef = 2'd2;
        end
        5'd10: begin
          op_a_element = element_t'(POWER);
          op_a_coef = 2'd0;
          op_dest_element = element_t'(POWER);
          op_dest_coef = 2'd3;
          op_repeats = 4'd4;
        end
        5'd11, 5'd13, 5'd15, 5'd17: begin
          op_a_element = element_t'(POWER);
          op_a_coef = 2'd3;
          op_b_element = element_t'(POWER);
          op_b_coef = invert_step == 5'd11 ? 2'd0 : invert_step == 5'd15 ? 2'd2 : 2'd1;
          op_dest_element = element_t'(POWER);
          op_dest_coef = 2'd3;
        end
        5'd12, 5'd14, 5'd16: begin
          op_a_element = element_t'(POWER);
          op_a_coef = 2'd3;
          op_dest_element = element_t'(POWER);
          op_dest_coef = 2'd3;
          op_repeats = invert_step == 5'd14 ? 4'd12 : 4'd6;
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    case (op)
      OP_EXTENSION:  op_last_term = 4'd15;
      OP_NORM:       op_last_term = 4'd7;
      OP_NORM_BASE:  op_last_term = 4'd1;
      OP_CONJUGATE:  op_last_term = 4'd7;
      OP_SCALE:      op_last_term = 4'd3;
      OP_SET_ONE:    op_last_term = 4'd3;
      OP_EMIT:       op_last_term = 4'd7;
      default:       op_last_term = 4'd0;
    endcase
  end

  // Look up the coefficients, scale and sign of each term
  always_comb begin
    next_a_coef = op_a_coef;
    next_b_coef = op_b_coef;
    next_scale = 1'b0;
    next_negate = 1'b0;
    next_last = 1'b1;
    next_dest_coef = op_dest_coef;
    next_a_element = op_a_element;
    next_b_element = op_b_element;

    case (op)
      OP_EXTENSION: begin
        next_a_coef = term[1:0];
        next_b_coef = term[3:2] - term[1:0];
        next_scale = term[1:0] > term[3:2];
        next_last = term[1:0] == 2'd3;
        next_dest_coef = term[3:2];
      end

      // b0 = a0^2 + 11 a2^2 - 22 a1 a3, b1 = 2 a0 a2 - a1^2 - 11 a3^2
      OP_NORM: begin
        case (term[2:0])
          3'd0: begin next_a_coef = 2'd0; next_b_coef = 2'd0; end
          3'd1: begin next_a_coef = 2'd2; next_b_coef = 2'd2; next_scale = 1'b1; end
          3'd2: begin next_a_coef = 2'd1; next_b_coef = 2'd3; next_scale = 1'b1; next_negate = 1'b1; end
          3'd3: begin next_a_coef = 2'd1; next_b_coef = 2'd3; next_scale = 1'b1; next_negate = 1'b1; end
          3'd4: begin next_a_coef = 2'd0; next_b_coef = 2'd2; end
          3'd5: begin next_a_coef = 2'd0; next_b_coef = 2'd2; end
          3'd6: begin next_a_coef = 2'd1; next_b_coef = 2'd1; next_negate = 1'b1; end
          default: begin next_a_coef = 2'd3; next_b_coef = 2'd3; next_scale = 1'b1; next_negate = 1'b1; end
        endcase
        next_last = term[1:0] == 2'd3;
        next_dest_coef = {1'b0, term[2]};
      end

      // c = b0^2 - 11 b1^2
      OP_NORM_BASE: begin
        next_a_coef = {1'b0, term[0]};
        next_b_coef = {1'b0, term[0]};
        next_scale = term[0];
        next_negate = term[0];
        next_last = term[0];
        next_dest_coef = 2'd2;
      end

      // (a0 - a1 x + a2 x^2 - a3 x^3) (b0 - b1 x^2)
      OP_CONJUGATE: begin
        case (term[2:0])
          3'd0: begin next_a_coef = 2'd0; next_b_coef = 2'd0; end
          3'd1: begin next_a_coef = 2'd2; next_b_coef = 2'd1; next_scale = 1'b1; next_negate = 1'b1; end
          3'd2: begin next_a_coef = 2'd1; next_b_coef = 2'd0; next_negate = 1'b1; end
          3'd3: begin next_a_coef = 2'd3; next_b_coef = 2'd1; next_scale = 1'b1; end
          3'd4: begin next_a_coef = 2'd2; next_b_coef = 2'd0; end
          3'd5: begin next_a_coef = 2'd0; next_b_coef = 2'd1; next_negate = 1'b1; end
          3'd6: begin next_a_coef = 2'd3; next_b_coef = 2'd0; next_negate = 1'b1; end
          default: begin next_a_coef = 2'd1; next_b_coef = 2'd1; end
        endcase
        next_last = term[0];
        next_dest_coef = term[2:1];
      end

      OP_SCALE: begin
        next_a_coef = term[1:0];
        next_dest_coef = term[1:0];
      end

      OP_SQUARE: begin
        if (repeat_index != 4'd0) begin
          next_a_element = op_dest_element;
          next_a_coef = op_dest_coef;
        end
        next_b_element = next_a_element;
        next_b_coef = next_a_coef;
      end

      OP_SET_ONE: begin
        next_dest_coef = term[1:0];
      end

      OP_EMIT: begin
        next_a_element = element_t'(term[2] ? CARRY : FACTOR);
        next_a_coef = term[1:0];
      end

      default: begin
      end
    endcase
  end

  // Step through the operations of a round
  assign issue = exec_state == EXEC_ISSUE;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      exec_state <= EXEC_START;
      chunk <= '0;
      sub_step <= '0;
      invert_step <= '0;
      inverse_select <= 1'b0;
      work_bank <= 1'b0;
      term <= '0;
      repeat_index <= '0;
      drain <= '0;
    end else begin
      case (exec_state)
        EXEC_START: begin
          if (phase == PHASE_IDLE) begin
            if (round_start) begin
              phase <= PHASE_PREFIX;
              chunk <= 3'd1;
              inverse_select <= 1'b0;
              work_bank <= round_bank;
            end
          end else if (op == OP_PUSH) begin
            sub_step <= '0;
            chunk <= chunk + 3'd1;
            if (op_final)
              phase <= PHASE_IDLE;
          end else begin
            exec_state <= EXEC_ISSUE;
            term <= '0;
            repeat_index <= '0;
          end
        end

        EXEC_ISSUE: begin
          term <= term + 4'd1;
          if (term == op_last_term) begin
            exec_state <= EXEC_DRAIN;
            drain <= op == OP_EMIT ? 4'd1 : 4'(DRAIN_CYCLES);
          end
        end

        default: begin
          drain <= drain - 4'd1;
          if (drain == 4'd1) begin
            if (repeat_index != op_repeats - 4'd1) begin
              exec_state <= EXEC_ISSUE;
              term <= '0;
              repeat_index <= repeat_index + 4'd1;
            end else begin
              exec_state <= EXEC_START;
              case (phase)
                PHASE_PREFIX: begin
                  if (chunk == 3'(LANES - 1)) begin
                    phase <= PHASE_INVERT;
                    invert_step <= '0;
                  end else begin
                    chunk <= chunk + 3'd1;
                  end
                end

                PHASE_INVERT: begin
                  if (invert_step == 5'(INVERT_STEPS - 1)) begin
                    phase <= PHASE_BACKWARD;
                    chunk <= 3'(LANES - 1);
                    sub_step <= '0;
                  end else begin
                    invert_step <= invert_step + 5'd1;
                  end
                end

                PHASE_BACKWARD: begin
                  if (sub_step == 3'd0) begin
                    sub_step <= 3'd1;
                  end else begin
                    sub_step <= '0;
                    inverse_select <= !inverse_select;
                    if (chunk == 3'd1) begin
                      phase <= PHASE_FORWARD;
                      chunk <= '0;
                    end else begin
                      chunk <= chunk - 3'd1;
                    end
                  end
                end

                default: begin
                  sub_step <= sub_step + 3'd1;
                end
              endcase
            end
          end
        end
      endcase
    end
  end

  // Register one term per cycle
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      term_valid <= 1'b0;
      term_constant <= 1'b0;
      term_emit <= 1'b0;
      term_lane <= '0;
      term_a_element <= '0;
      term_a_coef <= '0;
      term_b_element <= '0;
      term_b_coef <= '0;
      term_scale <= 1'b0;
      term_negate <= 1'b0;
      term_last <= 1'b0;
      term_dest_element <= '0;
      term_dest_coef <= '0;
    end else begin
      term_valid <= issue && op != OP_EMIT && (op != OP_SET_ONE || op_enabled);
      term_constant <= op == OP_SET_ONE;
      term_emit <= issue && op == OP_EMIT;
      term_lane <= chunk;
      term_a_element <= next_a_element;
      term_a_coef <= next_a_coef;
      term_b_element <= next_b_element;
      term_b_coef <= next_b_coef;
      term_scale <= next_scale;
      term_negate <= next_negate;
      term_last <= next_last;
      term_dest_element <= op_dest_element;
      term_dest_coef <= next_dest_coef;
    end
  end

  // Read operands and multiply. Port A sees only the working elements and the two D_0 totals, to keep its mux small.
  assign work_index = WORK_BITS'(term_a_element - element_t'(PREFIX_BASE));

  always_comb begin
    if (term_a_element == element_t'(LANES))
      read_a = element_file[LANES][term_a_coef];
    else if (term_a_element == element_t'(BANK_ELEMENTS + LANES))
      read_a = element_file[BANK_ELEMENTS + LANES][term_a_coef];
    else
      read_a = work_file[work_index][term_a_coef];
  end

  assign read_b = element_file[term_b_element][term_b_coef];

  pgu_modmul u_modmul (
    .clk    (gated_clk),
    .a      (read_a),
    .b      (read_b),
    .scale  (term_scale),
    .product(product)
  );

  // Carry each term's control beside the multiplier
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int stage = 0; stage < MUL_LATENCY; stage++) begin
        pipe_valid[stage] <= 1'b0;
        pipe_constant[stage] <= 1'b0;
        pipe_negate[stage] <= 1'b0;
        pipe_last[stage] <= 1'b0;
        pipe_dest_element[stage] <= '0;
        pipe_dest_coef[stage] <= '0;
      end
    end else begin
      pipe_valid[0] <= term_valid;
      pipe_constant[0] <= term_constant;
      pipe_negate[0] <= term_negate;
      pipe_last[0] <= term_last;
      pipe_dest_element[0] <= term_dest_element;
      pipe_dest_coef[0] <= term_dest_coef;
      for (int stage = 1; stage < MUL_LATENCY; stage++) begin
        pipe_valid[stage] <= pipe_valid[stage - 1];
        pipe_constant[stage] <= pipe_constant[stage - 1];
        pipe_negate[stage] <= pipe_negate[stage - 1];
        pipe_last[stage] <= pipe_last[stage - 1];
        pipe_dest_element[stage] <= pipe_dest_element[stage - 1];
        pipe_dest_coef[stage] <= pipe_dest_coef[stage - 1];
      end
    end
  end

  // Accumulate the terms of one coefficient
  assign accumulator_base = accumulator_open ? accumulator : 31'd0;

  always_comb begin
    if (pipe_constant[MUL_LATENCY-1])
      accumulator_next = pipe_dest_coef[MUL_LATENCY-1] == 2'd0 ? 31'd1 : 31'd0;
    else if (pipe_negate[MUL_LATENCY-1])
      accumulator_next = sub_mod(accumulator_base, product);
    else
      accumulator_next = add_mod(accumulator_base, product);
  end

  // Keep a separate copy for the file writes, which fan out to every working word
  always_ff @(posedge gated_clk) begin
    if (pipe_valid[MUL_LATENCY-1])
      accumulator <= accumulator_next;
    if (pipe_valid[MUL_LATENCY-1] && pipe_last[MUL_LATENCY-1])
      write_data <= accumulator_next;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      accumulator_open <= 1'b0;
      write_valid <= 1'b0;
      write_element <= '0;
      write_coef <= '0;
    end else begin
      if (pipe_valid[MUL_LATENCY-1])
        accumulator_open <= !pipe_last[MUL_LATENCY-1];
      write_valid <= pipe_valid[MUL_LATENCY-1] && pipe_last[MUL_LATENCY-1];
      write_element <= pipe_dest_element[MUL_LATENCY-1];
      write_coef <= pipe_dest_coef[MUL_LATENCY-1];
    end
  end

  // Write each word of the element file on its own gated clock, so that no word needs a hold mux
  for (genvar element = 0; element < ELEMENTS; element++) begin : file
    for (genvar coef = 0; coef < 4; coef++) begin : word
      logic        word_clk;
      logic        word_enable;
      logic [30:0] word_value;

      if (element < PREFIX_BASE) begin : total
        assign word_enable = run && total_valid && receive_element == element_t'(element) && receive_word[1:0] == 2'(coef);

        always_ff @(posedge word_clk) begin
          word_value <= total_word;
        end
      end else begin : work
        assign word_enable = run && write_valid && write_element == element_t'(element) && write_coef == 2'(coef);

        always_ff @(posedge word_clk) begin
          word_value <= write_data;
        end

        assign work_file[element - PREFIX_BASE][coef] = word_value;
      end

      pgu_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (word_enable),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
      );

      assign element_file[element][coef] = word_value;
    end
  end

  // Pad both files with zero words up to the reach of their indexes
  // Reads past the last element used to give X in synthesis and the equivalence check.
  for (genvar element = ELEMENTS; element < FILE_SLOTS; element++) begin : spare_element
    for (genvar coef = 0; coef < 4; coef++) begin : word
      assign element_file[element][coef] = '0;
    end
  end

  for (genvar element = WORK_ELEMENTS; element < WORK_SLOTS; element++) begin : spare_work
    for (genvar coef = 0; coef < 4; coef++) begin : word
      assign work_file[element][coef] = '0;
    end
  end

  // Send the starting factors
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      factor_valid <= 1'b0;
      factor_lane <= '0;
    end else begin
      factor_valid <= term_emit;
      factor_lane <= term_emit ? term_lane : 3'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    factor_word <= term_emit ? read_a : 31'd0;
  end

  // Queue product totals for the egress
  assign queue_push = exec_state == EXEC_START && phase != PHASE_IDLE && op == OP_PUSH && op_enabled;
  assign carry_element = {element_file[CARRY][3], element_file[CARRY][2], element_file[CARRY][1], element_file[CARRY][0]};

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : queue_entry
    logic entry_clk;

    pgu_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (run && queue_push && queue_write == 4'(entry)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [123:0] entry_value;

    always_ff @(posedge entry_clk) begin
      entry_value <= carry_element;
    end

    assign queue[entry] = entry_value;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 4'd1;
      if (product_total_pop)
        queue_read <= queue_read + 4'd1;
      queue_count <= queue_count + 5'(queue_push) - 5'(product_total_pop);
    end
  end

  assign product_total_valid = queue_count != 5'd0;
  assign product_total = queue[queue_read];

  // Check the queue, the round overlap and the factor deadline
  always_ff @(posedge gated_clk) begin
    if (!rst) begin
      assert (!(queue_push && queue_count == 5'(QUEUE_DEPTH) && !product_total_pop))
        else $error("pgu_carry: product total queue overflow");
      assert (!(product_total_pop && queue_count == 5'd0))
        else $error("pgu_carry: product total popped from an empty queue");
      assert (!(round_complete && (round_pending || phase != PHASE_IDLE)))
        else $error("pgu_carry: a round of totals completed before the previous round was done");
    end
  end

  initial begin
    assert (ROUND_CYCLES <= FACTOR_DEADLINE)
      else $error("pgu_carry: %0d cycles per round exceed the factor deadline", ROUND_CYCLES);
  end

endmodule
