// Lane unit testbench

`timescale 1ns / 1ps

module pgu_lane_tb #(
  parameter int LANES = 4,
  parameter int LANE_INDEX = 0
);

  localparam int FRAME_CYCLES = 40;
  localparam int POSITIONS = 64;
  localparam int CHUNKS = 48;
  localparam int CHECKED_CHUNKS = 32;
  localparam int LAST_BUS_STAGE = 7;
  localparam longint unsigned PRIME = 64'd2013265921;

  // Lane schedule. The last lane of a round sends its totals LAST_TOTAL_DELAY cycles after this one.
  localparam int LAST_FORWARD_START = (POSITIONS * (LANES - 1)) / LANES + 2;
  localparam int LAST_TOTAL_DELAY = FRAME_CYCLES * (LAST_FORWARD_START - (POSITIONS * LANE_INDEX) / LANES - 2);
  localparam int FACTOR_DEADLINE = 1600;
  localparam int DRAIN_OFFSET_TICKS = LANES * (LAST_FORWARD_START + POSITIONS + FACTOR_DEADLINE / FRAME_CYCLES + 2 + POSITIONS);

  typedef logic [3:0][30:0] element_t;

  localparam element_t ONE = element_t'(1);

  // Field arithmetic
  function automatic logic [30:0] add_word(input logic [30:0] a, input logic [30:0] b);
    return 31'((64'(a) + 64'(b)) % PRIME);
  endfunction

  function automatic logic [30:0] sub_word(input logic [30:0] a, input logic [30:0] b);
    return 31'((64'(a) + PRIME - 64'(b)) % PRIME);
  endfunction

  function automatic logic [30:0] mul_word(input logic [30:0] a, input logic [30:0] b);
    return 31'((64'(a) * 64'(b)) % PRIME);
  endfunction

  function automatic element_t ext_mul(input element_t a, input element_t b);
    element_t c;
    c = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i + j < 4) begin
          c[i + j] = add_word(c[i + j], mul_word(a[i], b[j]));
        end else begin
          c[i + j - 4] = add_word(c[i + j - 4], mul_word(31'd11, mul_word(a[i], b[j])));
        end
      end
    end
    return c;
  endfunction

  function automatic element_t ext_scale(input element_t a, input logic [30:0] s);
    element_t c;
    for (int k = 0; k < 4; k++) begin
      c[k] = mul_word(a[k], s);
    end
    return c;
  endfunction

  function automatic element_t ext_add(input element_t a, input element_t b);
    element_t c;
    for (int k = 0; k < 4; k++) begin
      c[k] = add_word(a[k], b[k]);
    end
    return c;
  endfunction

  // Invert by raising to p^4 - 2
  function automatic element_t ext_inverse(input element_t a);
    logic [127:0] prime_wide;
    logic [127:0] exponent;
    element_t result;
    element_t power;
    prime_wide = 128'(PRIME);
    exponent = prime_wide * prime_wide * prime_wide * prime_wide - 128'd2;
    result = ONE;
    power = a;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      if (exponent[bit_index]) begin
        result = ext_mul(result, power);
      end
      power = ext_mul(power, power);
    end
    return result;
  endfunction

  function automatic logic [30:0] random_word();
    return 31'({$urandom} % PRIME);
  endfunction

  function automatic element_t random_element();
    element_t e;
    for (int k = 0; k < 4; k++) begin
      e[k] = random_word();
    end
    return e;
  endfunction

  // Stream plan, one entry per chunk
  int          chunk_count [CHUNKS];
  logic        chunk_first [CHUNKS];
  logic        chunk_last [CHUNKS];
  element_t    chunk_beta [CHUNKS];
  element_t    chunk_gamma [CHUNKS];
  logic [30:0] tuple_w_plan [CHUNKS][POSITIONS];
  logic [30:0] tuple_id_plan [CHUNKS][POSITIONS];
  logic [30:0] tuple_sigma_plan [CHUNKS][POSITIONS];

  // Reference results
  element_t    total_n [CHUNKS];
  element_t    total_d [CHUNKS];
  element_t    carry_ref [CHUNKS];
  element_t    expected_z [CHUNKS][POSITIONS];

  element_t    active_beta;
  element_t    active_gamma;

  task automatic add_product(input int start_chunk, input int length, input element_t beta, input element_t gamma);
    int chunk;
    int position;
    chunk_first[start_chunk] = 1'b1;
    active_beta = beta;
    active_gamma = gamma;
    for (int index = 0; index < length; index++) begin
      chunk = start_chunk + index / POSITIONS;
      position = index % POSITIONS;
      tuple_w_plan[chunk][position] = random_word();
      tuple_id_plan[chunk][position] = random_word();
      tuple_sigma_plan[chunk][position] = random_word();
      chunk_count[chunk] = position + 1;
      chunk_beta[chunk] = beta;
      chunk_gamma[chunk] = gamma;
    end
    chunk_last[start_chunk + (length - 1) / POSITIONS] = 1'b1;
  endtask

  // Choose gamma so that one (w, sigma) pair gives d = 0
  task automatic plant_zero_d(input int chunk, input int position);
    element_t beta;
    element_t gamma;
    logic [30:0] sigma;
    beta = chunk_beta[chunk];
    gamma = chunk_gamma[chunk];
    sigma = tuple_sigma_plan[chunk][position];
    tuple_w_plan[chunk][position] = sub_word(31'd0, add_word(mul_word(beta[0], sigma), gamma[0]));
    for (int k = 1; k < 4; k++) begin
      if (mul_word(beta[k], sigma) != sub_word(31'd0, gamma[k])) begin
        $display("lane_tb: FAIL planting zero d, gamma was not set for it");
        $fatal(1);
      end
    end
  endtask

  function automatic element_t zero_d_gamma(input element_t beta, input logic [30:0] sigma);
    element_t gamma;
    gamma[0] = random_word();
    for (int k = 1; k < 4; k++) begin
      gamma[k] = sub_word(31'd0, mul_word(beta[k], sigma));
    end
    return gamma;
  endfunction

  task automatic build_plan();
    element_t beta;
    element_t gamma;
    logic [30:0] sigma;

    for (int c = 0; c < CHUNKS; c++) begin
      chunk_count[c] = 0;
      chunk_first[c] = 1'b0;
      chunk_last[c] = 1'b0;
    end
    active_beta = '0;
    active_gamma = '0;

    // Products across lanes, with null chunks at 4, 9, 11, 14, 15, 21 to 23 and from 25 on
    add_product(0, 256, random_element(), random_element());

    beta = random_element();
    sigma = random_word();
    add_product(5, 3 * POSITIONS + 51, beta, zero_d_gamma(beta, sigma));
    tuple_sigma_plan[8][40] = sigma;
    plant_zero_d(8, 40);

    add_product(10, 20, random_element(), random_element());

    beta = random_element();
    sigma = random_word();
    add_product(12, 74, beta, zero_d_gamma(beta, sigma));
    tuple_sigma_plan[12][0] = sigma;
    plant_zero_d(12, 0);

    add_product(16, 1, random_element(), random_element());

    beta = random_element();
    sigma = random_word();
    add_product(17, 4 * POSITIONS, beta, zero_d_gamma(beta, sigma));
    tuple_sigma_plan[20][63] = sigma;
    plant_zero_d(20, 63);

    // Zero beta, gamma = p - 5 and w = 5 give d = 0
    gamma = '0;
    gamma[0] = 31'(PRIME - 5);
    add_product(24, POSITIONS, '0, gamma);
    tuple_w_plan[24][40] = 31'd5;

    // Null chunks are first of nothing, carry the last product's parameters and count zero
    beta = '0;
    gamma = '0;
    for (int c = 0; c < CHUNKS; c++) begin
      if (chunk_count[c] == 0) begin
        chunk_first[c] = 1'b1;
        chunk_beta[c] = beta;
        chunk_gamma[c] = gamma;
      end else begin
        beta = chunk_beta[c];
        gamma = chunk_gamma[c];
      end
    end
  endtask

  task automatic compute_reference();
    element_t n;
    element_t d;
    element_t prefix_n;
    element_t prefix_d;
    element_t carry;
    carry = ONE;
    for (int c = 0; c < CHUNKS; c++) begin
      if (chunk_first[c]) begin
        carry = ONE;
      end
      carry_ref[c] = carry;
      prefix_n = ONE;
      prefix_d = ONE;
      for (int j = 0; j < POSITIONS; j++) begin
        if (c % LANES == LANE_INDEX) begin
          expected_z[c][j] = ext_mul(carry, ext_mul(prefix_n, ext_inverse(prefix_d)));
        end
        if (j < chunk_count[c]) begin
          n = ext_add(ext_scale(chunk_beta[c], tuple_id_plan[c][j]), chunk_gamma[c]);
          d = ext_add(ext_scale(chunk_beta[c], tuple_sigma_plan[c][j]), chunk_gamma[c]);
          n[0] = add_word(n[0], tuple_w_plan[c][j]);
          d[0] = add_word(d[0], tuple_w_plan[c][j]);
          if (d == '0) begin
            n = '0;
            d = ONE;
          end
          prefix_n = ext_mul(prefix_n, n);
          prefix_d = ext_mul(prefix_d, d);
        end
      end
      total_n[c] = prefix_n;
      total_d[c] = prefix_d;
      carry = ext_mul(carry, ext_mul(prefix_n, ext_inverse(prefix_d)));
    end
  endtask

  // Clock, reset, enable
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic run = 1'b1;
  logic scan_en = 1'b0;

  always #0.3545 clk = !clk;

  // Lane ports
  logic         tuple_valid;
  logic [2:0]   tuple_lane;
  logic [5:0]   tuple_position;
  logic         tuple_real;
  logic         tuple_first;
  logic         tuple_last;
  logic [1:0]   tuple_group;
  logic [30:0]  tuple_w;
  logic [30:0]  tuple_id;
  logic [30:0]  tuple_sigma;
  logic         factor_valid;
  logic [2:0]   factor_lane;
  logic [30:0]  factor_word;
  logic         total_valid;
  logic [30:0]  total_word;
  logic         total_first;
  logic         total_last;
  logic         result_valid;
  logic         result_real;
  logic         result_end;
  logic [123:0] result_data;

  pgu_lane #(
    .LANES     (LANES),
    .LANE_INDEX(LANE_INDEX)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .run           (run),
    .scan_en       (scan_en),
    .tuple_valid   (tuple_valid),
    .tuple_lane    (tuple_lane),
    .tuple_position(tuple_position),
    .tuple_real    (tuple_real),
    .tuple_first   (tuple_first),
    .tuple_last    (tuple_last),
    .tuple_group   (tuple_group),
    .tuple_w       (tuple_w),
    .tuple_id      (tuple_id),
    .tuple_sigma   (tuple_sigma),
    .factor_valid  (factor_valid),
    .factor_lane   (factor_lane),
    .factor_word   (factor_word),
    .total_valid   (total_valid),
    .total_word    (total_word),
    .total_first   (total_first),
    .total_last    (total_last),
    .result_valid  (result_valid),
    .result_real   (result_real),
    .result_end    (result_end),
    .result_data   (result_data)
  );

  // Bus stages between the ingress, the scan unit and the lane, advanced only in running cycles
  typedef struct packed {
    logic         valid;
    logic [2:0]   lane;
    logic [5:0]   position;
    logic         real_tuple;
    logic         first;
    logic         last;
    logic [1:0]   group;
    logic [30:0]  w;
    logic [30:0]  id;
    logic [30:0]  sigma;
  } tuple_beat_t;

  typedef struct packed {
    logic        valid;
    logic [2:0]  lane;
    logic [30:0] word;
  } factor_beat_t;

  tuple_beat_t  tuple_bus [LAST_BUS_STAGE + 1];
  factor_beat_t factor_bus [LAST_BUS_STAGE + 1];
  int           bus_latency = 2;

  assign tuple_valid = tuple_bus[bus_latency - 1].valid;
  assign tuple_lane = tuple_bus[bus_latency - 1].lane;
  assign tuple_position = tuple_bus[bus_latency - 1].position;
  assign tuple_real = tuple_bus[bus_latency - 1].real_tuple;
  assign tuple_first = tuple_bus[bus_latency - 1].first;
  assign tuple_last = tuple_bus[bus_latency - 1].last;
  assign tuple_group = tuple_bus[bus_latency - 1].group;
  assign tuple_w = tuple_bus[bus_latency - 1].w;
  assign tuple_id = tuple_bus[bus_latency - 1].id;
  assign tuple_sigma = tuple_bus[bus_latency - 1].sigma;
  assign factor_valid = factor_bus[bus_latency - 1].valid;
  assign factor_lane = factor_bus[bus_latency - 1].lane;
  assign factor_word = factor_bus[bus_latency - 1].word;

  // Tick framing, as the ingress keeps it
  function automatic logic tick_start(input int cycle);
    for (int k = 0; k < LANES; k++) begin
      if (cycle == (k * FRAME_CYCLES) / LANES) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  int frame_cycle;
  int tick;
  int running_cycles;
  int errors;

  // Word groups due after a strobe
  int          group_index;
  tuple_beat_t group_beat;
  element_t    group_beta;
  element_t    group_gamma;
  int          decoy_mode;
  int          decoy_groups;

  // Scan unit state
  element_t lane_n [CHUNKS];
  element_t lane_d [CHUNKS];
  int       total_words_seen;
  int       total_chunk;
  int       last_total_cycle;
  logic [30:0] total_buffer [8];
  int       factor_queue_time [$];
  int       factor_queue_lane [$];
  element_t factor_queue_start [$];
  element_t factor_queue_carry [$];
  int       factor_word_index;
  int       factor_sending;
  int       factor_delay_mode;

  // Result checking
  int results_seen;
  int results_real_seen;
  int chunks_drained;
  logic [POSITIONS-1:0] drained [CHUNKS];

  task automatic queue_factor(input int chunk);
    element_t start_factor;
    element_t decoy;
    int delay;
    start_factor = ext_mul(carry_ref[chunk], ext_inverse(lane_d[chunk]));
    // The scan unit answers between the last total of the round and its deadline
    case (factor_delay_mode)
      0: delay = LAST_TOTAL_DELAY + $urandom_range(FACTOR_DEADLINE, 0);
      1: delay = LAST_TOTAL_DELAY + FACTOR_DEADLINE;
      2: delay = LAST_TOTAL_DELAY;
      default: delay = LAST_TOTAL_DELAY + FACTOR_DEADLINE + 200;
    endcase
    // Factors for the other lanes of the round go out first and must be ignored
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == LANE_INDEX) begin
        continue;
      end
      decoy = random_element();
      factor_queue_time.push_back(running_cycles + 1);
      factor_queue_lane.push_back(lane);
      factor_queue_start.push_back(decoy);
      factor_queue_carry.push_back(random_element());
    end
    factor_queue_time.push_back(running_cycles + 1 + delay);
    factor_queue_lane.push_back(LANE_INDEX);
    factor_queue_start.push_back(start_factor);
    factor_queue_carry.push_back(carry_ref[chunk]);
  endtask

  task automatic check_total(input int chunk);
    element_t n;
    element_t d;
    for (int k = 0; k < 4; k++) begin
      n[k] = total_buffer[k];
      d[k] = total_buffer[4 + k];
    end
    lane_n[chunk] = n;
    lane_d[chunk] = d;
    if (n !== total_n[chunk] || d !== total_d[chunk]) begin
      $display("lane_tb: ERROR chunk %0d totals N=%h D=%h, expected N=%h D=%h", chunk, n, d, total_n[chunk], total_d[chunk]);
      errors++;
    end else begin
      $display("lane_tb: chunk %0d totals match (count %0d) at cycle %0d", chunk, chunk_count[chunk], running_cycles);
    end
  endtask

  task automatic check_result(input int drain_tick);
    int chunk;
    int position;
    logic expected_real;
    logic expected_end;
    chunk = (drain_tick - DRAIN_OFFSET_TICKS) / POSITIONS;
    position = (drain_tick - DRAIN_OFFSET_TICKS) % POSITIONS;
    if (drain_tick < DRAIN_OFFSET_TICKS || chunk >= CHUNKS || chunk % LANES != LANE_INDEX) begin
      $display("lane_tb: ERROR result in tick %0d, which drains no chunk of this lane", drain_tick);
      errors++;
      return;
    end
    expected_real = position < chunk_count[chunk];
    expected_end = chunk_last[chunk] && position == chunk_count[chunk] - 1;
    if (drained[chunk][position]) begin
      $display("lane_tb: ERROR chunk %0d position %0d drained twice", chunk, position);
      errors++;
    end
    drained[chunk][position] = 1'b1;
    results_seen++;
    if (result_real) begin
      results_real_seen++;
    end
    if (result_real !== expected_real || result_end !== expected_end || result_data !== expected_z[chunk][position]) begin
      $display("lane_tb: ERROR chunk %0d position %0d: real %b end %b data %h, expected %b %b %h",
               chunk, position, result_real, result_end, result_data, expected_real, expected_end, expected_z[chunk][position]);
      errors++;
    end
    if (position == POSITIONS - 1) begin
      chunks_drained++;
      $display("lane_tb: chunk %0d drained (count %0d, last %b) at cycle %0d", chunk, chunk_count[chunk], chunk_last[chunk], running_cycles);
    end
  endtask

  // Drive the buses and check the outputs in every running cycle
  always @(posedge clk) begin
    tuple_beat_t tuple_next;
    factor_beat_t factor_next;
    int chunk;
    int position;

    if (rst) begin
      frame_cycle <= 0;
      tick <= 0;
      running_cycles <= 0;
      group_index = 0;
      for (int stage = 0; stage <= LAST_BUS_STAGE; stage++) begin
        tuple_bus[stage] <= '0;
        factor_bus[stage] <= '0;
      end
    end else if (run) begin
      running_cycles <= running_cycles + 1;
      frame_cycle <= (frame_cycle + 1) % FRAME_CYCLES;
      if (tick_start((frame_cycle + 1) % FRAME_CYCLES)) begin
        tick <= tick + 1;
      end

      // Pop one tuple or neutral position per tick
      tuple_next = '0;
      if (tick_start(frame_cycle)) begin
        chunk = tick / POSITIONS;
        position = tick % POSITIONS;
        tuple_next.valid = 1'b1;
        tuple_next.lane = 3'(chunk % LANES);
        tuple_next.position = 6'(position);
        tuple_next.w = random_word();
        tuple_next.id = random_word();
        tuple_next.sigma = random_word();
        if (chunk < CHUNKS) begin
          tuple_next.first = position == 0 && chunk_first[chunk];
          if (position < chunk_count[chunk]) begin
            tuple_next.real_tuple = 1'b1;
            tuple_next.last = chunk_last[chunk] && position == chunk_count[chunk] - 1;
            tuple_next.w = tuple_w_plan[chunk][position];
            tuple_next.id = tuple_id_plan[chunk][position];
            tuple_next.sigma = tuple_sigma_plan[chunk][position];
          end
        end else begin
          tuple_next.first = position == 0;
        end

        // Follow position 0 with the chunk's beta and gamma, other positions with decoys if asked
        group_beat = tuple_next;
        group_beat.valid = 1'b0;
        group_index = 0;
        if (position == 0) begin
          group_index = 1;
          group_beta = chunk_beta[chunk < CHUNKS ? chunk : CHUNKS - 1];
          group_gamma = chunk_gamma[chunk < CHUNKS ? chunk : CHUNKS - 1];
        end else if (decoy_mode != 0) begin
          group_index = 1;
          group_beta = random_element();
          group_gamma = random_element();
          if (decoy_mode == 1) begin
            group_beat.lane = 3'((LANE_INDEX + 1 + $urandom_range(LANES - 2, 0)) % LANES);
          end else begin
            group_beat.lane = 3'(LANE_INDEX);
          end
          decoy_groups++;
        end
      end else if (group_index != 0) begin
        // Send one word group, lane and position held from the strobe
        tuple_next = group_beat;
        tuple_next.group = 2'(group_index);
        case (group_index)
          1: begin
            tuple_next.w = group_beta[0];
            tuple_next.id = group_beta[1];
            tuple_next.sigma = group_beta[2];
          end
          2: begin
            tuple_next.w = group_beta[3];
            tuple_next.id = group_gamma[0];
            tuple_next.sigma = group_gamma[1];
          end
          default: begin
            tuple_next.w = group_gamma[2];
            tuple_next.id = group_gamma[3];
            tuple_next.sigma = '0;
          end
        endcase
        group_index = group_index == 3 ? 0 : group_index + 1;
      end
      tuple_bus[0] <= tuple_next;

      // Send queued factors one word per cycle
      factor_next = '0;
      if (factor_sending >= 0) begin
        factor_next.valid = 1'b1;
        factor_next.lane = 3'(factor_queue_lane[factor_sending]);
        factor_next.word = factor_word_index < 4 ? factor_queue_start[factor_sending][factor_word_index]
                                                 : factor_queue_carry[factor_sending][factor_word_index - 4];
        if (factor_word_index == 7) begin
          factor_queue_time.delete(factor_sending);
          factor_queue_lane.delete(factor_sending);
          factor_queue_start.delete(factor_sending);
          factor_queue_carry.delete(factor_sending);
          factor_sending = -1;
          factor_word_index = 0;
        end else begin
          factor_word_index++;
        end
      end else begin
        for (int entry = 0; entry < factor_queue_time.size(); entry++) begin
          if (factor_queue_time[entry] <= running_cycles) begin
            factor_sending = entry;
            factor_word_index = 0;
            break;
          end
        end
        if (factor_sending >= 0) begin
          factor_next.valid = 1'b1;
          factor_next.lane = 3'(factor_queue_lane[factor_sending]);
          factor_next.word = factor_queue_start[factor_sending][0];
          factor_word_index = 1;
        end
      end
      factor_bus[0] <= factor_next;

      for (int stage = 1; stage <= LAST_BUS_STAGE; stage++) begin
        tuple_bus[stage] <= tuple_bus[stage - 1];
        factor_bus[stage] <= factor_bus[stage - 1];
      end

      // Collect totals as the scan unit
      if (total_valid) begin
        if (total_words_seen > 0 && last_total_cycle != running_cycles - 1) begin
          $display("lane_tb: ERROR total words not on consecutive cycles");
          errors++;
        end
        last_total_cycle = running_cycles;
        total_buffer[total_words_seen] = total_word;
        if (total_first !== chunk_first[total_chunk] || total_last !== chunk_last[total_chunk]) begin
          $display("lane_tb: ERROR chunk %0d total flags first %b last %b", total_chunk, total_first, total_last);
          errors++;
        end
        total_words_seen++;
        if (total_words_seen == 8) begin
          check_total(total_chunk);
          queue_factor(total_chunk);
          total_words_seen = 0;
          total_chunk += LANES;
        end
      end else if (total_words_seen != 0) begin
        $display("lane_tb: ERROR total cut short after %0d words", total_words_seen);
        errors++;
        total_words_seen = 0;
      end
      if (!total_valid && (total_word !== '0 || total_first !== 1'b0 || total_last !== 1'b0)) begin
        $display("lane_tb: ERROR total bus not zero while idle");
        errors++;
      end

      // Check every drained position
      if (result_valid) begin
        check_result(tick);
      end else if (result_real !== 1'b0 || result_end !== 1'b0 || result_data !== '0) begin
        $display("lane_tb: ERROR result bus not zero while idle");
        errors++;
      end
    end
  end

  // No control output is unknown once reset has acted
  always @(posedge clk) begin
    if (!rst && $isunknown({total_valid, total_first, total_last, result_valid, result_real, result_end})) begin
      $display("lane_tb: ERROR unknown control output at cycle %0d", running_cycles);
      errors++;
    end
  end

  // Freeze the lane at random for a few cycles
  int freeze_mode;
  int freeze_left;
  int group_freezes;

  always @(posedge clk) begin
    if (rst || freeze_mode == 0) begin
      run <= 1'b1;
    end else if (freeze_left > 0) begin
      freeze_left <= freeze_left - 1;
      run <= freeze_left == 1;
    end else if (freeze_mode == 2 && run && tuple_lane == 3'(LANE_INDEX)
                 && ((tuple_valid && tuple_position == 6'd0) || tuple_group == 2'd1 || tuple_group == 2'd2)
                 && $urandom_range(1, 0) == 1) begin
      // Stop with the next word group on the lane's inputs
      freeze_left <= $urandom_range(12, 1);
      run <= 1'b0;
      group_freezes++;
    end else if ($urandom_range(99, 0) < 2) begin
      freeze_left <= $urandom_range(12, 1);
      run <= 1'b0;
    end
  end

  initial begin
    int seed;
    int watchdog;
    int expected_results;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("bus_latency=%d", bus_latency)) begin
      bus_latency = 2;
    end
    if (!$value$plusargs("freeze=%d", freeze_mode)) begin
      freeze_mode = 0;
    end
    if (!$value$plusargs("factor_delay=%d", factor_delay_mode)) begin
      factor_delay_mode = 0;
    end
    if (!$value$plusargs("decoy_groups=%d", decoy_mode)) begin
      decoy_mode = 0;
    end
    void'($urandom(seed));
    if (bus_latency < 1 || bus_latency > LAST_BUS_STAGE + 1) begin
      $display("lane_tb: FAIL bus latency %0d out of range", bus_latency);
      $fatal(1);
    end
    $display("lane_tb: seed %0d, bus latency %0d, freezes %0d, factor delay mode %0d, decoy groups %0d, drain offset %0d ticks",
             seed, bus_latency, freeze_mode, factor_delay_mode, decoy_mode, DRAIN_OFFSET_TICKS);

    errors = 0;
    results_seen = 0;
    results_real_seen = 0;
    chunks_drained = 0;
    total_words_seen = 0;
    total_chunk = LANE_INDEX;
    factor_sending = -1;
    factor_word_index = 0;
    freeze_left = 0;
    group_index = 0;
    decoy_groups = 0;
    group_freezes = 0;
    for (int c = 0; c < CHUNKS; c++) begin
      drained[c] = '0;
    end

    // Check the reference arithmetic on itself
    begin
      element_t probe;
      probe = random_element();
      if (ext_mul(probe, ext_inverse(probe)) != ONE) begin
        $display("lane_tb: FAIL reference inverse");
        $fatal(1);
      end
    end

    $display("lane_tb: building the stream plan and the reference results");
    build_plan();
    compute_reference();

    repeat (6) @(posedge clk);
    rst <= 1'b0;
    $display("lane_tb: reset released");

    // Run until every chunk of this lane has drained
    expected_results = 0;
    for (int c = LANE_INDEX; c < CHECKED_CHUNKS; c += LANES) begin
      expected_results += POSITIONS;
    end
    watchdog = 0;
    while (results_seen < expected_results && watchdog < 200000) begin
      @(posedge clk);
      watchdog++;
      if (watchdog % 20000 == 0) begin
        $display("lane_tb: cycle %0d, %0d results checked, %0d chunks drained", watchdog, results_seen, chunks_drained);
      end
    end
    repeat (100) @(posedge clk);

    if (results_seen != expected_results) begin
      $display("lane_tb: ERROR %0d of %0d results seen before the watchdog", results_seen, expected_results);
      errors++;
    end
    // Require the group cases to have done what they were asked
    if (freeze_mode == 2 && group_freezes == 0) begin
      $display("lane_tb: ERROR no freeze fell inside the word groups");
      errors++;
    end
    if (decoy_mode != 0 && decoy_groups == 0) begin
      $display("lane_tb: ERROR no decoy word groups sent");
      errors++;
    end
    $display("lane_tb: %0d freezes inside the word groups, %0d decoy group sets", group_freezes, decoy_groups);
    $display("lane_tb: %0d results (%0d real) in %0d chunks, %0d errors", results_seen, results_real_seen, chunks_drained, errors);
    if (errors == 0) begin
      $display("lane_tb: PASS");
    end else begin
      $display("lane_tb: FAIL");
    end
    $finish;
  end

endmodule
