// Reset from an unknown state

`timescale 1ns/1ps

module pgu_reset_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 300;

  logic         clk = 0;
  logic         rst_n = 0;
  logic [127:0] ingress_tdata = 'x;
  logic [1:0]   ingress_tuser = 'x;
  logic         ingress_tlast = 'x;
  logic         ingress_tvalid = 0;
  logic         ingress_tready;
  logic [127:0] egress_tdata;
  logic         egress_tuser;
  logic         egress_tlast;
  logic         egress_tvalid;
  logic         egress_tready = 'x;
  logic         scan_en = 0;
  logic [7:0]   scan_in = 'x;
  logic [7:0]   scan_out;
  int           unknown = 0;

  always #0.3545 clk = ~clk;

  pgu dut (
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Report any unknown control output
  task automatic check_outputs(int after);
    logic [11:0] control;
    control = {ingress_tready, egress_tvalid, egress_tuser, egress_tlast, scan_out};
    if ($isunknown(control)) begin
      unknown++;
      if (unknown <= 10)
        $error("cycle %0d after reset: ingress_tready %b egress_tvalid %b egress_tuser %b egress_tlast %b scan_out %b",
               after, ingress_tready, egress_tvalid, egress_tuser, egress_tlast, scan_out);
    end
  endtask

  // Offer a beat and hold it until taken or given up
  task automatic offer(logic [1:0] user, logic [127:0] data, logic last);
    ingress_tvalid <= 1;
    ingress_tuser <= user;
    ingress_tdata <= data;
    ingress_tlast <= last;
    for (int wait_cycles = 0; wait_cycles < 40; wait_cycles++) begin
      @(posedge clk);
      if (ingress_tready === 1) break;
    end
    ingress_tvalid <= 0;
    ingress_tuser <= 'x;
    ingress_tdata <= 'x;
    ingress_tlast <= 'x;
  endtask

  initial begin
    $display("holding rst_n low for %0d cycles from an unknown state", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1;
    egress_tready <= 1;
    $display("reset released, checking control outputs for %0d cycles", CHECK_CYCLES);

    // Send parameters and a few tuples while checking
    fork
      begin
        for (int i = 0; i < CHECK_CYCLES; i++) begin
          @(negedge clk);
          check_outputs(i);
        end
      end
      begin
        repeat (4) @(posedge clk);
        offer(2'd1, 128'h1, 0);
        offer(2'd2, 128'h2, 0);
        for (int i = 0; i < 4; i++) offer(2'd0, {32'h0, 32'(i + 3), 32'(i + 2), 32'(i + 1)}, i == 3);
      end
    join

    if (unknown != 0) $error("%0d cycles with an unknown control output", unknown);
    else $display("no control output unknown after reset");
    $finish;
  end

endmodule
