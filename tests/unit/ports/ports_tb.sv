// Port unit testbench

`timescale 1ns / 1ps

module ports_tb;

  parameter int LANES = 4;

  localparam logic [31:0] P = 32'h7800_0001;
  localparam int LATENCY = 700;
  localparam longint WATCHDOG_CYCLES = 400000;

  typedef struct {
    logic [127:0] data;
    logic [1:0]   user;
    logic         last;
    int           gap;
  } beat_t;

  typedef struct {
    logic [30:0]  w;
    logic [30:0]  id;
    logic [30:0]  sigma;
    logic         last;
    logic         first;
    logic [123:0] beta;
    logic [123:0] gamma;
  } tuple_t;

  typedef struct {
    logic [127:0] data;
    logic         first;
    logic         total;
  } output_t;

  typedef struct {
    logic         is_real;
    logic         product_end;
    logic [2:0]   lane;
    logic [123:0] data;
  } result_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;

  logic [127:0] ingress_tdata = '0;
  logic [1:0]   ingress_tuser = '0;
  logic         ingress_tlast = 1'b0;
  logic         ingress_tvalid = 1'b0;
  logic         ingress_tready;
  logic [127:0] egress_tdata;
  logic         egress_tuser;
  logic         egress_tlast;
  logic         egress_tvalid;
  logic         egress_tready = 1'b0;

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

  logic         result_valid = 1'b0;
  logic         result_real = 1'b0;
  logic         result_end = 1'b0;
  logic [2:0]   result_lane = '0;
  logic [123:0] result_data = '0;
  logic         product_total_valid = 1'b0;
  logic [123:0] product_total = '0;
  logic         total_head_valid_q = 1'b0;
  logic [123:0] total_head_q = '0;
  logic         egress_total_pop;
  logic         total_pop_q = 1'b0;

  // Clock at 709 ps
  always begin
    #0.354 clk = 1'b1;
    #0.355 clk = 1'b0;
  end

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

  pgu_ingress #(
    .LANES(LANES)
  ) u_ingress (
    .clk              (clk),
    .rst_n            (rst_n),
    .reset_ahead      (reset_ahead),
    .egress_stall_flag(egress_stall_flag),
    .run              (run_ingress),
    .scan_en          (scan_en),
    .ingress_tdata (ingress_tdata),
    .ingress_tuser (ingress_tuser),
    .ingress_tlast (ingress_tlast),
    .ingress_tvalid(ingress_tvalid),
    .ingress_tready(ingress_tready),
    .stall         (ingress_stall),
    .stall_flag    (ingress_stall_flag),
    .tuple_valid   (tuple_valid),
    .tuple_lane    (tuple_lane),
    .tuple_position(tuple_position),
    .tuple_real    (tuple_real),
    .tuple_first   (tuple_first),
    .tuple_last    (tuple_last),
    .tuple_group   (tuple_group),
    .tuple_w       (tuple_w),
    .tuple_id      (tuple_id),
    .tuple_sigma   (tuple_sigma)
  );

  pgu_egress u_egress (
    .clk                (clk),
    .rst_n              (rst_n),
    .reset_ahead        (reset_ahead),
    .ingress_stall_flag (ingress_stall_flag),
    .run                (run_egress),
    .scan_en            (scan_en),
    .result_valid       (result_valid),
    .result_real        (result_real),
    .result_end         (result_end),
    .result_lane        (result_lane),
    .result_data        (result_data),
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

  int           errors = 0;
  logic         reset_seen = 1'b0;
  longint       cycle = 0;
  int           ingress_valid_percent = 100;
  int           egress_ready_percent = 100;
  logic         egress_hold = 1'b0;
  logic         ignore_output = 1'b0;
  logic         hold_edges = 1'b0;
  int           hold_count = 0;
  int           edges_held = 0;
  logic         held_valid = 1'b0;
  logic [127:0] held_data;
  logic         held_user;
  logic         held_last;
  int           held_checks = 0;
  int           first_out = 0;
  int           closing_edges = 0;
  int           closed_checks = 0;
  int           reset_count = 0;
  int           resets_held = 0;

  beat_t        send_queue [$];
  beat_t        current;
  int           gap_left = 0;

  tuple_t       tuple_expect [$];
  output_t      output_expect [$];
  logic         stream_open = 1'b0;
  logic [123:0] stream_next_beta = '0;
  logic [123:0] stream_next_gamma = '0;
  logic [123:0] stream_beta = '0;
  logic [123:0] stream_gamma = '0;
  int           stream_products = 0;

  longint       run_count = 0;
  longint       tick_count = 0;
  logic         check_open = 1'b0;
  logic [123:0] check_beta = '0;
  logic [123:0] check_gamma = '0;
  int           group_due = 0;
  logic [2:0]   group_lane = '0;
  longint       position_zero_slot = 0;
  logic [123:0] group_beta = '0;
  logic [123:0] group_gamma = '0;
  int           groups_checked = 0;
  int           null_chunks = 0;
  int           data_chunks = 0;
  int           neutral_after_last = 0;
  int           model_products = 0;
  result_t      scheduled [longint];
  logic [123:0] total_queue [$];

  int           tuples_sent = 0;
  int           tuples_out = 0;
  int           totals_out = 0;
  int           parameters_in_freeze = 0;
  int           frozen_cycles = 0;
  int           ingress_fifo_peak = 0;
  int           egress_fifo_peak = 0;

  function automatic logic [30:0] reduce(input logic [31:0] word);
    return 31'(word % P);
  endfunction

  function automatic logic [123:0] reduce_element(input logic [127:0] data);
    logic [123:0] element;
    for (int k = 0; k < 4; k++) begin
      element[31*k +: 31] = reduce(data[32*k +: 32]);
    end
    return element;
  endfunction

  function automatic logic [127:0] widen(input logic [123:0] element);
    logic [127:0] data;
    for (int k = 0; k < 4; k++) begin
      data[32*k +: 32] = {1'b0, element[31*k +: 31]};
    end
    return data;
  endfunction

  function automatic logic [123:0] total_value(input int index);
    return {31'(index), 31'h1234567, 31'(index * 3 + 1), 31'h7654321};
  endfunction

  function automatic logic [31:0] random_word();
    case ($urandom_range(0, 9))
      0: return P - 1;
      1: return P;
      2: return 2 * P - 1;
      3: return 2 * P;
      4: return 32'hFFFF_FFFF;
      5: return 32'd0;
      default: return $urandom();
    endcase
  endfunction

  function automatic logic [127:0] random_data();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic logic tick_start(input longint frame_cycle);
    for (int k = 0; k < LANES; k++) begin
      if ((k * 40) / LANES == frame_cycle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // Queue stimulus
  task automatic send_tuple(input logic last, input int gap = 0);
    beat_t beat;
    beat.data = random_data();
    beat.user = 2'd0;
    beat.last = last;
    beat.gap = gap;
    send_queue.push_back(beat);
  endtask

  task automatic send_parameter(input logic [1:0] user, input logic last, input int gap = 0);
    beat_t beat;
    beat.data = random_data();
    beat.user = user;
    beat.last = last;
    beat.gap = gap;
    send_queue.push_back(beat);
  endtask

  task automatic send_product(input int length, input int gap_every = 0);
    for (int i = 0; i < length; i++) begin
      send_tuple(i == length - 1, (gap_every != 0 && i % gap_every == gap_every - 1) ? $urandom_range(20, 90) : 0);
    end
  endtask

  // Follow the accepted stream
  task automatic accept_beat(input logic [127:0] data, input logic [1:0] user, input logic last);
    tuple_t tuple;
    output_t beat;
    case (user)
      2'd0: begin
        if (!stream_open) begin
          stream_beta = stream_next_beta;
          stream_gamma = stream_next_gamma;
        end
        tuple.w = reduce(data[31:0]);
        tuple.id = reduce(data[63:32]);
        tuple.sigma = reduce(data[95:64]);
        tuple.last = last;
        tuple.first = !stream_open;
        tuple.beta = stream_beta;
        tuple.gamma = stream_gamma;
        tuple_expect.push_back(tuple);
        beat.data = widen({stream_beta[30:0], tuple.sigma, tuple.id, tuple.w});
        beat.first = !stream_open;
        beat.total = 1'b0;
        output_expect.push_back(beat);
        if (last) begin
          beat.data = widen(total_value(stream_products));
          beat.first = 1'b0;
          beat.total = 1'b1;
          output_expect.push_back(beat);
          stream_products++;
        end
        stream_open = !last;
        tuples_sent++;
      end
      2'd1: stream_next_beta = reduce_element(data);
      2'd2: stream_next_gamma = reduce_element(data);
      default: ;
    endcase
  endtask

  task automatic forget_state();
    tuple_expect.delete();
    output_expect.delete();
    stream_open = 1'b0;
    stream_next_beta = '0;
    stream_next_gamma = '0;
    stream_products = 0;
    run_count = 0;
    tick_count = 0;
    check_open = 1'b0;
    check_beta = '0;
    check_gamma = '0;
    group_due = 0;
    model_products = 0;
    scheduled.delete();
    total_queue.delete();
  endtask

  // Drive the ingress port
  always @(posedge clk) begin
    if (ingress_tvalid && ingress_tready) begin
      accept_beat(ingress_tdata, ingress_tuser, ingress_tlast);
    end
    if (!rst_n) begin
      send_queue.delete();
      gap_left = 0;
      ingress_tvalid <= 1'b0;
    end else if (ingress_tvalid && !ingress_tready) begin
      ingress_tvalid <= 1'b1;
    end else if (gap_left > 0) begin
      gap_left--;
      ingress_tvalid <= 1'b0;
    end else if (send_queue.size() != 0 && $urandom_range(1, 100) <= ingress_valid_percent) begin
      current = send_queue.pop_front();
      gap_left = current.gap;
      ingress_tdata <= current.data;
      ingress_tuser <= current.user;
      ingress_tlast <= current.last;
      ingress_tvalid <= 1'b1;
    end else begin
      ingress_tvalid <= 1'b0;
    end
  end

  // Drive egress ready
  // With hold_edges set, every beat is shown with tready low, and totals and first results are held for
  // 30 cycles, so that the block freezes on them. The kind comes from the expected stream, not from TUSER.
  always @(posedge clk) begin
    if (!hold_edges) begin
      egress_tready <= !egress_hold && $urandom_range(1, 100) <= egress_ready_percent;
    end else if (egress_tvalid && !egress_tready && output_expect.size() != 0) begin
      if ((output_expect[0].total || output_expect[0].first) && hold_count < 30) begin
        hold_count++;
        egress_tready <= 1'b0;
      end else begin
        if (hold_count != 0) begin
          edges_held++;
        end
        hold_count = 0;
        egress_tready <= 1'b1;
      end
    end else begin
      egress_tready <= 1'b0;
    end
  end

  // Check the egress stream
  always @(posedge clk) begin
    output_t expected;
    if (egress_tvalid && egress_tready && !ignore_output) begin
      if (output_expect.size() == 0) begin
        fail($sformatf("unexpected egress beat %h", egress_tdata));
      end else begin
        expected = output_expect.pop_front();
        if (egress_tdata !== expected.data || egress_tuser !== expected.first || egress_tlast !== expected.total) begin
          fail($sformatf("egress beat %h user %b last %b, expected %h user %b last %b",
                         egress_tdata, egress_tuser, egress_tlast, expected.data, expected.first, expected.total));
        end
        if (expected.total) begin
          totals_out++;
        end else begin
          tuples_out++;
        end
        if (expected.first) begin
          first_out++;
        end
      end
    end

    // Hold a beat that is not taken, TUSER included, until the reset clears it
    if (held_valid && !u_egress.reset && !reset_ahead) begin
      if (egress_tvalid !== 1'b1) begin
        fail("egress_tvalid fell before its beat was taken");
      end else if (egress_tuser !== held_user) begin
        fail($sformatf("egress_tuser changed from %b to %b before its beat was taken", held_user, egress_tuser));
      end else if (egress_tdata !== held_data || egress_tlast !== held_last) begin
        fail("egress beat changed before it was taken");
      end else begin
        held_checks++;
      end
    end
    held_valid <= egress_tvalid && !egress_tready && rst_n;
    held_data <= egress_tdata;
    held_user <= egress_tuser;
    held_last <= egress_tlast;
  end

  // Check reset behaviour at the ports
  always @(posedge clk) begin
    cycle++;
    if (u_ingress.reset && ingress_tready) begin
      fail("ingress_tready high during reset");
    end
    if (u_egress.reset && egress_tvalid) begin
      fail("egress_tvalid high during reset");
    end
    if (!reset_centre && !reset_ahead && $isunknown({ingress_tready, egress_tvalid, egress_tuser, egress_tlast,
                                                    run_ingress, run_centre, run_egress, run_lane})) begin
      fail("control output unknown after reset");
    end
    if (!run_centre) begin
      frozen_cycles++;
    end
    if (!run_centre && u_ingress.head_parameter) begin
      parameters_in_freeze++;
    end
    if (u_ingress.u_fifo.valid[1] && ingress_fifo_peak < 2) begin
      ingress_fifo_peak = 2;
    end else if (u_ingress.u_fifo.valid[0] && ingress_fifo_peak < 1) begin
      ingress_fifo_peak = 1;
    end
    for (int k = 0; k < 3; k++) begin
      if (u_egress.u_fifo.valid[k] && egress_fifo_peak < k + 1) begin
        egress_fifo_peak = k + 1;
      end
    end
  end

  // Keep both ports closed from the first edge that samples rst_n low until the regions leave reset
  always @(posedge clk) begin
    if (closing_edges > 0) begin
      closed_checks++;
      if (ingress_tready !== 1'b0) begin
        fail($sformatf("ingress_tready %b after an edge of a reset", ingress_tready));
      end
      if (egress_tvalid !== 1'b0 || egress_tuser !== 1'b0 || egress_tlast !== 1'b0) begin
        fail($sformatf("egress_tvalid %b egress_tuser %b egress_tlast %b after an edge of a reset", egress_tvalid,
                       egress_tuser, egress_tlast));
      end
    end
    if (!rst_n && closing_edges == 0) begin
      reset_count++;
    end
    if (!rst_n) begin
      closing_edges = 3;
    end else if (closing_edges > 0) begin
      closing_edges--;
    end
  end

  // Check the tuple bus and stand in for the lanes and the scan unit
  always @(posedge clk) begin
    tuple_t expected;
    result_t result;
    if (reset_centre) begin
      reset_seen = 1'b1;
    end
    if (!reset_seen) begin
      result_valid <= 1'b0;
    end else if (reset_centre) begin
      forget_state();
      result_valid <= 1'b0;
      result_real <= 1'b0;
      result_end <= 1'b0;
      product_total_valid <= 1'b0;
      total_head_valid_q <= 1'b0;
      total_pop_q <= 1'b0;
    end else if (run_centre) begin
      run_count++;

      if (tuple_valid != (run_count >= 2 && tick_start((run_count - 2) % 40))) begin
        fail($sformatf("tuple strobe %b in run cycle %0d", tuple_valid, run_count - 1));
      end

      // Take beta and gamma in the three run cycles after a strobe of position 0, and no group elsewhere
      if (tuple_group !== 2'(group_due) || (tuple_valid && group_due != 0)) begin
        fail($sformatf("word group %0d with strobe %b, expected group %0d", tuple_group, tuple_valid, group_due));
        group_due = 0;
      end else if (group_due != 0) begin
        if (tuple_lane !== group_lane || tuple_position !== 6'd0) begin
          fail($sformatf("word group %0d on lane %0d position %0d, strobe was lane %0d position 0",
                         group_due, tuple_lane, tuple_position, group_lane));
        end
        case (group_due)
          1: begin
            group_beta[30:0] = tuple_w;
            group_beta[61:31] = tuple_id;
            group_beta[92:62] = tuple_sigma;
            // Position 0 was scheduled before its chunk's beta arrived, so give it beta c0 now
            scheduled[position_zero_slot].data[123:93] = tuple_w;
          end
          2: begin
            group_beta[123:93] = tuple_w;
            group_gamma[30:0] = tuple_id;
            group_gamma[61:31] = tuple_sigma;
          end
          default: begin
            group_gamma[92:62] = tuple_w;
            group_gamma[123:93] = tuple_id;
            if (tuple_sigma !== '0) begin
              fail($sformatf("third word of group 3 is %h, not 0", tuple_sigma));
            end
            if (group_beta !== check_beta || group_gamma !== check_gamma) begin
              fail($sformatf("chunk %0d groups give beta %h gamma %h, expected %h %h", (tick_count - 1) / 64,
                             group_beta, group_gamma, check_beta, check_gamma));
            end
            groups_checked++;
          end
        endcase
        group_due = group_due == 3 ? 0 : group_due + 1;
      end

      if (tuple_valid) begin
        if (tuple_position != 6'(tick_count % 64) || tuple_lane != 3'((tick_count / 64) % LANES)) begin
          fail($sformatf("tick %0d at position %0d lane %0d", tick_count, tuple_position, tuple_lane));
        end
        if (tuple_position == 6'd0) begin
          if (tuple_first != !check_open) begin
            fail($sformatf("first flag %b at a chunk start, product open %b", tuple_first, check_open));
          end
          group_due = 1;
          group_lane = tuple_lane;
          position_zero_slot = run_count + LATENCY;
          if (tuple_real) begin
            data_chunks++;
          end else begin
            null_chunks++;
          end
        end
        if (check_open && !tuple_real) begin
          fail("neutral position inside an open product");
        end
        if (!check_open && tuple_position != 6'd0 && tuple_real) begin
          fail("product opened inside a chunk");
        end
        if (!check_open && tuple_position != 6'd0 && !tuple_real) begin
          neutral_after_last++;
        end
        if (tuple_real) begin
          if (tuple_expect.size() == 0) begin
            fail("tuple on the bus that was never sent");
          end else begin
            expected = tuple_expect.pop_front();
            if (tuple_w !== expected.w || tuple_id !== expected.id || tuple_sigma !== expected.sigma
                || tuple_last !== expected.last) begin
              fail($sformatf("tuple %h %h %h last %b, expected %h %h %h last %b", tuple_w, tuple_id, tuple_sigma,
                             tuple_last, expected.w, expected.id, expected.sigma, expected.last));
            end
            check_beta = expected.beta;
            check_gamma = expected.gamma;
          end
          check_open = !tuple_last;
        end

        result.is_real = tuple_real;
        result.product_end = tuple_real && tuple_last;
        result.lane = tuple_lane;
        result.data = {group_beta[30:0], tuple_sigma, tuple_id, tuple_w};
        scheduled[run_count + LATENCY] = result;
        if (tuple_real && tuple_last) begin
          total_queue.push_back(total_value(model_products));
          model_products++;
        end
        tick_count++;
      end

      // Register the head and the pop at the centre, as the top does
      total_head_valid_q <= product_total_valid;
      total_head_q <= product_total;
      total_pop_q <= egress_total_pop;

      if (total_pop_q) begin
        if (total_queue.size() == 0) begin
          fail("total popped from an empty queue");
        end else begin
          void'(total_queue.pop_front());
        end
      end

      if (scheduled.exists(run_count + 1)) begin
        result = scheduled[run_count + 1];
        scheduled.delete(run_count + 1);
        result_valid <= 1'b1;
        result_real <= result.is_real;
        result_end <= result.product_end;
        result_lane <= result.lane;
        result_data <= result.data;
      end else begin
        result_valid <= 1'b0;
        result_real <= 1'b0;
        result_end <= 1'b0;
        result_data <= '0;
      end
    end
    product_total_valid <= total_queue.size() != 0;
    product_total <= (total_queue.size() != 0) ? total_queue[0] : '0;
  end

  // Wait for the block to empty
  task automatic drain(input string phase);
    longint start;
    start = cycle;
    while (send_queue.size() != 0 || ingress_tvalid || tuple_expect.size() != 0 || output_expect.size() != 0) begin
      @(posedge clk);
    end
    $display("%s: drained after %0d cycles, %0d tuples and %0d totals out, %0d null chunks, %0d frozen cycles",
             phase, cycle - start, tuples_out, totals_out, null_chunks, frozen_cycles);
  endtask

  // Hold rst_n low for a number of edges, changing it between edges
  task automatic apply_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $fatal(1, "watchdog: test did not finish in %0d cycles", WATCHDOG_CYCLES);
  end

  initial begin
    $display("ports unit test: LANES = %0d", LANES);

    // Reset, then a beat in the first cycle after reset ends
    apply_reset(8);
    send_tuple(1'b1);
    repeat (3) @(negedge clk);
    if (u_ingress.reset || !ingress_tready || !ingress_tvalid) begin
      fail($sformatf("beat not offered and ready in the first cycle after reset: reset %b ready %b valid %b",
                     u_ingress.reset, ingress_tready, ingress_tvalid));
    end
    @(negedge clk);
    if (tuples_sent != 1) begin
      fail("first beat after reset not accepted");
    end
    drain("reset");

    // Frame products of awkward lengths, with idle gaps and parameters
    ingress_valid_percent = 80;
    egress_ready_percent = 80;
    send_parameter(2'd1, 1'b0);
    send_parameter(2'd2, 1'b0);
    send_product(1);
    send_product(63);
    send_parameter(2'd1, 1'b1, 900);
    send_product(64);
    send_product(65);
    send_tuple(1'b0);
    send_parameter(2'd2, 1'b1);
    send_parameter(2'd3, 1'b1);
    send_product(99);
    send_parameter(2'd3, 1'b0, 200);
    send_product(128, 40);
    send_product(2);
    drain("framing");

    // Take parameters while an egress stall holds the block
    egress_hold = 1'b1;
    send_product(3);
    wait (egress_stall_flag == 1'b1);
    repeat (50) @(posedge clk);
    send_parameter(2'd1, 1'b1);
    send_parameter(2'd3, 1'b1);
    send_parameter(2'd2, 1'b0);
    send_parameter(2'd1, 1'b0);
    send_product(5);
    repeat (200) @(posedge clk);
    if (run_centre) begin
      fail("block ran with egress_tready held low");
    end
    egress_hold = 1'b0;
    drain("egress freeze");

    // Take parameters while an ingress stall holds the block
    send_tuple(1'b0);
    send_tuple(1'b0);
    wait (ingress_stall_flag == 1'b1);
    repeat (50) @(posedge clk);
    send_parameter(2'd1, 1'b1);
    send_parameter(2'd2, 1'b1);
    send_tuple(1'b1);
    send_product(4);
    drain("ingress freeze");
    if (parameters_in_freeze < 6) begin
      fail($sformatf("only %0d parameter beats taken during a freeze", parameters_in_freeze));
    end

    // Throttle both ports at random
    ingress_valid_percent = 60;
    egress_ready_percent = 50;
    for (int i = 0; i < 40; i++) begin
      if ($urandom_range(0, 3) == 0) begin
        send_parameter(2'($urandom_range(1, 3)), 1'($urandom_range(0, 1)), $urandom_range(0, 2) == 0 ? $urandom_range(0, 700) : 0);
      end
      send_product($urandom_range(1, 150), $urandom_range(0, 1) ? 0 : $urandom_range(5, 40));
    end
    drain("random");

    // Hold each total and first result, with one-tuple products back to back behind them
    ingress_valid_percent = 100;
    hold_edges = 1'b1;
    send_parameter(2'd1, 1'b0);
    send_product(1);
    send_product(1);
    send_product(2);
    send_product(1);
    send_product(3);
    drain("held totals and first results");
    hold_edges = 1'b0;
    if (edges_held < 10) begin
      fail($sformatf("only %0d totals and first results held", edges_held));
    end

    // Hold a result, then a total, at the egress into a reset
    egress_ready_percent = 100;
    for (int held_total = 0; held_total < 2; held_total++) begin
      egress_hold = 1'b1;
      send_product(1);
      wait (egress_tvalid && egress_tuser);
      if (held_total != 0) begin
        @(negedge clk);
        egress_hold = 1'b0;
        @(negedge clk);
        egress_hold = 1'b1;
        wait (egress_tvalid && egress_tlast);
      end
      repeat (20) @(negedge clk);
      if (egress_tvalid !== 1'b1 || egress_tuser !== (held_total == 0) || egress_tlast !== (held_total != 0)) begin
        fail($sformatf("no beat held before the reset: egress_tvalid %b tuser %b tlast %b", egress_tvalid,
                       egress_tuser, egress_tlast));
      end
      ignore_output = 1'b1;
      apply_reset(8);
      repeat (3) @(negedge clk);
      ignore_output = 1'b0;
      egress_hold = 1'b0;
      resets_held++;
      send_product(2);
      drain(held_total != 0 ? "total held into a reset" : "result held into a reset");
    end

    // Reset in mid-traffic
    egress_ready_percent = 50;
    send_product(200, 30);
    repeat (1500) @(posedge clk);
    ignore_output = 1'b1;
    apply_reset(8);
    repeat (3) @(negedge clk);
    ignore_output = 1'b0;
    send_product(70);
    drain("reset in traffic");

    $display("ports unit test: %0d tuples, %0d totals, %0d null chunks, %0d data chunks, %0d neutral positions after TLAST",
             tuples_out, totals_out, null_chunks, data_chunks, neutral_after_last);
    $display("ports unit test: %0d parameter beats taken in a freeze, FIFO peaks ingress %0d egress %0d",
             parameters_in_freeze, ingress_fifo_peak, egress_fifo_peak);
    $display("ports unit test: beta and gamma checked in the word groups of %0d chunks", groups_checked);
    $display("ports unit test: %0d first results flagged, beats held stable in %0d stalled cycles", first_out,
             held_checks);
    $display("ports unit test: ports closed after %0d edges of %0d resets, %0d of them with a beat held at the egress",
             closed_checks, reset_count, resets_held);
    if (errors == 0 && null_chunks > 0 && neutral_after_last > 0 && groups_checked > 0 && first_out > 0 &&
        held_checks > 0 && reset_count == 4 && closed_checks >= 10 * reset_count && resets_held == 2) begin
      $display("ports unit test: PASS");
    end else begin
      $fatal(1, "ports unit test: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
