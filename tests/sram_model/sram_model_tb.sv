// SRAM model against the kit's model

module sram_model_tb;

  localparam int WORDS = 1 << `ADDRESS_BITS;

  typedef enum int {IDLE, READ, WRITE, GATED_EDGE} access_t;

  logic                     clk = 1'b0;
  logic                     enable = 1'b0;
  logic                     scan_en = 1'b0;
  logic                     write = 1'b0;
  logic [`ADDRESS_BITS-1:0] address = '0;
  logic [255:0]             write_data = '0;
  logic                     sram_clk;
  logic [255:0]             model_data;
  logic [255:0]             kit_data;

  always #1 clk = ~clk;

  // Clock both models through the wrapper's gate
  pgu_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (sram_clk)
  );

  `MODEL u_model (
    .rd_out (model_data),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (sram_clk),
    .ce_in  (enable)
  );

  `KIT_MODEL u_kit (
    .rd_out (kit_data),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (sram_clk),
    .ce_in  (enable)
  );

  // Scoreboard
  logic [255:0] expected [WORDS];
  bit           written [WORDS];
  logic [255:0] held;
  logic [255:0] kit_before;
  bit           have_read = 0;
  int           errors = 0;

  // Counts for the report
  int count [4] = '{default: 0};
  int reads_checked = 0;
  int rewrites = 0;
  int holds_checked = 0;
  int kit_write_changes = 0;
  int kit_write_old_word = 0;
  int kit_gated_unknown = 0;
  int kit_gated_changes = 0;
  int kit_idle_changes = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("%s", message);
    end
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int part = 0; part < 8; part++) begin
      word[32*part +: 32] = $urandom;
    end
    return word;
  endfunction

  // Drive one access before the rising edge and check it after
  task automatic access(input access_t kind, input logic [`ADDRESS_BITS-1:0] word_address);
    logic [255:0] old_word;

    @(negedge clk);
    enable = kind inside {READ, WRITE};
    scan_en = kind == GATED_EDGE;
    write = kind == WRITE || (kind != READ && $urandom_range(1));
    address = word_address;
    write_data = random_word();
    old_word = expected[word_address];
    kit_before = kit_data;
    @(posedge clk);
    @(negedge clk);
    count[kind]++;

    case (kind)
      READ: begin
        if (model_data !== kit_data) begin
          fail($sformatf("read of word %0d: model %h, kit %h", word_address, model_data, kit_data));
        end
        if (written[word_address] && model_data !== expected[word_address]) begin
          fail($sformatf("read of word %0d: model %h, but %h was written", word_address, model_data, expected[word_address]));
        end
        if (written[word_address] && kit_data !== expected[word_address]) begin
          fail($sformatf("read of word %0d: kit %h, but %h was written", word_address, kit_data, expected[word_address]));
        end
        if (written[word_address]) begin
          reads_checked++;
        end
        held = model_data;
        have_read = 1;
      end
      WRITE: begin
        if (written[word_address]) begin
          rewrites++;
        end
        if (kit_data !== kit_before) begin
          kit_write_changes++;
        end
        if (kit_data === old_word) begin
          kit_write_old_word++;
        end
        expected[word_address] = write_data;
        written[word_address] = 1;
      end
      GATED_EDGE: begin
        if ($isunknown(kit_data)) begin
          kit_gated_unknown++;
        end
        if (kit_data !== kit_before) begin
          kit_gated_changes++;
        end
      end
      default: begin
        if (kit_data !== kit_before) begin
          kit_idle_changes++;
        end
      end
    endcase

    // Hold the last read word over every other cycle
    if (kind != READ && have_read) begin
      holds_checked++;
      if (model_data !== held) begin
        fail($sformatf("%s at word %0d: model read data changed from %h to %h", kind.name(), word_address, held, model_data));
        held = model_data;
      end
    end
  endtask

  initial begin
    int seed;
    int cycles;
    int pick;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 40000;
    end
    process::self().srandom(seed);
    $display("sram_model_tb: %0d words, %0d random cycles, seed %0d", WORDS, cycles, seed);

    // Run random accesses, with idle cycles and ungated edges between them
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pick = $urandom_range(99);
      if (pick < 35) begin
        access(READ, $urandom_range(WORDS - 1));
      end else if (pick < 70) begin
        access(WRITE, $urandom_range(WORDS - 1));
      end else if (pick < 85) begin
        access(IDLE, $urandom_range(WORDS - 1));
      end else begin
        access(GATED_EDGE, $urandom_range(WORDS - 1));
      end
    end

    // Read back every word
    for (int word_address = 0; word_address < WORDS; word_address++) begin
      access(READ, word_address);
    end

    $display("sram_model_tb: %0d reads (%0d of written words), %0d writes (%0d over a written word), %0d idle cycles, %0d edges with ce_in low",
             count[READ], reads_checked, count[WRITE], rewrites, count[IDLE], count[GATED_EDGE]);
    $display("sram_model_tb: read data held over %0d cycles without a read", holds_checked);

    // Report where the kit's model differs outside what the design relies on
    $display("note: the kit's rd_out changed on %0d of %0d writes, to the word's old value on %0d",
             kit_write_changes, count[WRITE], kit_write_old_word);
    $display("note: the kit's rd_out was unknown after %0d of %0d edges with ce_in low (changed on %0d)",
             kit_gated_unknown, count[GATED_EDGE], kit_gated_changes);
    if (kit_idle_changes != 0) begin
      fail($sformatf("the kit's rd_out changed on %0d idle cycles", kit_idle_changes));
    end

    if (reads_checked < WORDS || rewrites < WORDS || count[GATED_EDGE] == 0 || count[IDLE] == 0) begin
      fail("too few accesses to judge the model");
    end
    if (errors == 0) begin
      $display("sram_model_tb: PASS");
    end else begin
      $display("sram_model_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
