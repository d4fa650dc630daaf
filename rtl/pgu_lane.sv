// Chunk lane

module pgu_lane
  import pgu_pkg::*;
#(
  parameter int LANES = 4,
  parameter int LANE_INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         run,
  input  logic         scan_en,

  input  logic         tuple_valid,
  input  logic [2:0]   tuple_lane,
  input  logic [5:0]   tuple_position,
  input  logic         tuple_real,
  input  logic         tuple_first,
  input  logic         tuple_last,
  input  logic [1:0]   tuple_group,
  input  logic [30:0]  tuple_w,
  input  logic [30:0]  tuple_id,
  input  logic [30:0]  tuple_sigma,

  input  logic         factor_valid,
  input  logic [2:0]   factor_lane,
  input  logic [30:0]  factor_word,

  output logic         total_valid,
  output logic [30:0]  total_word,
  output logic         total_first,
  output logic         total_last,

  output logic         result_valid,
  output logic         result_real,
  output logic         result_end,
  output logic [123:0] result_data
);

  localparam int FRAME_CYCLES = 40;
  localparam int CYCLE_CODES = 64;
  localparam int POSITIONS = 64;
  localparam int SLOTS = 4;

  // Products are delayed to this latency, so the frame below holds for every multiplier depth
  localparam int ALIGNED_LATENCY = 8;
  localparam int PAD_STAGES = ALIGNED_LATENCY - MUL_LATENCY;

  // SRAM accesses, as cycles of the frame
  localparam int FORWARD_READ = 2;
  localparam int BACKWARD_READ = 3;
  localparam int FORWARD_WRITE = 12;
  localparam int BACKWARD_WRITE = 35;
  localparam int FIRST_WORD_WRITE = 36;

  // SRAM accesses, as cycles of the tick
  localparam int FILL_WRITE = 0;
  localparam int DRAIN_READ = 1;

  // Issue windows, the same on both multipliers
  localparam int BASE_ISSUE = 4;
  localparam int BACKWARD_ISSUE = 8;
  localparam int FORWARD_ISSUE = 24;

  // Other fixed cycles of the frame (a register loads at the end of the cycle)
  localparam int PARAMETER_LOAD = 1;
  localparam int FORWARD_CAPTURE = FORWARD_READ + 1;
  localparam int BACKWARD_CAPTURE = BACKWARD_READ + 1;
  localparam int GAMMA_SUM = FORWARD_CAPTURE + 1;
  localparam int FACTOR_LOAD = 6;
  localparam int ZERO_CHECK = BASE_ISSUE + 3 + ALIGNED_LATENCY + 2;
  localparam int NEUTRAL_REPLACE = ZERO_CHECK + 1;
  localparam int TOTAL_SEND = 12;

  // Chunk schedule in frames from the start of the lane's period. The forward pass starts two frames after
  // the chunk's first tick, so each tuple is written at least a frame before its step reads it. The factor
  // is taken two frames after the scan unit's deadline to cover the bus registers in both directions.
  localparam int FORWARD_START = (POSITIONS * LANE_INDEX) / LANES + 2;
  localparam int LAST_FORWARD_START = (POSITIONS * (LANES - 1)) / LANES + 2;
  localparam int FACTOR_WAIT = FACTOR_DEADLINE / FRAME_CYCLES + 2;
  localparam int BACKWARD_START = LAST_FORWARD_START + POSITIONS + FACTOR_WAIT;
  localparam int DRAIN_OFFSET_TICKS = LANES * (BACKWARD_START + POSITIONS);

  // Counter start values
  localparam int SCHEDULE_FRAMES = SLOTS * POSITIONS;
  localparam int PERIOD_TICKS = LANES * POSITIONS;
  localparam int SCHEDULE_TICKS = SLOTS * PERIOD_TICKS;
  localparam int TICK_BITS = $clog2(PERIOD_TICKS);
  localparam int DRAIN_START = (3 * SCHEDULE_TICKS - POSITIONS * LANE_INDEX - DRAIN_OFFSET_TICKS) % SCHEDULE_TICKS;
  localparam logic [7:0] FORWARD_FRAME_START = 8'(SCHEDULE_FRAMES - FORWARD_START);
  localparam logic [7:0] BACKWARD_FRAME_START = 8'(SCHEDULE_FRAMES - BACKWARD_START);
  localparam logic [TICK_BITS-1:0] DRAIN_TICK_START = TICK_BITS'(DRAIN_START % PERIOD_TICKS);
  localparam logic [1:0] DRAIN_SLOT_START = 2'(DRAIN_START / PERIOD_TICKS);

  typedef enum logic [1:0] {
    IDLE,
    BASE,
    BACKWARD,
    FORWARD
  } issue_kind_t;

  typedef struct packed {
    issue_kind_t kind;
    logic [1:0]  coefficient;
    logic [1:0]  term;
  } issue_t;

  localparam int ISSUE_BITS = $bits(issue_t);

  // Tables have an entry for every code of the 6-bit cycle counter
  function automatic logic [CYCLE_CODES-1:0] tick_mask(input int offset);
    logic [CYCLE_CODES-1:0] mask;
    mask = '0;
    for (int k = 0; k < LANES; k++) begin
      mask[((k * FRAME_CYCLES) / LANES + offset + FRAME_CYCLES) % FRAME_CYCLES] = 1'b1;
    end
    return mask;
  endfunction

  function automatic issue_t issue_at(input int cycle);
    issue_t issue;
    issue.kind = IDLE;
    issue.coefficient = 2'd0;
    issue.term = 2'd0;
    if (cycle >= BASE_ISSUE && cycle < BASE_ISSUE + 4) begin
      issue.kind = BASE;
      issue.coefficient = 2'(cycle - BASE_ISSUE);
    end
    if (cycle >= BACKWARD_ISSUE && cycle < BACKWARD_ISSUE + 16) begin
      issue.kind = BACKWARD;
      issue.coefficient = 2'((cycle - BACKWARD_ISSUE) / 4);
      issue.term = 2'((cycle - BACKWARD_ISSUE) % 4);
    end
    if (cycle >= FORWARD_ISSUE && cycle < FORWARD_ISSUE + 16) begin
      issue.kind = FORWARD;
      issue.coefficient = 2'((cycle - FORWARD_ISSUE) / 4);
      issue.term = 2'((cycle - FORWARD_ISSUE) % 4);
    end
    return issue;
  endfunction

  // Issue seen by a stage that runs a given number of cycles after the issue
  function automatic logic [ISSUE_BITS*CYCLE_CODES-1:0] issue_table(input int delay);
    logic [ISSUE_BITS*CYCLE_CODES-1:0] table_bits;
    table_bits = '0;
    for (int cycle = 0; cycle < FRAME_CYCLES; cycle++) begin
      table_bits[ISSUE_BITS*cycle +: ISSUE_BITS] = issue_at((cycle - delay + 2 * FRAME_CYCLES) % FRAME_CYCLES);
    end
    return table_bits;
  endfunction

  localparam logic [CYCLE_CODES-1:0] FRAME_END = CYCLE_CODES'(1) << (FRAME_CYCLES - 1);
  localparam logic [CYCLE_CODES-1:0] TICK_END = tick_mask(-1);
  localparam logic [CYCLE_CODES-1:0] FILL_REQUEST = tick_mask(FILL_WRITE - 1);
  localparam logic [CYCLE_CODES-1:0] DRAIN_REQUEST = tick_mask(DRAIN_READ - 1);
  localparam logic [ISSUE_BITS*CYCLE_CODES-1:0] ISSUE_TABLE = issue_table(0);
  localparam logic [ISSUE_BITS*CYCLE_CODES-1:0] ACCUMULATE_TABLE = issue_table(ALIGNED_LATENCY);
  localparam logic [ISSUE_BITS*CYCLE_CODES-1:0] LANDING_TABLE = issue_table(ALIGNED_LATENCY + 1);

  // Check the schedule for this build
  if (LANES < 2 || LANES > 5) begin : lanes_out_of_range
    $error("pgu_lane: LANES must be 2 to 5");
  end
  if (LANE_INDEX < 0 || LANE_INDEX >= LANES) begin : lane_index_out_of_range
    $error("pgu_lane: LANE_INDEX must be below LANES");
  end
  if (MUL_LATENCY < 4 || MUL_LATENCY > ALIGNED_LATENCY) begin : latency_out_of_range
    $error("pgu_lane: MUL_LATENCY must be 4 to 8");
  end
  if (DRAIN_OFFSET_TICKS + POSITIONS > SCHEDULE_TICKS) begin : slot_reused_early
    $error("pgu_lane: a slot would be refilled before its drain ends");
  end
  if (BACKWARD_START + POSITIONS > SCHEDULE_FRAMES) begin : backward_too_late
    $error("pgu_lane: the backward pass would leave the slot schedule");
  end

  logic gated_clk;

  // Gate every register with the enable, open through reset
  pgu_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (run || rst),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Register groups that load in few cycles of a frame
  localparam int TUPLE_GROUP = 0;
  localparam int NEXT_PARAMETER_GROUP = 1;
  localparam int READ_GROUP = 2;
  localparam int PARAMETER_GROUP = 3;
  localparam int BASE_GROUP = 4;
  localparam int FORWARD_GROUP = 5;
  localparam int BACKWARD_GROUP = 6;
  localparam int WRITE_GROUP = 7;
  localparam int RESULT_GROUP = 8;
  localparam int GROUPS = 9;

  logic [GROUPS-1:0] group_load;
  logic [GROUPS-1:0] group_clk;

  // Gate each group for its loads under the enable, open through reset.
  // Every register keeps its own load condition, so a group's gate only takes away edges at which it held.
  // The factor words stay on the lane's gate, because their strobe comes from the centre in the same cycle.
  for (genvar group = 0; group < GROUPS; group++) begin : groups
    pgu_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (run && group_load[group] || rst),
      .test_enable(scan_en),
      .gated_clk  (group_clk[group])
    );
  end

  // Schedule counters
  logic [5:0] frame_cycle;
  logic [5:0] frame_cycle_next;
  logic       frame_end;
  logic [7:0] forward_frame;
  logic [7:0] forward_frame_next;
  logic [7:0] backward_frame;
  logic [7:0] backward_frame_next;
  logic [TICK_BITS-1:0] drain_tick;
  logic [1:0] drain_slot;

  assign frame_end = FRAME_END[frame_cycle];
  assign frame_cycle_next = frame_end ? 6'd0 : frame_cycle + 6'd1;
  assign forward_frame_next = forward_frame + 8'd1;
  assign backward_frame_next = backward_frame + 8'd1;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      frame_cycle <= '0;
      forward_frame <= FORWARD_FRAME_START;
      backward_frame <= BACKWARD_FRAME_START;
    end else begin
      frame_cycle <= frame_cycle_next;
      if (frame_end) begin
        forward_frame <= forward_frame_next;
        backward_frame <= backward_frame_next;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      drain_tick <= DRAIN_TICK_START;
      drain_slot <= DRAIN_SLOT_START;
    end else if (TICK_END[frame_cycle]) begin
      if (drain_tick == TICK_BITS'(PERIOD_TICKS - 1)) begin
        drain_tick <= '0;
        drain_slot <= drain_slot + 2'd1;
      end else begin
        drain_tick <= drain_tick + TICK_BITS'(1);
      end
    end
  end

  // Tuple bus capture
  logic         tuple_mine;
  logic         group_mine;
  logic         captured;
  logic [5:0]   capture_position;
  logic         capture_real;
  logic         capture_first;
  logic         capture_last;
  logic [30:0]  capture_w;
  logic [30:0]  capture_id;
  logic [30:0]  capture_sigma;
  logic [123:0] beta_next;
  logic [123:0] gamma_next;
  logic [1:0]   fill_slot;
  logic         fill_pending;
  logic         fill_request;

  assign tuple_mine = tuple_valid && tuple_lane == 3'(LANE_INDEX);
  assign group_mine = tuple_group != 2'd0 && tuple_lane == 3'(LANE_INDEX);

  always_ff @(posedge group_clk[TUPLE_GROUP]) begin
    if (tuple_mine) begin
      capture_position <= tuple_position;
      capture_real <= tuple_real;
      capture_first <= tuple_first;
      capture_last <= tuple_last;
      capture_w <= tuple_w;
      capture_id <= tuple_id;
      capture_sigma <= tuple_sigma;
    end
  end

  // Assemble the chunk's beta and gamma from the three word groups after its position 0
  always_ff @(posedge group_clk[NEXT_PARAMETER_GROUP]) begin
    if (group_mine) begin
      case (tuple_group)
        2'd1: begin
          beta_next[30:0] <= tuple_w;
          beta_next[61:31] <= tuple_id;
          beta_next[92:62] <= tuple_sigma;
        end
        2'd2: begin
          beta_next[123:93] <= tuple_w;
          gamma_next[30:0] <= tuple_id;
          gamma_next[61:31] <= tuple_sigma;
        end
        default: begin
          gamma_next[92:62] <= tuple_w;
          gamma_next[123:93] <= tuple_id;
        end
      endcase
    end
  end

  // The slot pointer starts one below slot 0, so the first chunk after reset lands in slot 0
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      captured <= 1'b0;
      fill_slot <= 2'd3;
      fill_pending <= 1'b0;
    end else begin
      captured <= tuple_mine;
      if (tuple_mine && tuple_position == 6'd0) begin
        fill_slot <= fill_slot + 2'd1;
      end
      fill_pending <= tuple_mine || (fill_pending && !fill_request);
    end
  end

  // Chunk bookkeeping per slot
  logic [SLOTS-1:0] chunk_live;
  logic [6:0]       chunk_count [SLOTS];
  logic [SLOTS-1:0] chunk_first;
  logic [SLOTS-1:0] chunk_last;
  logic             chunk_start;
  logic             drain_request;
  logic             drain_done;

  assign chunk_start = captured && capture_position == 6'd0;
  assign drain_done = drain_request && drain_tick[5:0] == 6'd63;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      chunk_live <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (chunk_start && fill_slot == 2'(slot)) begin
          chunk_live[slot] <= 1'b1;
        end else if (drain_done && drain_slot == 2'(slot)) begin
          chunk_live[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        chunk_count[slot] <= '0;
      end
      chunk_first <= '0;
      chunk_last <= '0;
    end else if (captured) begin
      if (chunk_start) begin
        chunk_count[fill_slot] <= {6'd0, capture_real};
        chunk_first[fill_slot] <= capture_first;
        chunk_last[fill_slot] <= capture_real && capture_last;
      end else if (capture_real) begin
        chunk_count[fill_slot] <= chunk_count[fill_slot] + 7'd1;
        chunk_last[fill_slot] <= chunk_last[fill_slot] || capture_last;
      end
    end
  end

  // Pass descriptors, taken at each frame boundary. Backward step i runs 63 - i frames after the start.
  logic [1:0] forward_slot;
  logic [5:0] forward_step;
  logic       forward_active;
  logic       forward_first;
  logic       forward_real;
  logic [1:0] forward_last_slot;
  logic [5:0] forward_last_step;
  logic       forward_last_active;
  logic [1:0] backward_slot;
  logic [5:0] backward_step;
  logic       backward_active;

  assign forward_slot = forward_frame[7:6];
  assign forward_step = forward_frame[5:0];
  assign backward_slot = backward_frame[7:6];
  assign backward_step = ~backward_frame[5:0];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      forward_active <= 1'b0;
      forward_first <= 1'b0;
      forward_real <= 1'b0;
      forward_last_active <= 1'b0;
      forward_last_slot <= '0;
      forward_last_step <= '0;
      backward_active <= 1'b0;
    end else if (frame_end) begin
      forward_active <= chunk_live[forward_frame_next[7:6]];
      forward_first <= forward_frame_next[5:0] == 6'd0;
      forward_real <= {1'b0, forward_frame_next[5:0]} < chunk_count[forward_frame_next[7:6]];
      forward_last_active <= forward_active;
      forward_last_slot <= forward_slot;
      forward_last_step <= forward_step;
      backward_active <= chunk_live[backward_frame_next[7:6]];
    end
  end

  // Factor capture
  logic             factor_mine;
  logic [2:0]       factor_count;
  logic [3:0][30:0] factor_words;
  logic             factor_load;

  assign factor_mine = factor_valid && factor_lane == 3'(LANE_INDEX);
  assign factor_load = frame_cycle == 6'(FACTOR_LOAD) && backward_active && backward_step == 6'd63;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      factor_count <= '0;
    end else if (factor_mine) begin
      factor_count <= factor_count + 3'd1;
    end
  end

  // Keep the starting factor only. The last backward product R_0 d_0 equals carry_c, so it is
  // written as result 0 and the carry words are not stored.
  always_ff @(posedge gated_clk) begin
    if (factor_mine && !factor_count[2]) begin
      factor_words[factor_count[1:0]] <= factor_word;
    end
  end

  // Element registers
  logic [3:0][30:0] beta;
  logic [3:0][30:0] gamma;
  logic [3:0][30:0] n;
  logic [3:0][30:0] d;
  logic [3:0][30:0] product_p;
  logic [3:0][30:0] product_q;
  logic [3:0][30:0] factor_r;
  logic [3:0][30:0] result_z;

  // SRAM access requests for the next cycle. A forward step writes (P_i, d_i) in the following frame,
  // once P_i is complete.
  logic         forward_read_request;
  logic         backward_read_request;
  logic         forward_write_request;
  logic         backward_write_request;
  logic         first_word_request;

  assign fill_request = FILL_REQUEST[frame_cycle] && fill_pending;
  assign drain_request = DRAIN_REQUEST[frame_cycle] && drain_tick < TICK_BITS'(POSITIONS) && chunk_live[drain_slot];
  assign forward_read_request = frame_cycle == 6'(FORWARD_READ - 1) && forward_active;
  assign backward_read_request = frame_cycle == 6'(BACKWARD_READ - 1) && backward_active;
  assign forward_write_request = frame_cycle == 6'(FORWARD_WRITE - 1) && forward_last_active;
  assign backward_write_request = frame_cycle == 6'(BACKWARD_WRITE - 1) && backward_active && backward_step != 6'd63;
  assign first_word_request = frame_cycle == 6'(FIRST_WORD_WRITE - 1) && backward_active && backward_step == 6'd0;

  logic [SLOTS-1:0] sram_access;
  logic             sram_write;
  logic [5:0]       sram_address;
  logic [255:0]     sram_write_data;
  logic [123:0]     write_low;
  logic [123:0]     write_high;
  logic [SLOTS-1:0] access_next;
  logic [5:0]       address_next;
  logic [123:0]     write_low_next;
  logic [123:0]     write_high_next;
  logic [123:0]     fill_word;

  assign fill_word = {28'd0, 1'b0, capture_sigma, 1'b0, capture_id, 1'b0, capture_w};

  always_comb begin
    access_next = '0;
    address_next = '0;
    if (fill_request) begin
      access_next[fill_slot] = 1'b1;
      address_next = address_next | capture_position;
    end
    if (drain_request) begin
      access_next[drain_slot] = 1'b1;
      address_next = address_next | drain_tick[5:0];
    end
    if (forward_read_request) begin
      access_next[forward_slot] = 1'b1;
      address_next = address_next | forward_step;
    end
    if (backward_read_request) begin
      access_next[backward_slot] = 1'b1;
      address_next = address_next | backward_step;
    end
    if (forward_write_request) begin
      access_next[forward_last_slot] = 1'b1;
      address_next = address_next | forward_last_step;
    end
    if (backward_write_request) begin
      access_next[backward_slot] = 1'b1;
      address_next = address_next | (backward_step + 6'd1);
    end
    if (first_word_request) begin
      access_next[backward_slot] = 1'b1;
    end
  end

  assign write_low_next = ({124{fill_request}} & fill_word)
                        | ({124{forward_write_request}} & product_p)
                        | ({124{backward_write_request}} & result_z)
                        | ({124{first_word_request}} & factor_r);
  assign write_high_next = {124{forward_write_request}} & d;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sram_access <= '0;
      sram_write <= 1'b0;
    end else begin
      sram_access <= access_next;
      sram_write <= fill_request || forward_write_request || backward_write_request || first_word_request;
    end
  end

  always_ff @(posedge gated_clk) begin
    sram_address <= address_next;
  end

  // Outside a write and the cycle after it, both halves are already zero
  always_ff @(posedge group_clk[WRITE_GROUP]) begin
    write_low <= write_low_next;
    write_high <= write_high_next;
  end

  // Each half holds an element in its low 124 bits
  assign sram_write_data = {4'd0, write_high, 4'd0, write_low};

  // Slot SRAMs
  logic [SLOTS-1:0][255:0] sram_read_data;
  logic [1:0]              read_slot;
  logic [255:0]            read_word;

  for (genvar slot = 0; slot < (DEEP_SLOTS ? 0 : SLOTS); slot++) begin : slots
    pgu_sram u_sram (
      .clk       (clk),
      .run       (run),
      .scan_en   (scan_en),
      .access    (sram_access[slot]),
      .write     (sram_write),
      .address   (sram_address),
      .write_data(sram_write_data),
      .read_data (sram_read_data[slot])
    );
  end

  // Hold the four slots in one deep SRAM, the slot number as the top address bits
  if (DEEP_SLOTS) begin : deep
    logic [1:0] slot_number;

    assign slot_number = {sram_access[3] || sram_access[2], sram_access[3] || sram_access[1]};

    pgu_sram_deep u_sram (
      .clk       (clk),
      .run       (run),
      .scan_en   (scan_en),
      .access    (|sram_access),
      .write     (sram_write),
      .address   ({slot_number, sram_address}),
      .write_data(sram_write_data),
      .read_data (read_word)
    );
  end else begin : shallow
    assign read_word = sram_read_data[read_slot];
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_slot <= '0;
    end else begin
      read_slot <= {sram_access[3] || sram_access[2], sram_access[3] || sram_access[1]};
    end
  end

  // Register the words read for the two passes
  logic [30:0]      forward_w;
  logic [30:0]      forward_id;
  logic [30:0]      forward_sigma;
  logic [3:0][30:0] stored_p;
  logic [3:0][30:0] stored_d;

  always_ff @(posedge group_clk[READ_GROUP]) begin
    if (frame_cycle == 6'(FORWARD_CAPTURE)) begin
      forward_w <= read_word[30:0];
      forward_id <= read_word[62:32];
      forward_sigma <= read_word[94:64];
    end
  end

  always_ff @(posedge group_clk[READ_GROUP]) begin
    if (frame_cycle == 6'(BACKWARD_CAPTURE)) begin
      stored_p <= read_word[123:0];
      stored_d <= read_word[251:128];
    end
  end

  // Take the chunk's parameters at its first forward step
  always_ff @(posedge group_clk[PARAMETER_GROUP]) begin
    if (frame_cycle == 6'(PARAMETER_LOAD) && forward_active && forward_first) begin
      beta <= beta_next;
      gamma <= gamma_next;
    end
  end

  // Add w into the constant term once per step
  logic [30:0] gamma_w;

  always_ff @(posedge group_clk[READ_GROUP]) begin
    if (frame_cycle == 6'(GAMMA_SUM)) begin
      gamma_w <= add_mod(gamma[0], forward_w);
    end
  end

  // Issue descriptors, registered one cycle ahead
  issue_t issue;
  issue_t landing;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      issue <= '0;
      landing <= '0;
    end else begin
      issue <= ISSUE_TABLE[ISSUE_BITS*frame_cycle_next +: ISSUE_BITS];
      landing <= LANDING_TABLE[ISSUE_BITS*frame_cycle_next +: ISSUE_BITS];
    end
  end

  // Operands
  logic [1:0]  other_term;
  logic        wrapped;
  logic [30:0] one_word;
  logic [30:0] left_a;
  logic [30:0] right_a;
  logic [30:0] left_b;
  logic [30:0] right_b;
  logic        scale;

  assign other_term = issue.coefficient - issue.term;
  assign wrapped = issue.term > issue.coefficient;
  assign one_word = {30'd0, issue.term == 2'd0};

  always_comb begin
    left_a = '0;
    right_a = '0;
    left_b = '0;
    right_b = '0;
    scale = 1'b0;
    case (issue.kind)
      BASE: begin
        left_a = beta[issue.coefficient];
        right_a = forward_id;
        left_b = beta[issue.coefficient];
        right_b = forward_sigma;
      end
      BACKWARD: begin
        left_a = factor_r[issue.term];
        right_a = stored_p[other_term];
        left_b = factor_r[issue.term];
        right_b = stored_d[other_term];
        scale = wrapped;
      end
      FORWARD: begin
        left_a = forward_first ? one_word : product_p[issue.term];
        right_a = n[other_term];
        left_b = forward_first ? one_word : product_q[issue.term];
        right_b = d[other_term];
        scale = wrapped;
      end
      default: begin
      end
    endcase
  end

  // Multipliers
  logic [30:0] product_a;
  logic [30:0] product_b;
  logic [30:0] aligned_a;
  logic [30:0] aligned_b;

  pgu_modmul u_multiplier_a (
    .clk    (gated_clk),
    .a      (left_a),
    .b      (right_a),
    .scale  (scale),
    .product(product_a)
  );

  pgu_modmul u_multiplier_b (
    .clk    (gated_clk),
    .a      (left_b),
    .b      (right_b),
    .scale  (scale),
    .product(product_b)
  );

  // Delay the products to the aligned latency
  if (PAD_STAGES > 0) begin : pad
    logic [PAD_STAGES-1:0][30:0] delay_a;
    logic [PAD_STAGES-1:0][30:0] delay_b;

    always_ff @(posedge gated_clk) begin
      delay_a[0] <= product_a;
      delay_b[0] <= product_b;
      for (int stage = 1; stage < PAD_STAGES; stage++) begin
        delay_a[stage] <= delay_a[stage-1];
        delay_b[stage] <= delay_b[stage-1];
      end
    end

    assign aligned_a = delay_a[PAD_STAGES-1];
    assign aligned_b = delay_b[PAD_STAGES-1];
  end else begin : no_pad
    assign aligned_a = product_a;
    assign aligned_b = product_b;
  end

  // Accumulate four products per coefficient. A base product gets its gamma term instead.
  logic [30:0] addend;
  logic [30:0] sum_a;
  logic [30:0] sum_b;
  logic        accumulate_first;
  issue_t      accumulate_next;

  assign accumulate_next = ACCUMULATE_TABLE[ISSUE_BITS*frame_cycle_next +: ISSUE_BITS];

  // Decode the adder's select a cycle early to keep the accumulator loop short
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      accumulate_first <= 1'b0;
    end else begin
      accumulate_first <= accumulate_next.kind == BASE || accumulate_next.term == 2'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accumulate_next.kind != BASE) begin
      addend <= '0;
    end else if (accumulate_next.coefficient == 2'd0) begin
      addend <= gamma_w;
    end else begin
      addend <= gamma[accumulate_next.coefficient];
    end
  end

  always_ff @(posedge gated_clk) begin
    sum_a <= add_mod(accumulate_first ? addend : sum_a, aligned_a);
    sum_b <= add_mod(accumulate_first ? addend : sum_b, aligned_b);
  end

  // Land finished coefficients, then replace zero-d and neutral positions
  logic landing_done;
  logic d_zero;

  assign landing_done = landing.kind == BASE || landing.term == 2'd3;

  always_ff @(posedge gated_clk) begin
    if (frame_cycle == 6'(ZERO_CHECK)) begin
      d_zero <= d == '0;
    end
  end

  always_ff @(posedge group_clk[BASE_GROUP]) begin
    if (landing.kind == BASE) begin
      n[landing.coefficient] <= sum_a;
      d[landing.coefficient] <= sum_b;
    end else if (frame_cycle == 6'(NEUTRAL_REPLACE)) begin
      if (!forward_real) begin
        n <= ELEMENT_ONE;
        d <= ELEMENT_ONE;
      end else if (d_zero) begin
        n <= '0;
        d <= ELEMENT_ONE;
      end
    end
  end

  always_ff @(posedge group_clk[FORWARD_GROUP]) begin
    if (landing.kind == FORWARD && landing_done) begin
      product_p[landing.coefficient] <= sum_a;
      product_q[landing.coefficient] <= sum_b;
    end
  end

  always_ff @(posedge group_clk[BACKWARD_GROUP]) begin
    if (landing.kind == BACKWARD && landing_done) begin
      result_z[landing.coefficient] <= sum_a;
    end
  end

  always_ff @(posedge group_clk[BACKWARD_GROUP]) begin
    if (factor_load) begin
      factor_r <= factor_words;
    end else if (landing.kind == BACKWARD && landing_done) begin
      factor_r[landing.coefficient] <= sum_b;
    end
  end

  // Send the chunk totals in the frame after the last forward step
  logic       total_send;
  logic [2:0] total_index;

  assign total_index = 3'(frame_cycle - 6'(TOTAL_SEND));
  assign total_send = forward_last_active
                   && forward_last_step == 6'd63
                   && frame_cycle >= 6'(TOTAL_SEND)
                   && frame_cycle < 6'(TOTAL_SEND + 8);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      total_valid <= 1'b0;
      total_word <= '0;
      total_first <= 1'b0;
      total_last <= 1'b0;
    end else if (total_send) begin
      total_valid <= 1'b1;
      total_word <= total_index[2] ? product_q[total_index[1:0]] : product_p[total_index[1:0]];
      total_first <= chunk_first[forward_last_slot];
      total_last <= chunk_last[forward_last_slot];
    end else begin
      total_valid <= 1'b0;
      total_word <= '0;
      total_first <= 1'b0;
      total_last <= 1'b0;
    end
  end

  // Drain one position per tick
  logic drain_access;
  logic drain_access_real;
  logic drain_access_end;
  logic drain_data;
  logic drain_data_real;
  logic drain_data_end;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      drain_access <= 1'b0;
      drain_access_real <= 1'b0;
      drain_access_end <= 1'b0;
      drain_data <= 1'b0;
      drain_data_real <= 1'b0;
      drain_data_end <= 1'b0;
    end else begin
      drain_access <= drain_request;
      drain_access_real <= {1'b0, drain_tick[5:0]} < chunk_count[drain_slot];
      drain_access_end <= chunk_last[drain_slot] && {1'b0, drain_tick[5:0]} + 7'd1 == chunk_count[drain_slot];
      drain_data <= drain_access;
      drain_data_real <= drain_access_real;
      drain_data_end <= drain_access_end;
    end
  end

  // Outside a drain and the cycle after it, the result is already zero
  always_ff @(posedge group_clk[RESULT_GROUP]) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_real <= 1'b0;
      result_end <= 1'b0;
      result_data <= '0;
    end else if (drain_data) begin
      result_valid <= 1'b1;
      result_real <= drain_data_real;
      result_end <= drain_data_end;
      result_data <= read_word[123:0];
    end else begin
      result_valid <= 1'b0;
      result_real <= 1'b0;
      result_end <= 1'b0;
      result_data <= '0;
    end
  end

  // Group loads
  assign group_load[TUPLE_GROUP] = tuple_mine;
  assign group_load[NEXT_PARAMETER_GROUP] = group_mine;
  assign group_load[READ_GROUP] = frame_cycle == 6'(FORWARD_CAPTURE)
                               || frame_cycle == 6'(BACKWARD_CAPTURE)
                               || frame_cycle == 6'(GAMMA_SUM);
  assign group_load[PARAMETER_GROUP] = frame_cycle == 6'(PARAMETER_LOAD) && forward_active && forward_first;
  assign group_load[BASE_GROUP] = landing.kind == BASE || frame_cycle == 6'(NEUTRAL_REPLACE);
  assign group_load[FORWARD_GROUP] = landing.kind == FORWARD && landing_done;
  assign group_load[BACKWARD_GROUP] = factor_load || landing.kind == BACKWARD && landing_done;
  assign group_load[WRITE_GROUP] = sram_write
                                || fill_request
                                || forward_write_request
                                || backward_write_request
                                || first_word_request;
  assign group_load[RESULT_GROUP] = result_valid || drain_data;

  // Schedule checks
  logic [6:0]       fill_written;
  logic [5:0]       expected_position;
  logic             parameters_fresh;
  logic             factor_ready;
  logic [SLOTS-1:0] results_ready;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fill_written <= '0;
      expected_position <= '0;
      parameters_fresh <= 1'b0;
      factor_ready <= 1'b0;
      results_ready <= '0;
    end else begin
      if (fill_request) begin
        fill_written <= {1'b0, capture_position} + 7'd1;
      end
      if (captured) begin
        expected_position <= capture_position + 6'd1;
      end
      if (group_mine && tuple_group == 2'd3) begin
        parameters_fresh <= 1'b1;
      end else if (frame_cycle == 6'(PARAMETER_LOAD) && forward_active && forward_first) begin
        parameters_fresh <= 1'b0;
      end
      if (factor_mine && factor_count == 3'd7) begin
        factor_ready <= 1'b1;
      end else if (factor_load) begin
        factor_ready <= 1'b0;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (chunk_start && fill_slot == 2'(slot)) begin
          results_ready[slot] <= 1'b0;
        end else if (first_word_request && backward_slot == 2'(slot)) begin
          results_ready[slot] <= 1'b1;
        end
      end
    end
  end

  one_access_per_cycle: assert property (@(posedge gated_clk) disable iff (rst)
    $onehot0({fill_request, drain_request, forward_read_request, backward_read_request,
              forward_write_request, backward_write_request, first_word_request}))
    else $error("pgu_lane %0d: two SRAM accesses in one cycle", LANE_INDEX);

  tuple_written_in_time: assert property (@(posedge gated_clk) disable iff (rst)
    tuple_mine |-> !fill_pending || fill_request)
    else $error("pgu_lane %0d: tuple arrived before the previous one was written", LANE_INDEX);

  positions_in_order: assert property (@(posedge gated_clk) disable iff (rst)
    captured && capture_position != 6'd0 |-> capture_position == expected_position)
    else $error("pgu_lane %0d: tuple position %0d out of order", LANE_INDEX, capture_position);

  real_positions_first: assert property (@(posedge gated_clk) disable iff (rst)
    captured && capture_real && capture_position != 6'd0 |-> chunk_count[fill_slot] == {1'b0, capture_position})
    else $error("pgu_lane %0d: real tuple after a neutral position", LANE_INDEX);

  slot_free_at_fill: assert property (@(posedge gated_clk) disable iff (rst)
    chunk_start |-> !chunk_live[fill_slot])
    else $error("pgu_lane %0d: slot %0d refilled before its drain ended", LANE_INDEX, fill_slot);

  tuple_before_forward: assert property (@(posedge gated_clk) disable iff (rst)
    forward_read_request && forward_slot == fill_slot |-> {1'b0, forward_step} < fill_written)
    else $error("pgu_lane %0d: forward step %0d before its tuple was written", LANE_INDEX, forward_step);

  parameters_before_forward: assert property (@(posedge gated_clk) disable iff (rst)
    frame_cycle == 6'(PARAMETER_LOAD) && forward_active && forward_first |-> parameters_fresh)
    else $error("pgu_lane %0d: chunk started without its beta and gamma", LANE_INDEX);

  factor_before_backward: assert property (@(posedge gated_clk) disable iff (rst)
    factor_load |-> factor_ready)
    else $error("pgu_lane %0d: backward pass started before its factor arrived", LANE_INDEX);

  factor_not_overrun: assert property (@(posedge gated_clk) disable iff (rst)
    factor_mine && factor_count == 3'd0 |-> !factor_ready)
    else $error("pgu_lane %0d: factor arrived while the previous one was unused", LANE_INDEX);

  write_data_held: assert property (@(posedge gated_clk) disable iff (rst)
    !group_load[WRITE_GROUP] |-> write_low_next == write_low && write_high_next == write_high)
    else $error("pgu_lane %0d: SRAM write data would change with its clock gate closed", LANE_INDEX);

  result_held: assert property (@(posedge gated_clk) disable iff (rst)
    !group_load[RESULT_GROUP] |-> !result_valid && !result_real && !result_end && result_data == '0)
    else $error("pgu_lane %0d: lane result would change with its clock gate closed", LANE_INDEX);

  backward_before_drain: assert property (@(posedge gated_clk) disable iff (rst)
    drain_request |-> results_ready[drain_slot])
    else $error("pgu_lane %0d: slot %0d drained before its backward pass ended", LANE_INDEX, drain_slot);

endmodule
