// Modular multiplier testbench

module pgu_modmul_tb;
  import pgu_pkg::*;

  localparam int MAX_VECTORS = 1 << 16;

  logic        clk = 1'b0;
  logic [30:0] a = '0;
  logic [30:0] b = '0;
  logic        scale = 1'b0;
  logic [30:0] product;

  logic [30:0] vector_a [MAX_VECTORS];
  logic [30:0] vector_b [MAX_VECTORS];
  logic        vector_scale [MAX_VECTORS];
  logic [30:0] vector_expected [MAX_VECTORS];

  string folder;
  string path;
  int file;
  int count;
  int errors;
  int fields;
  int checked;

  pgu_modmul dut (
    .clk(clk),
    .a(a),
    .b(b),
    .scale(scale),
    .product(product)
  );

  always #0.3545 clk = ~clk;

  // Check the product of the vector issued MUL_LATENCY edges earlier
  task automatic check(input int index);
    if (product !== vector_expected[index]) begin
      errors++;
      if (errors <= 10)
        $display("modmul: vector %0d a=%h b=%h scale=%0d got %h expected %h",
                 index, vector_a[index], vector_b[index], vector_scale[index], product, vector_expected[index]);
    end
    checked++;
  endtask

  initial begin
    logic [31:0] field_a;
    logic [31:0] field_b;
    logic [31:0] field_scale;
    logic [31:0] field_expected;

    // Load the vectors
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("modmul: no +vectors= folder given");
      $display("FAIL");
      $finish;
    end
    path = {folder, "/modmul.vec"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("modmul: cannot open %s", path);
      $display("FAIL");
      $finish;
    end
    count = 0;
    while (count < MAX_VECTORS) begin
      fields = $fscanf(file, "%h %h %h %h\n", field_a, field_b, field_scale, field_expected);
      if (fields != 4)
        break;
      vector_a[count] = field_a[30:0];
      vector_b[count] = field_b[30:0];
      vector_scale[count] = field_scale[0];
      vector_expected[count] = field_expected[30:0];
      count++;
    end
    $fclose(file);
    $display("modmul: %0d vectors from %s, latency %0d", count, path, MUL_LATENCY);
    if (count == 0) begin
      $display("FAIL");
      $finish;
    end

    // Issue one vector per cycle and check each after the latency
    errors = 0;
    checked = 0;
    for (int cycle = 0; cycle < count + MUL_LATENCY; cycle++) begin
      if (cycle < count) begin
        a <= vector_a[cycle];
        b <= vector_b[cycle];
        scale <= vector_scale[cycle];
      end
      @(posedge clk);
      #0.1;
      if (cycle >= MUL_LATENCY - 1 && cycle - (MUL_LATENCY - 1) < count)
        check(cycle - (MUL_LATENCY - 1));
      if (cycle > 0 && cycle % 20000 == 0)
        $display("modmul: %0d issued, %0d errors", cycle, errors);
    end

    $display("modmul: %0d checked, %0d errors", checked, errors);
    if (errors == 0 && checked == count)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
