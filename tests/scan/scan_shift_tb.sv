// Scan shift through every chain
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [15:0]  evt_valid = '0;
  logic [15:0]  evt_ready;
  logic [255:0] evt_data = '0;
  logic [7:0]   drn_valid = '0;
  logic [63:0]  drn_addr = '0;
  logic         drn_half = 1'b0;
  logic         drn_ready;
  logic [7:0]   drn_rvalid;
  logic [255:0] drn_rdata;
  logic [1:0]   drn_pending;
  logic         rsp_valid;
  logic [31:0]  rsp_data;
  logic         rsp_ready = 1'b0;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  needlefish_na dut (.*);

  // Shift clock of 25 MHz
  always #20 clk = ~clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  logic taken [CHAINS][$];
  int edges = 0;
  int errors [CHAINS];
  int checked [CHAINS];
  int passed = 0;
  int failed = 0;

  // Record the bit that each chain takes at every rising edge
  always @(posedge clk) begin
    for (int i = 0; i < CHAINS; i++)
      taken[i].push_back(scan_in[i]);
    edges++;
  end

  // Read the chain list: chain, length and inversion on each line
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int flops;
    int flip;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan: no chain list given (+chains=FILE)");
      $display("0 passed, 1 failed");
      $fatal(1, "no chain list");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: cannot read %s", path);
      $display("0 passed, 1 failed");
      $fatal(1, "no chain list");
    end
    for (int i = 0; i < CHAINS; i++)
      length[i] = -1;
    while ($fscanf(file, "%d %d %d", chain, flops, flip) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
        inverted[chain] = flip[0];
      end
    end
    $fclose(file);
  endtask

  initial begin
    int longest;
    int shifts;
    int index;
    logic expected;
    bit [31:0] lfsr;

    read_chains();
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] < 1 || length[i] > MAX_LENGTH) begin
        $display("scan: chain %0d has no usable length (%0d) in the list", i, length[i]);
        $display("0 passed, 1 failed");
        $fatal(1, "bad chain list");
      end
      longest = length[i] > longest ? length[i] : longest;
    end

    // Shift the longest chain full twice, so that every flop carries random bits
    shifts = 2 * longest + 8;
    $display("scan: shifting %0d cycles through %0d chains of up to %0d flops", shifts, CHAINS, longest);

    // Drive scan_in at falling edges and compare scan_out there
    lfsr = 32'h1d872b41;
    // After N rising edges, a chain of L flops shows at scan_out the bit taken at edge N - L + 1.
    for (int shift = 0; shift < shifts; shift++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        index = edges - length[i];
        if (index >= 0) begin
          expected = taken[i][index] ^ inverted[i];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            errors[i]++;
            if (errors[i] <= 3)
              $display("scan: chain %0d after %0d edges gave %b, expected %b (bit of edge %0d)",
                       i, edges, scan_out[i], expected, index + 1);
          end
        end
      end
      for (int i = 0; i < CHAINS; i++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[i] = lfsr[0];
      end
      if (shift % 200 == 0)
        $display("scan: %0d of %0d shifts", shift, shifts);
    end

    for (int i = 0; i < CHAINS; i++) begin
      if (errors[i] == 0 && checked[i] > length[i]) begin
        passed++;
        $display("scan: pass  chain %0d, %0d flops, %0d bits out", i, length[i], checked[i]);
      end else begin
        failed++;
        $display("scan: FAIL  chain %0d, %0d flops, %0d of %0d bits wrong", i, length[i], errors[i], checked[i]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("scan chains do not shift");
    $finish;
  end

endmodule
