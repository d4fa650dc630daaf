// Throughput testbench for beats between tuples

`timescale 1ns / 1ps

module pgu_throughput_tb;
  import pgu_ref_pkg::*;

  parameter int LANES = 4;

  localparam int RESET_EDGES = 8;
  localparam int FRAME_CYCLES = 40;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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
  logic [7:0]   scan_out;

  // Clock at 709 ps
  always begin
    #0.354 clk = 1'b1;
    #0.355 clk = 1'b0;
  end

  pgu #(
    .LANES(LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ingress_tdata (ingress_tdata),
    .ingress_tuser (ingress_tuser),
    .ingress_tlast (ingress_tlast),
    .ingress_tvalid(ingress_tvalid),
    .ingress_tready(ingress_tready),
    .egress_tdata  (egress_tdata),
    .egress_tuser  (egress_tuser),
    .egress_tlast  (egress_tlast),
    .egress_tvalid (egress_tvalid),
    .egress_tready (egress_tready),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  typedef struct {
    logic [127:0] data;
    logic [1:0]   user;
    logic         last;
  } beat_t;

  // Stream shape, from plusargs
  string        name = "dropped";
  int           products = 1;
  int           length = 4096;
  string        kind = "dropped";
  int           extra = 1;
  int           every = 1;
  int           check_rate = 1;

  int           errors = 0;
  longint       cycle = 0;
  longint       watchdog_cycles = 0;
  bit           streaming = 1'b0;
  bit           done = 1'b0;
  stream_model  model = new();
  beat_t        send_queue [$];

  longint       beats_in = 0;
  longint       tuples_in = 0;
  longint       results_out = 0;
  longint       totals_out = 0;
  longint       window_start_cycle = -1;
  longint       window_end_cycle = -1;
  longint       first_result_cycle = -1;
  longint       last_result_cycle = -1;
  longint       frozen_cycles = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("[%0d] ERROR %s", cycle, message);
    end
  endtask

  function automatic logic [127:0] random_element();
    return {1'b0, 31'($urandom), 1'b0, 31'($urandom), 1'b0, 31'($urandom), 1'b0, 31'($urandom)};
  endfunction

  function automatic void push(input logic [127:0] data, input logic [1:0] user, input logic last);
    beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    send_queue.push_back(beat);
  endfunction

  // Build the stream: beta and gamma, then the products with their extra beats between tuples
  function automatic void build_stream();
    push(random_element(), 2'd1, 1'b0);
    push(random_element(), 2'd2, 1'b0);
    for (int product = 0; product < products; product++) begin
      for (int index = 1; index <= length; index++) begin
        logic [127:0] words;
        words = random_element();
        push({$urandom, words[95:0]}, 2'd0, index == length);
        if (index == length || index % every != 0) begin
          continue;
        end
        case (kind)
          "next": begin
            if (product < products - 1) begin
              push(random_element(), 2'd1, 1'b0);
              push(random_element(), 2'd2, 1'b0);
            end
          end
          "beta": begin
            repeat (extra) push(random_element(), 2'd1, 1'b0);
          end
          "gamma": begin
            repeat (extra) push(random_element(), 2'd2, 1'b0);
          end
          "mixed": begin
            for (int k = 0; k < extra; k++) begin
              push(random_element(), 2'(1 + k % 3), 1'($urandom));
            end
          end
          default: begin
            repeat (extra) push({$urandom, $urandom, $urandom, $urandom}, 2'd3, 1'($urandom));
          end
        endcase
      end
    end
  endfunction

  // Offer a beat in every cycle, take both ports' transfers and check the egress against the reference
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && !dut.run_centre) begin
      frozen_cycles++;
    end

    if (ingress_tvalid && ingress_tready) begin
      model.accept(ingress_tdata, ingress_tuser, ingress_tlast);
      beats_in++;
      if (ingress_tuser == 2'd0) begin
        tuples_in++;
        if (tuples_in == 65) begin
          window_start_cycle = cycle;
        end
        if (tuples_in == longint'(products) * length - 63) begin
          window_end_cycle = cycle;
        end
      end
      void'(send_queue.pop_front());
    end
    if (streaming && send_queue.size() != 0) begin
      ingress_tvalid <= 1'b1;
      ingress_tdata <= send_queue[0].data;
      ingress_tuser <= send_queue[0].user;
      ingress_tlast <= send_queue[0].last;
    end else begin
      ingress_tvalid <= 1'b0;
    end

    if (egress_tvalid && egress_tready) begin
      if (model.expected.size() == 0) begin
        fail($sformatf("unexpected egress beat %s user %0d last %0d", show(egress_tdata), egress_tuser,
                       egress_tlast));
      end else begin
        pgu_ref_pkg::beat_t expected;
        expected = model.expected.pop_front();
        if (egress_tdata !== expected.data || egress_tuser !== expected.user || egress_tlast !== expected.last) begin
          fail($sformatf("product %0d beat %0d: %s user %0d last %0d, expected %s user %0d last %0d",
                         expected.product, expected.index, show(egress_tdata), egress_tuser, egress_tlast,
                         show(expected.data), expected.user, expected.last));
        end
        if (expected.last) begin
          totals_out++;
        end else begin
          results_out++;
          if (first_result_cycle < 0) begin
            first_result_cycle = cycle;
          end
          last_result_cycle = cycle;
        end
      end
    end

    if (streaming && send_queue.size() == 0 && !ingress_tvalid && model.expected.size() == 0 && !model.open) begin
      done = 1'b1;
    end
    if (cycle >= watchdog_cycles && watchdog_cycles != 0 && !done) begin
      fail($sformatf("watchdog: %0d beats in, %0d results and %0d totals out, %0d expected pending", beats_in,
                     results_out, totals_out, model.expected.size()));
      done = 1'b1;
    end
  end

  // Give the cycles per tuple over a number of intervals, and check them against full rate
  task automatic check(input string port, input string unit, input longint intervals, input longint span);
    longint lowest;
    longint highest;
    real rate;
    lowest = intervals * FRAME_CYCLES / LANES;
    highest = (intervals * FRAME_CYCLES + LANES - 1) / LANES;
    rate = intervals > 0 ? real'(span) / real'(intervals) : 0.0;
    $display("throughput: %s, %0d cycles for %0d %ss, %0d to %0d at full rate", port, span, intervals, unit, lowest,
             highest);
    $display("FIGURE %s_cycles_per_tuple %.3f", port, rate);
    if (intervals < 1) begin
      fail($sformatf("%s: too few %ss to measure", port, unit));
    end else if (check_rate != 0 && (span < lowest || span > highest)) begin
      fail($sformatf("%s: %.3f cycles per tuple, %0d cycles where full rate gives %0d to %0d", port, rate, span,
                     lowest, highest));
    end
  endtask

  initial begin
    void'($value$plusargs("name=%s", name));
    void'($value$plusargs("products=%d", products));
    void'($value$plusargs("length=%d", length));
    void'($value$plusargs("kind=%s", kind));
    void'($value$plusargs("extra=%d", extra));
    void'($value$plusargs("every=%d", every));
    void'($value$plusargs("check_rate=%d", check_rate));
    if (every < 1) begin
      every = 1;
    end

    build_stream();
    watchdog_cycles = longint'(send_queue.size()) * (FRAME_CYCLES / LANES + 2) + 30000;
    $display("throughput: %s, LANES = %0d, %0d products of %0d tuples, %0d %s beats after every %0d tuples, %0d beats",
             name, LANES, products, length, kind == "next" ? 2 : extra, kind, every, send_queue.size());

    // Reset, then offer beats from the first cycle after it with egress_tready high throughout
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;
    egress_tready = 1'b1;
    streaming = 1'b1;
    wait (done);

    // Measure at the ingress from the first tuple of the second chunk to the first tuple of the last chunk
    // The first tuples are taken early while the first one waits for a chunk start, and the window spans whole
    // chunks so that a pattern of extra beats that repeats every 64 tuples or fewer is counted in full.
    check("ingress", "tuple", longint'(products) * length - 128, window_end_cycle - window_start_cycle);

    // Measure at the egress from the first to the last result, as the bench's workload run does
    check("egress", "result", results_out - 1, last_result_cycle - first_result_cycle);
    $display("throughput: %0d beats and %0d tuples in, %0d results and %0d totals out, %0d frozen cycles", beats_in,
             tuples_in, results_out, totals_out, frozen_cycles);

    if (results_out != longint'(products) * length || totals_out != products) begin
      fail($sformatf("%0d results and %0d totals, expected %0d and %0d", results_out, totals_out,
                     longint'(products) * length, products));
    end
    if (errors == 0) begin
      $display("throughput: %s: PASS", name);
    end else begin
      $display("throughput: %s: FAIL, %0d errors", name, errors);
    end
    $finish;
  end

endmodule
