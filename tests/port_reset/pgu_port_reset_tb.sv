// Port reset testbench

`timescale 1ns / 1ps

module pgu_port_reset_tb;
  import pgu_ref_pkg::*;

  parameter int LANES = 4;

  localparam int RESET_EDGES = 8;
  localparam int RESULT_CYCLES = 30000;
  localparam int QUIET_CYCLES = 2000;
  localparam longint WATCHDOG_CYCLES = 200000;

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

  string        test_case = "ingress_edge3";
  int           errors = 0;
  longint       cycle = 0;
  stream_model  model = new();

  // Edges of the current or last reset, counted as they sample rst_n
  int           low_edges = 0;
  int           high_edges = 0;
  bit           reset_seen = 1'b0;
  int           closed_checks = 0;
  int           resets = 0;
  int           ready_rises = 0;

  // Source and sink state
  beat_t        send_queue [$];
  bit           taken = 1'b0;
  int           beats_taken = 0;
  string        taken_at = "";
  string        first_taken_at = "no edge";
  int           results_out = 0;
  int           totals_out = 0;

  task automatic fail(input string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
  endtask

  function automatic string beat_kind(input bit total);
    string kind;
    kind = "result";
    if (total) begin
      kind = "total";
    end
    return kind;
  endfunction

  function automatic string edge_name(input bit low, input int count);
    return low ? $sformatf("edge %0d of the reset", count) : $sformatf("edge %0d after the release", count);
  endfunction

  // Check the ports and take the transfers at each edge
  always @(posedge clk) begin
    bit after_reset_edge;
    bit first_low;
    int current_edge;
    cycle++;

    // Values seen here were set at the previous edge
    after_reset_edge = low_edges > 0 && high_edges == 0;
    if (after_reset_edge || (reset_seen && high_edges >= 1 && high_edges <= 2)) begin
      closed_checks++;
      if (ingress_tready !== 1'b0) begin
        fail($sformatf("ingress_tready %b after %s", ingress_tready,
                       edge_name(after_reset_edge, after_reset_edge ? low_edges : high_edges)));
      end
      if (egress_tvalid !== 1'b0 || egress_tuser !== 1'b0 || egress_tlast !== 1'b0) begin
        fail($sformatf("egress_tvalid %b egress_tuser %b egress_tlast %b after %s", egress_tvalid, egress_tuser,
                       egress_tlast, edge_name(after_reset_edge, after_reset_edge ? low_edges : high_edges)));
      end
    end
    if (reset_seen && high_edges == 3) begin
      if (ingress_tready !== 1'b1) begin
        fail("ingress_tready did not rise at edge 3 after the release");
      end else begin
        ready_rises++;
      end
    end

    // Number this edge
    first_low = !rst_n && (low_edges == 0 || high_edges != 0);
    if (!rst_n) begin
      current_edge = first_low ? 1 : low_edges + 1;
    end else begin
      current_edge = high_edges + 1;
    end

    // Take an ingress transfer into the reference, and note the edge
    if (ingress_tvalid && ingress_tready) begin
      taken = 1'b1;
      beats_taken++;
      taken_at = edge_name(!rst_n, current_edge);
      if (beats_taken == 1) begin
        first_taken_at = taken_at;
      end
      $display("[%0d] beat taken, tuser %0d tlast %0d, at %s", cycle, ingress_tuser, ingress_tlast, taken_at);
      if ((!rst_n && current_edge >= 2) || (rst_n && reset_seen && current_edge <= 3)) begin
        fail($sformatf("beat taken at %s, which the reset drops", taken_at));
      end
      model.accept(ingress_tdata, ingress_tuser, ingress_tlast);
    end

    // Check each egress transfer against the reference
    if (egress_tvalid && egress_tready) begin
      if (model.expected.size() == 0) begin
        fail($sformatf("unexpected egress beat %s user %0d last %0d", show(egress_tdata), egress_tuser,
                       egress_tlast));
      end else begin
        pgu_ref_pkg::beat_t expected;
        expected = model.expected.pop_front();
        if (egress_tdata !== expected.data || egress_tuser !== expected.user || egress_tlast !== expected.last) begin
          fail($sformatf("egress beat %s user %0d last %0d, expected %s user %0d last %0d", show(egress_tdata),
                         egress_tuser, egress_tlast, show(expected.data), expected.user, expected.last));
        end
        if (expected.last) begin
          totals_out++;
        end else begin
          results_out++;
        end
        $display("[%0d] egress %s, user %0d last %0d", cycle, beat_kind(expected.last), egress_tuser,
                 egress_tlast);
      end
    end

    // Drop what the reference held before the reset at its first edge, and count the edges
    if (first_low) begin
      model.clear();
      resets++;
      low_edges = 0;
    end
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      high_edges++;
    end

    if (cycle >= WATCHDOG_CYCLES) begin
      $display("[%0d] ERROR watchdog", cycle);
      $display("port reset: %s: FAIL, %0d errors", test_case, errors + 1);
      $finish;
    end
  end

  // Step to the next falling edge and update the source, which holds a beat until it is taken
  task automatic step();
    @(negedge clk);
    if (taken) begin
      taken = 1'b0;
      ingress_tvalid = 1'b0;
    end
    if (!ingress_tvalid && send_queue.size() != 0) begin
      beat_t beat;
      beat = send_queue.pop_front();
      ingress_tdata = beat.data;
      ingress_tuser = beat.user;
      ingress_tlast = beat.last;
      ingress_tvalid = 1'b1;
    end else if (!ingress_tvalid) begin
      ingress_tdata = {$urandom, $urandom, $urandom, $urandom};
      ingress_tuser = 2'($urandom);
      ingress_tlast = 1'($urandom);
    end
  endtask

  task automatic steps(input int count);
    repeat (count) step();
  endtask

  function automatic beat_t tuple_beat(input logic last);
    beat_t beat;
    beat.data = {$urandom, 1'b0, 31'($urandom), 1'b0, 31'($urandom), 1'b0, 31'($urandom)};
    beat.user = 2'd0;
    beat.last = last;
    return beat;
  endfunction

  function automatic beat_t parameter_beat(input logic [1:0] user);
    beat_t beat;
    beat.data = {1'b0, 31'($urandom), 1'b0, 31'($urandom), 1'b0, 31'($urandom), 1'b0, 31'($urandom)};
    beat.user = user;
    beat.last = 1'b0;
    return beat;
  endfunction

  // Hold rst_n low for a number of edges, from the next falling edge
  task automatic reset_for(input int length);
    rst_n = 1'b0;
    steps(length);
    rst_n = 1'b1;
  endtask

  // Wait for every expected beat, then for a quiet spell
  task automatic drain(input string phase);
    longint start;
    start = cycle;
    while ((model.expected.size() != 0 || send_queue.size() != 0 || ingress_tvalid) &&
           cycle - start < RESULT_CYCLES) begin
      step();
    end
    if (model.expected.size() != 0) begin
      fail($sformatf("%s: %0d expected egress beats missing after %0d cycles", phase, model.expected.size(),
                     cycle - start));
    end
    steps(QUIET_CYCLES);
    $display("[%0d] %s: %0d results and %0d totals out", cycle, phase, results_out, totals_out);
  endtask

  // Power up with rst_n low, and wait for the ports to open
  task automatic power_up();
    rst_n = 1'b0;
    steps(RESET_EDGES);
    rst_n = 1'b1;
    steps(10);
    if (ingress_tready !== 1'b1 || egress_tvalid !== 1'b0) begin
      fail($sformatf("ports after the power-up reset: ingress_tready %b egress_tvalid %b", ingress_tready,
                     egress_tvalid));
    end
  endtask

  // Offer one tuple only in the cycle that ends at the given edge of an 8-edge reset, and hold it until taken
  task automatic ingress_offer(input int offer_edge);
    beat_t beat;
    steps(200);
    if (ingress_tready !== 1'b1 || egress_tvalid !== 1'b0) begin
      fail("block not idle with ingress_tready high before the reset");
    end
    $display("[%0d] reset of %0d edges, one tuple offered from the cycle that ends at edge %0d", cycle, RESET_EDGES,
             offer_edge);
    rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= RESET_EDGES; edge_count++) begin
      step();
      if (edge_count == offer_edge - 1) begin
        beat = tuple_beat(1'b1);
        ingress_tdata = beat.data;
        ingress_tuser = beat.user;
        ingress_tlast = beat.last;
        ingress_tvalid = 1'b1;
      end
    end
    rst_n = 1'b1;
    while (beats_taken == 0 && cycle < 1000) begin
      step();
    end
    if (beats_taken == 0) begin
      fail("tuple never taken");
    end else if (taken_at != "edge 4 after the release") begin
      fail($sformatf("tuple taken at %s, expected at edge 4 after the release", taken_at));
    end
    drain("one-tuple product");
    if (results_out != 1 || totals_out != 1) begin
      fail($sformatf("%0d results and %0d totals for the tuple, expected one of each", results_out, totals_out));
    end
  endtask

  // Hold a result, or a total, at the egress through a reset, then send a product after it
  task automatic egress_hold(input bit hold_total);
    send_queue.push_back(parameter_beat(2'd1));
    send_queue.push_back(parameter_beat(2'd2));
    send_queue.push_back(tuple_beat(1'b1));
    while (!(egress_tvalid && egress_tuser) && cycle < RESULT_CYCLES) begin
      step();
    end
    if (hold_total) begin
      egress_tready = 1'b1;
      step();
      egress_tready = 1'b0;
      while (!(egress_tvalid && egress_tlast) && cycle < RESULT_CYCLES) begin
        step();
      end
    end
    steps(20);
    if (egress_tvalid !== 1'b1 || egress_tuser !== !hold_total || egress_tlast !== hold_total) begin
      fail($sformatf("no %s held at the egress before the reset: egress_tvalid %b tuser %b tlast %b",
                     beat_kind(hold_total), egress_tvalid, egress_tuser, egress_tlast));
    end
    $display("[%0d] %s held with egress_tready low, tuser %b tlast %b, reset of %0d edges", cycle,
             beat_kind(hold_total), egress_tuser, egress_tlast, RESET_EDGES);
    reset_for(RESET_EDGES);
    steps(3);
    egress_tready = 1'b1;
    steps(100);
    send_queue.push_back(tuple_beat(1'b1));
    drain("one-tuple product after the reset");
  endtask

  initial begin
    void'($value$plusargs("case=%s", test_case));
    $display("port reset: %s, LANES = %0d", test_case, LANES);
    egress_tready = 1'b0;

    case (test_case)
      "power_up": begin
        // Hold the design's assertions until the reset has reached every region, because the registers start
        // from random values and the checks would fire on them.
        $assertoff(0, dut);
        #0.1;
        $display("[%0d] start: ingress_tready %b egress_tvalid %b egress_tuser %b egress_tlast %b, egress FIFO %b",
                 cycle, ingress_tready, egress_tvalid, egress_tuser, egress_tlast, dut.u_egress.u_fifo.valid);
        power_up();
        $asserton(0, dut);
        egress_tready = 1'b1;
        send_queue.push_back(tuple_beat(1'b1));
        drain("one-tuple product after power-up");
        if (results_out != 1 || totals_out != 1) begin
          fail($sformatf("%0d results and %0d totals, expected one of each", results_out, totals_out));
        end
      end
      "ingress_edge2": begin
        power_up();
        egress_tready = 1'b1;
        ingress_offer(2);
      end
      "ingress_edge3": begin
        power_up();
        egress_tready = 1'b1;
        ingress_offer(3);
      end
      "egress_result": begin
        power_up();
        egress_hold(1'b0);
        if (results_out != 1 || totals_out != 1) begin
          fail($sformatf("%0d results and %0d totals, expected only those of the product after the reset",
                         results_out, totals_out));
        end
      end
      "egress_total": begin
        power_up();
        egress_hold(1'b1);
        if (results_out != 2 || totals_out != 1) begin
          fail($sformatf("%0d results and %0d totals, expected the held product's result and the next product",
                         results_out, totals_out));
        end
      end
      default: begin
        fail($sformatf("unknown case %s", test_case));
      end
    endcase

    $display("port reset: %s: %0d resets, %0d closed port checks, ingress_tready rose at edge 3 after %0d releases",
             test_case, resets, closed_checks, ready_rises);
    $display("port reset: %s: first beat taken at %s, %0d results and %0d totals", test_case, first_taken_at,
             results_out, totals_out);
    if (errors == 0 && resets > 0 && closed_checks == resets * (RESET_EDGES + 2)) begin
      $display("port reset: %s: PASS", test_case);
    end else begin
      $display("port reset: %s: FAIL, %0d errors", test_case, errors);
    end
    $finish;
  end

endmodule
