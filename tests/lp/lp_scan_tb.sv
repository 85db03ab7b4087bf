// Scan enable through the lock-step wrapper
`timescale 1ns/1ps
module lp_scan_tb;

  localparam int CORES = 8;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [15:0]  evt_valid;
  logic [15:0]  evt_ready;
  logic [255:0] evt_data;
  logic [7:0]   drn_valid;
  logic [63:0]  drn_addr;
  logic         drn_half;
  logic         drn_ready;
  logic [7:0]   drn_rvalid;
  logic [255:0] drn_rdata;
  logic [1:0]   drn_pending;
  logic         rsp_valid;
  logic [31:0]  rsp_data;
  logic         rsp_ready;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  int failures = 0;
  logic [7:0] returned = '0;

  needlefish_na dut (.*);

  always #4 clk = ~clk;

  // Inputs change on the falling edge, as in the block testbench
  task automatic step(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic fail(string text);
    failures++;
    $display("ERROR: %s", text);
  endtask

  always @(posedge clk) begin
    for (int u = 0; u < CORES; u++) begin
      if (drn_rvalid[u] === 1'b1) begin
        returned[u] = 1'b1;
        if (drn_rdata[32*u +: 32] !== 32'd0)
          fail($sformatf("unit %0d returned %h from a cleared word", u, drn_rdata[32*u +: 32]));
      end
    end
  end

  initial begin
    rst_n = 1'b0;
    evt_valid = '0;
    evt_data = '0;
    drn_valid = '0;
    drn_addr = '0;
    drn_half = 1'b0;
    rsp_ready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // Reset, then wait for the counter clear
    step(4);
    rst_n = 1'b1;
    $display("scan run: waiting for drn_ready");
    for (int edge_count = 0; edge_count < 400 && drn_ready !== 1'b1; edge_count++) step(1);
    if (drn_ready !== 1'b1) fail("drn_ready did not rise within 400 edges");

    // Hold scan_en high over idle units, whose gates must then pass every edge
    step(8);
    $display("scan run: scan_en high for 8 edges over idle units");
    scan_en = 1'b1;
    step(8);
    scan_en = 1'b0;
    step(8);

    // Drain one word of every unit while the units are idle
    $display("scan run: draining word 17 of every unit");
    drn_valid = 8'hff;
    drn_addr = {8{8'd17}};
    step(1);
    drn_valid = '0;
    step(12);
    if (returned !== 8'hff) fail($sformatf("drain data returned by units %b only", returned));

    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
