// Reset at the word groups

`timescale 1ns/1ps

module pgu_word_group_tb;
  import pgu_ref_pkg::*;

`ifdef PGU_LANES
  localparam int LANES = `PGU_LANES;
`else
  localparam int LANES = 4;
`endif

  localparam int RESET_CYCLES = 8;
  localparam int FRAME_CYCLES = 40;
  localparam int CHUNK = 64;
  localparam int BUS = LANES + 1;
  localparam int HISTORY = 64;
  localparam int MAX_ERRORS = 10;
  localparam int DRAIN_TICKS = LANES * ((CHUNK * (LANES - 1)) / LANES + 2 + 64 + 42 + 64);

  // A victim product HOLD_CHUNKS before the target chunk, whose result HOLD_LENGTH drains in the tick of the
  // target's position 0
  localparam int HOLD_LENGTH = (CHUNK - DRAIN_TICKS % CHUNK) % CHUNK;
  localparam int HOLD_CHUNKS = (DRAIN_TICKS + HOLD_LENGTH) / CHUNK;

  // First chunk after the checked product has drained, which starts at chunk 1
  localparam int TARGET_BASE = (2 * CHUNK + DRAIN_TICKS) / CHUNK + 1;

  typedef enum int {
    RUNNING,
    INGRESS_FREEZE,
    EGRESS_FREEZE,
    DOUBLE_FREEZE
  } kind_t;

  typedef struct {
    kind_t kind;
    int    lane;
    int    offset;
  } case_t;

  typedef struct {
    logic [127:0] data;
    logic [1:0]   user;
    logic         last;
    longint       not_before;
  } item_t;

  // Clock
  logic clk = 0;

  always #0.3545 clk = ~clk;

  // Unit under test
  logic         rst_n = 0;
  logic [127:0] ingress_tdata = '0;
  logic [1:0]   ingress_tuser = '0;
  logic         ingress_tlast = 0;
  logic         ingress_tvalid = 0;
  logic         ingress_tready;
  logic [127:0] egress_tdata;
  logic         egress_tuser;
  logic         egress_tlast;
  logic         egress_tvalid;
  logic         egress_tready = 1;
  logic [7:0]   scan_out;

`ifdef PGU_LANES
  pgu #(
    .LANES(LANES)
  ) dut (
`else
  pgu dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .ingress_tdata  (ingress_tdata),
    .ingress_tuser  (ingress_tuser),
    .ingress_tlast  (ingress_tlast),
    .ingress_tvalid (ingress_tvalid),
    .ingress_tready (ingress_tready),
    .egress_tdata   (egress_tdata),
    .egress_tuser   (egress_tuser),
    .egress_tlast   (egress_tlast),
    .egress_tvalid  (egress_tvalid),
    .egress_tready  (egress_tready),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Run state
  // Cycle k is the one after rising edge k. Inputs for cycle k are chosen at the falling edge of cycle k - 1.
  longint      cycle = 0;
  int          errors = 0;
  string       fail_reason = "";
  bit          done = 0;
  int unsigned seed = 1;
  int          model_file;
  int          egress_file;

  stream_model model = new();
  item_t       stimulus [$];
  item_t       next_stream [$];

  logic         next_rst_n = 0;
  logic         next_tvalid = 0;
  logic [127:0] next_tdata = '0;
  logic [1:0]   next_tuser = '0;
  logic         next_tlast = 0;
  logic         next_tready = 1;

  // Reset in flight: rst_n low in cycles reset_fall to reset_fall + 7
  longint reset_fall = 0;
  longint release_cycle = RESET_CYCLES;
  int     resets_done = 0;

  // Word groups on the bus, by cycle, with index 0 at the ingress register, and the run copies
  localparam logic [2*BUS-1:0] GROUP_ONE = 1;
  logic [2*BUS-1:0] bus_history [HISTORY];
  logic [LANES+2:0] run_history [HISTORY];
  longint           first_group = -1;
  longint           group_delay = -1;

  // Checked product and victims of the reset to come
  bit     checked_done = 0;
  int     checked_beats = 0;
  bit     recording = 0;
  int     hold_product = -1;
  int     hold_after = -1;
  bit     holding = 0;
  longint hold_start = -1;
  longint held_valid = -1;
  longint egress_release = -1;
  longint beats_in = 0;
  longint beats_out = 0;

  // Cycles from a tick's pop slot to the cycle in which its result shows at the egress
  longint result_phase = -1;
  int     egress_cases = 0;
  int     skipped = 0;

  function void fail(string reason);
    errors++;
    if (fail_reason == "") fail_reason = reason;
    $display("[%0d] ERROR %s", cycle, reason);
    if (errors >= MAX_ERRORS) done = 1;
  endfunction

  // Start cycle of tick T, counted in run cycles from tick 0
  function automatic longint tick_start(longint tick);
    return FRAME_CYCLES * (tick / LANES) + (FRAME_CYCLES * (tick % LANES)) / LANES;
  endfunction

  // Cycle of group 1 of chunk c at the ingress register, with no freeze since the reset
  function automatic longint group_cycle(int chunk);
    return first_group + tick_start(longint'(CHUNK) * chunk);
  endfunction

  // Pop slot of tick T, two cycles before group 1 of a chunk's position 0
  function automatic longint slot_cycle(longint tick);
    return first_group - 2 + tick_start(tick);
  endfunction

  function automatic logic [1:0] group_at(longint at, int index);
    logic [2*BUS-1:0] bus;
    bus = bus_history[at % HISTORY];
    return bus[2*index +: 2];
  endfunction

  function automatic string show_bus(longint at);
    string text;
    text = "";
    for (int k = 0; k < BUS; k++) text = {text, $sformatf("%0d", group_at(at, k))};
    return text;
  endfunction

  // Stimulus helpers

  function automatic logic [31:0] random_word();
    case ($urandom_range(15))
      0: return 32'h0;
      1: return 32'h7800_0000;
      2: return 32'h7800_0001;
      3: return 32'hffff_ffff;
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [127:0] random_element();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic item_t beat(logic [127:0] data, logic [1:0] user, logic last, longint not_before = 0);
    item_t item;
    item.data = data;
    item.user = user;
    item.last = last;
    item.not_before = not_before;
    return item;
  endfunction

  // Product of new beta and gamma and count tuples, the tuples held back until not_before
  function automatic void push_product(ref item_t queue [$], input int count, input bit closed, input longint not_before = 0);
    queue.push_back(beat(random_element(), 2'd1, 1'($urandom), not_before));
    queue.push_back(beat(random_element(), 2'd2, 1'($urandom), not_before));
    for (int i = 0; i < count; i++) begin
      logic [31:0] w;
      logic [31:0] id;
      logic [31:0] sigma;
      id = random_word();
      sigma = random_word();
      do w = random_word();
      while (reduce_word(w) == 0 && (reduce_word(id) == 0 || reduce_word(sigma) == 0));
      queue.push_back(beat({$urandom, sigma, id, w}, 2'd0, closed && i == count - 1, not_before));
    end
  endfunction

  function automatic void write_beat(int file, logic [1:0] user, logic last, logic [127:0] data);
    $fdisplay(file, "%0d %0d %032h", user, last, data);
  endfunction

  // Port monitor
  // Sample at the falling edge, where a netlist without delays has settled, and choose the next inputs.
  always @(negedge clk) begin
    longint edge_next;
    bit in_transfer;
    bit out_transfer;
    edge_next = cycle + 1;
    in_transfer = ingress_tvalid && ingress_tready === 1;
    out_transfer = egress_tvalid === 1 && egress_tready;

    // Keep the bus groups of this cycle
    // The regions take the reset at edge 4 and leave it at edge 4 after the release. No word group may be on the
    // bus from then until group 1 of chunk 0, so that no lane can take one from before the reset.
    bus_history[cycle % HISTORY] = dut.word_group_probe.groups;
    run_history[cycle % HISTORY] = dut.word_group_probe.runs;
    if (cycle >= reset_fall + 4 && first_group < 0 && dut.word_group_probe.groups !== '0 &&
        !(cycle >= release_cycle + 4 && dut.word_group_probe.groups === GROUP_ONE))
      fail($sformatf("word group on the bus (%s) after edge %0d from the %s of rst_n", show_bus(cycle),
                     cycle < release_cycle ? cycle - reset_fall : cycle - release_cycle,
                     cycle < release_cycle ? "fall" : "rise"));
    if (first_group < 0 && cycle >= release_cycle + 4 && dut.word_group_probe.groups[1:0] == 2'd1) begin
      first_group = cycle;
      if (group_delay < 0) begin
        group_delay = first_group - release_cycle;
        $display("[%0d] group 1 of chunk 0 on the bus %0d cycles after the release", cycle, group_delay);
      end else if (first_group - release_cycle != group_delay) begin
        fail($sformatf("group 1 of chunk 0 came %0d cycles after the release, not %0d", first_group - release_cycle,
                       group_delay));
      end
    end

    // Hold both ports quiet from edge 4 of the reset to edge 3 after it
    if (edge_next >= reset_fall + 4 && edge_next <= release_cycle + 3) begin
      if (ingress_tready !== 0)
        fail($sformatf("ingress_tready %b in reset (edge %0d of %0d with rst_n low, edge %0d after it)", ingress_tready,
                       edge_next - reset_fall, RESET_CYCLES, edge_next - release_cycle));
      if (egress_tvalid !== 0)
        fail($sformatf("egress_tvalid %b in reset (edge %0d of %0d with rst_n low, edge %0d after it)", egress_tvalid,
                       edge_next - reset_fall, RESET_CYCLES, edge_next - release_cycle));
      in_transfer = 0;
      out_transfer = 0;
    end
    if (edge_next == release_cycle + 4 && ingress_tready !== 1)
      fail($sformatf("ingress_tready %b at edge 3 after the release", ingress_tready));

    // Check each egress beat against the reference, those of edges 1 to 3 of a reset included
    if (out_transfer) begin
      beats_out++;
      if (model.expected.size() == 0) begin
        fail($sformatf("unexpected egress beat: data %s user %0d last %0d", show(egress_tdata), egress_tuser,
                       egress_tlast));
      end else begin
        beat_t expect_beat;
        expect_beat = model.expected.pop_front();
        if (egress_tdata !== expect_beat.data || egress_tuser !== expect_beat.user ||
            egress_tlast !== expect_beat.last)
          fail($sformatf("egress beat of product %0d, %s %0d: expected %s user %0d last %0d, got %s user %0d last %0d",
                         expect_beat.product, expect_beat.last ? "total of" : "result", expect_beat.index,
                         show(expect_beat.data), expect_beat.user, expect_beat.last, show(egress_tdata),
                         egress_tuser, egress_tlast));
        if (expect_beat.product == 0) begin
          write_beat(egress_file, 2'(egress_tuser), egress_tlast, egress_tdata);
          checked_beats++;
          if (expect_beat.last) checked_done = 1;
        end

        // Measure where results show within their tick, from the checked product at chunk 1
        if (expect_beat.product == 0 && !expect_beat.last) begin
          longint phase;
          phase = cycle - slot_cycle(CHUNK + DRAIN_TICKS + expect_beat.index);
          if (result_phase < 0) begin
            result_phase = phase;
            $display("[%0d] results show at the egress %0d cycles after the pop slot of their tick", cycle, phase);
          end else if (phase != result_phase) begin
            fail($sformatf("result %0d of the checked product showed %0d cycles after the pop slot of its tick, not %0d",
                           expect_beat.index, phase, result_phase));
          end
        end

        // Hold the egress after the chosen result of the victim
        if (expect_beat.product == hold_product && expect_beat.index == hold_after && !expect_beat.last) begin
          next_tready = 0;
          holding = 1;
          hold_start = edge_next;
        end
      end
    end

    // Note the cycle in which the held beat arrives
    if (holding && held_valid < 0 && egress_tvalid === 1 && cycle >= hold_start) held_valid = cycle;

    // Take the ingress beat, unless it arrives in edges 1 to 3 of a reset
    if (in_transfer) begin
      beats_in++;
      if (edge_next > reset_fall + 3) begin
        model.accept(ingress_tdata, ingress_tuser, ingress_tlast);
        if (recording) write_beat(model_file, ingress_tuser, ingress_tlast, ingress_tdata);
        if (ingress_tuser == 0 && ingress_tlast) recording = 0;
      end
      if (edge_next == release_cycle + 4)
        $display("[%0d] first beat after the reset taken at edge 4", cycle);
    end

    // Release the egress in a double freeze
    if (holding && edge_next == egress_release) next_tready = 1;

    // Start the reset
    if (edge_next == reset_fall) next_rst_n = 0;
    if (edge_next == release_cycle) next_rst_n = 1;

    // Drop the stream before the reset once edge 3 has passed, and offer the next product through the reset
    if (edge_next == reset_fall) stimulus.delete();
    if (cycle == reset_fall + 2) begin
      model.clear();
      stimulus = next_stream;
      next_stream.delete();
      next_tvalid = 0;
      next_tready = 1;
      holding = 0;
      egress_release = -1;
      first_group = -1;
      recording = 1;
    end

    // Present the next beat and hold it until taken
    if (in_transfer || !next_tvalid || cycle == reset_fall + 2) begin
      if (stimulus.size() != 0 && edge_next >= stimulus[0].not_before) begin
        item_t item;
        item = stimulus.pop_front();
        next_tvalid = 1;
        next_tdata = item.data;
        next_tuser = item.user;
        next_tlast = item.last;
      end else begin
        next_tvalid = 0;
        next_tdata = {$urandom, $urandom, $urandom, $urandom};
        next_tuser = 2'($urandom);
        next_tlast = 1'($urandom);
      end
    end
  end

  // Apply the inputs chosen for this cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= next_rst_n;
    ingress_tvalid <= next_tvalid;
    ingress_tdata <= next_tdata;
    ingress_tuser <= next_tuser;
    ingress_tlast <= next_tlast;
    egress_tready <= next_tready;
  end

  // Sequence helpers

  task automatic wait_cycle(longint at);
    while (!done && cycle < at) @(negedge clk);
  endtask

  // Groups that running registers show i cycles after group 1 reached the ingress register
  function automatic logic [2*BUS-1:0] running_bus(longint i);
    logic [2*BUS-1:0] bus;
    bus = '0;
    for (int k = 0; k < BUS; k++)
      if (i - k >= 0 && i - k <= 2) bus[2*k +: 2] = 2'(i - k + 1);
    return bus;
  endfunction

  // Find group 1 of chunk 0 after the release
  task automatic find_groups();
    wait_cycle(release_cycle + 1);
    while (!done && first_group < 0) @(negedge clk);
  endtask

  // Run the checked product after a reset, set up the victims and aim the next reset
  task automatic run_interval(case_t next);
    int target;
    bit starving;
    longint group_target;
    longint starved_slot;
    longint expected_valid;
    longint held_edge;
    longint fall;
    longint first_held;
    longint frozen_end;
    int     held_edges;
    bit     shown;
    string  state;

    // Starve the ingress at position 1 of the target chunk
    // The target chunk opens a product with one tuple and no TLAST. The stall condition rises two cycles before the
    // next pop slot, so the freeze holds the registers as they were in that slot.
    target = TARGET_BASE + ((next.lane - TARGET_BASE % LANES) + LANES) % LANES;
    group_target = group_cycle(target);
    starved_slot = slot_cycle(longint'(CHUNK) * target + 1);
    starving = next.kind == INGRESS_FREEZE || next.kind == DOUBLE_FREEZE;
    hold_product = -1;
    held_valid = -1;
    held_edge = -1;
    if (next.kind == INGRESS_FREEZE) held_edge = starved_slot + 1;

    // Pick the egress hold: the victim's result that drains in the tick before the target's position 0 or in
    // that tick, or the total behind it. The held beat shows result_phase cycles after its pop slot, one more for
    // a total, and the freeze holds the registers as they were two cycles later. An egress freeze must hold a
    // word group on the bus. In a double freeze the beat must show no earlier than four cycles before the
    // starved slot, so that both stall conditions are raised in the held state, and no later than that slot.
    if (next.kind == EGRESS_FREEZE || next.kind == DOUBLE_FREEZE) begin
      int options [$];
      if (result_phase < 0) begin
        fail("no result phase measured before the first egress freeze");
        return;
      end
      for (int tick = -1; tick <= 0; tick++)
        for (int total = 0; total <= 1; total++) begin
          longint arrival;
          bit fits;
          arrival = slot_cycle(longint'(CHUNK) * target + tick) + result_phase + total;
          if (next.kind == EGRESS_FREEZE)
            fits = arrival + 2 >= group_target && arrival + 2 <= group_target + LANES + 2;
          else
            fits = arrival >= starved_slot - 4 && arrival <= starved_slot;
          if (fits && HOLD_LENGTH + tick - 1 + total >= 0) options.push_back(2 * tick + total);
        end
      if (options.size() == 0) begin
        if (next.kind == EGRESS_FREEZE)
          $display("[%0d] %s, lane %0d, offset %0d: skipped, no egress hold freezes the bus on a word group", cycle,
                   next.kind.name(), next.lane, next.offset);
        else
          $display("[%0d] %s, lane %0d, offset %0d: skipped, no egress hold meets the ingress freeze", cycle,
                   next.kind.name(), next.lane, next.offset);
        skipped++;
        return;
      end
      begin
        int option;
        int tick;
        int total;
        int index;
        option = options[egress_cases % options.size()];
        egress_cases++;
        total = option & 1;
        tick = (option - total) / 2;
        index = HOLD_LENGTH + tick;
        push_product(stimulus, index + 1, 1, group_cycle(target - HOLD_CHUNKS - 1));
        hold_product = 1;
        hold_after = index - 1 + total;
        expected_valid = slot_cycle(longint'(CHUNK) * target + tick) + result_phase + total;
        held_edge = expected_valid + 3;
        if (next.kind == DOUBLE_FREEZE && held_edge > starved_slot + 1) held_edge = starved_slot + 1;
        if (total)
          $display("[%0d] %s: egress held on the total after result %0d, drained in tick %0d of chunk %0d", cycle,
                   next.kind.name(), index, tick, target);
        else
          $display("[%0d] %s: egress held on result %0d, drained in tick %0d of chunk %0d", cycle, next.kind.name(),
                   index, tick, target);
        if (next.kind == DOUBLE_FREEZE) egress_release = held_edge + 1;
      end
    end
    push_product(stimulus, starving ? 1 : CHUNK, !starving, group_cycle(target - 1));

    // Aim the reset so that the regions take it at the edge after cycle fall + 3
    // A double freeze releases the egress after two held edges and stays frozen by the starved ingress.
    if (next.kind == RUNNING) fall = group_target + next.offset;
    else fall = held_edge + next.offset - 4;
    if (fall < cycle + 2) begin
      fail($sformatf("%s reset at offset %0d comes too late to aim", next.kind.name(), next.offset));
      return;
    end
    wait_cycle(fall - 2);
    if (!checked_done)
      fail($sformatf("checked product not drained before the reset (%0d of %0d beats)", checked_beats, CHUNK + 1));

    // Queue the next checked product to be offered through the reset
    push_product(next_stream, CHUNK, 1);
    reset_fall = fall;
    release_cycle = fall + RESET_CYCLES;
    checked_done = 0;
    checked_beats = 0;
    wait_cycle(fall + 4);

    // Find where the freeze lands with this reset
    // The egress port closes at the first edge of the reset, so an egress condition needs its beat at the port
    // by cycle fall and ends in cycle fall + 1, and the run copies are set again in cycle fall + 3. The starved
    // ingress keeps its condition until the regions take the reset at edge fall + 4.
    shown = hold_product >= 0 && expected_valid <= fall;
    first_held = fall + 100;
    if (shown) first_held = expected_valid + 3;
    if (starving && starved_slot + 1 < first_held) first_held = starved_slot + 1;
    frozen_end = (starving && first_held - 1 >= starved_slot - 2) ? fall + 3 : fall + 2;
    held_edges = 0;
    for (longint edge_number = first_held; edge_number <= fall + 3 && edge_number <= frozen_end + 1; edge_number++)
      held_edges++;

    // Check that the reset met the bus and the run copies as aimed
    // Cycle fall + 3 is the last one before the regions take the reset.
    for (longint at = group_target - 1; at <= fall + 3; at++) begin
      longint moved;
      bit frozen;
      moved = at < first_held - 1 ? at : first_held - 1;
      frozen = at >= first_held - 1 && at <= frozen_end;
      if (bus_history[at % HISTORY] !== running_bus(moved - group_target))
        fail($sformatf("%s, offset %0d: bus %s in cycle %0d after group 1 of chunk %0d, not %s", next.kind.name(),
                       next.offset, show_bus(at), at - group_target, target, show_running(moved - group_target)));
      if (run_history[at % HISTORY] !== (frozen ? '0 : '1))
        fail($sformatf("%s, offset %0d: run copies %b in cycle %0d after group 1 of chunk %0d, expected all %s",
                       next.kind.name(), next.offset, run_history[at % HISTORY], at - group_target, target,
                       frozen ? "clear" : "set"));
    end
    if (hold_product >= 0 && shown && held_valid != expected_valid)
      fail($sformatf("held egress beat showed %0d cycles after group 1, not %0d", held_valid - group_target,
                     expected_valid - group_target));
    if (hold_product >= 0 && !shown && held_valid >= 0)
      fail($sformatf("held egress beat showed %0d cycles after group 1, after the port closed in cycle %0d",
                     held_valid - group_target, fall + 1 - group_target));

    // Report the bus around the reset
    if (frozen_end >= fall + 3 && first_held <= fall + 4) state = "frozen";
    else state = "running";
    if (hold_product >= 0 && shown) state = {state, ", held egress beat shown"};
    if (hold_product >= 0 && !shown) state = {state, ", held egress beat cleared"};
    wait_cycle(release_cycle + 4);
    $display("[%0d] reset %0d, %s, lane %0d, offset %0d: rst_n low from cycle %0d after group 1, bus %s there and %s as the regions took it after %0d held edges, %s",
             cycle, resets_done + 1, next.kind.name(), next.lane, next.offset, fall - group_target, show_bus(fall),
             show_bus(fall + 3), held_edges, state);
    resets_done++;
  endtask

  function automatic string show_running(longint i);
    string text;
    logic [2*BUS-1:0] bus;
    bus = running_bus(i);
    text = "";
    for (int k = 0; k < BUS; k++) text = {text, $sformatf("%0d", bus[2*k +: 2])};
    return text;
  endfunction

  // Test sequence
  initial begin
    case_t cases [$];
    case_t one;
    int frozen_offsets [$];
    string only;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("only=%s", only)) only = "";
    model_file = $fopen("word_groups_in.txt", "w");
    egress_file = $fopen("word_groups_out.txt", "w");
    $display("reset at the word groups, seed %0d, %0d lanes", seed, LANES);
    if ($bits(dut.word_group_probe.groups) != 2 * BUS)
      fail($sformatf("the probe reads %0d group bits, not %0d", $bits(dut.word_group_probe.groups), 2 * BUS));

    // Plan the resets while running: every cycle from one before group 1 to the last group at the last lane
    if (only == "" || only == "running")
      for (int lane = 0; lane < LANES; lane++)
        for (int offset = -4; offset <= LANES + 2; offset++) begin
          one.kind = RUNNING;
          one.lane = lane;
          one.offset = offset;
          cases.push_back(one);
        end

    // Plan the resets in a freeze, from the last edge that moves to deep in the freeze
    frozen_offsets = '{-1, 0, 1, 2, 3, 4, 30};
    for (int kind = INGRESS_FREEZE; kind <= DOUBLE_FREEZE; kind++)
      if (only == "" || only == "frozen")
        foreach (frozen_offsets[i]) begin
          one.kind = kind_t'(kind);
          one.lane = (i + kind) % LANES;
          one.offset = frozen_offsets[i];
          cases.push_back(one);
        end

    // Offer the first checked product through the reset from the start
    push_product(next_stream, CHUNK, 1);

    if (cases.size() == 0) fail({"no resets planned for +only=", only});
    foreach (cases[i]) begin
      find_groups();
      run_interval(cases[i]);
      if (done) break;
    end

    // Check the last product, then look for stray beats
    find_groups();
    while (!done && !checked_done) @(negedge clk);
    wait_cycle(cycle + 100);

    $display("[%0d] %0d resets, %0d skipped, %0d beats in, %0d beats out", cycle, resets_done, skipped, beats_in,
             beats_out);
    if (resets_done + skipped != cases.size())
      fail($sformatf("%0d of %0d planned resets run, %0d skipped", resets_done, cases.size(), skipped));
    done = 1;
  end

  always @(posedge clk)
    if (done) $finish;

  final begin
    $fclose(model_file);
    $fclose(egress_file);
    if (fail_reason != "") begin
      $error("%s", fail_reason);
      $display("BENCH FAIL %s", fail_reason);
    end else if (!done) begin
      $error("run ended early");
      $display("BENCH FAIL run ended early");
    end else begin
      $display("BENCH PASS");
    end
  end

endmodule
