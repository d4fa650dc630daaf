// Scan unit testbench

module pgu_carry_tb;
  import pgu_pkg::*;

  parameter int LANES = 4;

  localparam int MAX_CHUNKS = 256;
  localparam int CHUNK_CYCLES = 2560 / LANES;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         run = 1'b0;
  logic         total_valid = 1'b0;
  logic [30:0]  total_word = '0;
  logic         total_first = 1'b0;
  logic         total_last = 1'b0;
  logic         factor_valid;
  logic [2:0]   factor_lane;
  logic [30:0]  factor_word;
  logic         product_total_valid;
  logic [123:0] product_total;
  logic         product_total_pop = 1'b0;

  logic [30:0]  chunk_words [MAX_CHUNKS][18];
  logic [123:0] expected_totals [MAX_CHUNKS];
  int chunk_count;
  int total_count;

  int errors = 0;
  int factors_checked = 0;
  int totals_checked = 0;
  int run_cycle = 0;
  int last_total_cycle [MAX_CHUNKS];
  int worst_deadline = 0;
  int worst_idle = 0;
  int factor_chunk = 0;
  int factor_index = 0;
  int rounds_sent = 0;

  pgu_carry #(
    .LANES(LANES)
  ) dut (
    .clk                (clk),
    .rst                (rst),
    .run                (run),
    .scan_en            (1'b0),
    .total_valid        (total_valid),
    .total_word         (total_word),
    .total_first        (total_first),
    .total_last         (total_last),
    .factor_valid       (factor_valid),
    .factor_lane        (factor_lane),
    .factor_word        (factor_word),
    .product_total_valid(product_total_valid),
    .product_total      (product_total),
    .product_total_pop  (product_total_pop)
  );

  always #0.3545 clk = ~clk;

  // Load the vectors of this lane count
  task automatic load(input string folder);
    string path;
    int file;
    int fields;
    logic [31:0] word [18];
    path = $sformatf("%s/carry_%0d_chunks.vec", folder, LANES);
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("carry: cannot open %s", path);
      $display("FAIL");
      $finish;
    end
    chunk_count = 0;
    while (chunk_count < MAX_CHUNKS) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       word[0], word[1], word[2], word[3], word[4], word[5], word[6], word[7], word[8],
                       word[9], word[10], word[11], word[12], word[13], word[14], word[15], word[16], word[17]);
      if (fields != 18)
        break;
      for (int k = 0; k < 18; k++)
        chunk_words[chunk_count][k] = word[k][30:0];
      chunk_count++;
    end
    $fclose(file);

    path = $sformatf("%s/carry_%0d_totals.vec", folder, LANES);
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("carry: cannot open %s", path);
      $display("FAIL");
      $finish;
    end
    total_count = 0;
    while (total_count < MAX_CHUNKS) begin
      fields = $fscanf(file, "%h %h %h %h\n", word[0], word[1], word[2], word[3]);
      if (fields != 4)
        break;
      expected_totals[total_count] = {word[3][30:0], word[2][30:0], word[1][30:0], word[0][30:0]};
      total_count++;
    end
    $fclose(file);
    $display("carry: LANES=%0d, %0d chunks, %0d product totals, %0d cycles per round by the RTL",
             LANES, chunk_count, total_count, dut.ROUND_CYCLES);
  endtask

  // Hold run low on about one cycle in eight, as a stall would
  always @(negedge clk) begin
    if (!rst)
      run <= ($urandom % 8) != 0;
  end

  // Check that no control output is unknown once reset has acted
  always @(posedge clk) begin
    if (!rst && $isunknown({factor_valid, factor_lane, factor_word, product_total_valid})) begin
      errors++;
      if (errors < 20)
        $display("carry: unknown control output after reset");
    end
  end

  // Count run cycles and check factors and totals at every run edge
  always @(posedge clk) begin
    if (!rst && run) begin
      run_cycle <= run_cycle + 1;

      if (factor_valid) begin
        if (factor_chunk >= chunk_count) begin
          errors++;
          $display("carry: factor word beyond the last chunk");
        end else begin
          if (factor_chunk / LANES >= rounds_sent) begin
            errors++;
            $display("carry: chunk %0d factor sent before the last total of its round", factor_chunk);
          end
          if (factor_lane != 3'(factor_chunk % LANES)) begin
            errors++;
            $display("carry: chunk %0d factor lane %0d, expected %0d", factor_chunk, factor_lane, factor_chunk % LANES);
          end
          if (factor_word !== chunk_words[factor_chunk][10 + factor_index]) begin
            errors++;
            if (errors < 20)
              $display("carry: chunk %0d factor word %0d got %h expected %h",
                       factor_chunk, factor_index, factor_word, chunk_words[factor_chunk][10 + factor_index]);
          end
          factors_checked++;
          if (factor_index == 7) begin
            if (factor_chunk % LANES == LANES - 1) begin
              if (run_cycle - last_total_cycle[factor_chunk] > worst_deadline)
                worst_deadline = run_cycle - last_total_cycle[factor_chunk];
            end
            factor_index = 0;
            factor_chunk++;
          end else begin
            factor_index++;
          end
        end
      end

      if (product_total_pop) begin
        if (totals_checked >= total_count) begin
          errors++;
          $display("carry: product total beyond the expected ones");
        end else if (product_total !== expected_totals[totals_checked]) begin
          errors++;
          $display("carry: product total %0d got %h expected %h", totals_checked, product_total,
                   expected_totals[totals_checked]);
        end
        totals_checked++;
      end
    end
  end

  // Pop totals at random, as the egress would
  always @(posedge clk) begin
    #0.05;
    product_total_pop <= product_total_valid && !product_total_pop && ($urandom % 3 == 0);
  end

  // Measure the run cycles from each last total word until the sequencer is idle
  int round_complete_cycle = 0;
  logic was_busy = 1'b0;
  always @(posedge clk) begin
    if (!rst && run) begin
      if (dut.round_complete)
        round_complete_cycle <= run_cycle;
      was_busy <= dut.phase != 0;
      if (was_busy && dut.phase == 0 && run_cycle - round_complete_cycle > worst_idle)
        worst_idle = run_cycle - round_complete_cycle;
    end
  end

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("carry: no +vectors= folder given");
      $display("FAIL");
      $finish;
    end
    load(folder);

    // Reset for eight cycles
    rst = 1'b1;
    repeat (8) @(posedge clk);
    #0.05;
    rst = 1'b0;

    // Send the totals of each chunk at the chunk rate
    for (int chunk = 0; chunk < chunk_count; chunk++) begin
      int sent;
      int waited;
      sent = 0;
      waited = 0;
      while (sent < 8 || waited < CHUNK_CYCLES) begin
        total_valid <= sent < 8;
        total_word <= sent < 8 ? chunk_words[chunk][2 + sent] : 31'd0;
        total_first <= chunk_words[chunk][0][0];
        total_last <= chunk_words[chunk][1][0];
        @(posedge clk);
        if (run) begin
          if (sent == 7) begin
            last_total_cycle[chunk] = run_cycle;
            if (chunk % LANES == LANES - 1)
              rounds_sent = chunk / LANES + 1;
          end
          if (sent < 8)
            sent++;
          waited++;
        end
        #0.05;
      end
      total_valid <= 1'b0;
      if (chunk % LANES == LANES - 1)
        $display("carry: round %0d sent, %0d factor words and %0d totals checked, %0d errors",
                 chunk / LANES, factors_checked, totals_checked, errors);
    end

    // Let the last round drain
    repeat (4000) @(posedge clk);

    $display("carry: %0d factor words, %0d product totals checked, %0d errors", factors_checked, totals_checked, errors);
    $display("carry: LANES=%0d worst %0d run cycles from the last total to the last factor of a round (deadline %0d)",
             LANES, worst_deadline, FACTOR_DEADLINE);
    $display("carry: LANES=%0d worst %0d run cycles from the last total to idle", LANES, worst_idle);
    if (factors_checked != 8 * chunk_count) begin
      errors++;
      $display("carry: %0d factor words expected", 8 * chunk_count);
    end
    if (totals_checked != total_count) begin
      errors++;
      $display("carry: %0d product totals expected", total_count);
    end
    if (worst_deadline > FACTOR_DEADLINE) begin
      errors++;
      $display("carry: factor deadline missed");
    end
    if (worst_idle != dut.ROUND_CYCLES) begin
      errors++;
      $display("carry: the RTL states %0d cycles per round, measured %0d", dut.ROUND_CYCLES, worst_idle);
    end
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
