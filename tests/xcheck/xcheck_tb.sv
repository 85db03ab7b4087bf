// Unknown-output check after reset
`timescale 1ns/1ps
module xcheck_tb;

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

  int passed = 0;
  int failed = 0;
  int unknown_cycles = 0;
  int cycle = 0;
  bit checking = 1'b0;

  needlefish_na dut (.*);

  always #4 clk = ~clk;

  always @(posedge clk) cycle++;

  // Check the control outputs at every falling edge once reset has acted
  always @(negedge clk) begin
    if (checking && $isunknown({evt_ready, drn_ready, drn_rvalid, drn_pending, rsp_valid})) begin
      unknown_cycles++;
      if (unknown_cycles <= 10)
        $display("xcheck: cycle %0d unknown control output evt_ready=%b drn_ready=%b drn_rvalid=%b drn_pending=%b rsp_valid=%b",
                 cycle, evt_ready, drn_ready, drn_rvalid, drn_pending, rsp_valid);
    end
  end

  // Stop a run that hangs
  initial begin
    #200us;
    $display("xcheck: watchdog expired at cycle %0d", cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("xcheck watchdog");
    $finish;
  end

  task automatic result(input bit ok, input string text);
    if (ok) begin
      passed++;
      $display("xcheck: pass  %s", text);
    end else begin
      failed++;
      $display("xcheck: FAIL  %s", text);
    end
  endtask

  // Hold reset low across the minimum of 3 rising edges
  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Send one word on an event port and wait until it is taken
  // Ports are driven and sampled at falling edges, so that nothing races the rising edge.
  task automatic send_event(input int port, input logic [15:0] word);
    bit taken;
    @(negedge clk);
    evt_valid[port] = 1'b1;
    evt_data[16*port +: 16] = word;
    forever begin
      taken = evt_ready[port] === 1'b1;
      @(negedge clk);
      if (taken) break;
    end
    evt_valid[port] = 1'b0;
    evt_data[16*port +: 16] = '0;
  endtask

  // Wait for the block to come out of its counter clear
  task automatic wait_ready(input string text);
    int edges = 0;
    int drain_edges = -1;
    while ((drn_ready !== 1'b1 || evt_ready !== 16'hffff) && edges < 300) begin
      @(negedge clk);
      edges++;
      if (drn_ready === 1'b1 && drain_edges < 0)
        drain_edges = edges;
    end
    result(drn_ready === 1'b1 && evt_ready === 16'hffff && edges <= 262,
           $sformatf("%s: drn_ready after %0d edges, every evt_ready after %0d", text, drain_edges, edges));
  endtask

  // Drain one counter word and check that its data is known
  task automatic drain(input int unit, input logic [7:0] address, input string text);
    int edges = 0;
    @(negedge clk);
    drn_valid[unit] = 1'b1;
    drn_addr[8*unit +: 8] = address;
    @(negedge clk);
    drn_valid[unit] = 1'b0;
    while (drn_rvalid[unit] !== 1'b1 && edges < 10) begin
      @(negedge clk);
      edges++;
    end
    result(drn_rvalid[unit] === 1'b1 && !$isunknown(drn_rdata[32*unit +: 32]),
           $sformatf("%s: unit %0d word %0d returned %h", text, unit, address, drn_rdata[32*unit +: 32]));
  endtask

  // Wait for a response word and check that it is known
  task automatic read_response(input string text);
    int edges = 0;
    while (rsp_valid !== 1'b1 && edges < 40) begin
      @(negedge clk);
      edges++;
    end
    result(rsp_valid === 1'b1 && !$isunknown(rsp_data), $sformatf("%s: response %h", text, rsp_data));
  endtask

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

    // Power up straight into reset
    repeat (3) @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    $display("xcheck: reset applied, checking control outputs");
    rst_n = 1'b1;
    wait_ready("first reset");

    // Write the descriptor of axon 5 (bank 1, entry 1), since reset leaves the routing SRAMs as they were
    // The run is neurons 10 to 13 of core 2 with weight 1, marked last.
    send_event(0, 16'h9201);
    send_event(0, 16'hc052);
    send_event(0, 16'hc043);
    send_event(0, 16'hc800);

    // Land a spike on that run and drain a word of it
    send_event(1, 16'h0005);
    repeat (30) @(negedge clk);
    drain(2, 8'd5, "spike");
    drain(0, 8'd0, "idle word");

    // Read status register 0 and take the response
    send_event(0, 16'hb000);
    read_response("status register 0");

    // Reset again while a spike is in flight
    @(negedge clk);
    evt_valid[1] = 1'b1;
    evt_data[31:16] = 16'h0005;
    apply_reset();
    evt_valid = '0;
    evt_data = '0;
    wait_ready("reset in traffic");
    send_event(1, 16'h0005);
    repeat (30) @(negedge clk);
    drain(2, 8'd5, "spike after reset");

    result(unknown_cycles == 0, $sformatf("no unknown control output in %0d cycles after the first reset", cycle - 3));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("unknown or missing outputs after reset");
    $finish;
  end

endmodule
