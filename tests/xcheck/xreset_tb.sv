// Corrupt captures at reset assertion
`timescale 1ns/1ps

// Fill one register with X or random bits, print its name, or check the fill
`define FILL(target, name) \
  begin \
    case (fill_mode) \
      LIST: $display("xreset: deposit %s %0d", name, $bits(target)); \
      PROBE: if (fill_random ? $isunknown(target) : target !== 'x) begin \
        misses++; \
        $display("xreset: %s holds %h after the fill", name, target); \
      end \
      default: target = fill_random ? {$urandom, $urandom, $urandom} : 'x; \
    endcase \
    deposits++; \
  end

module xreset_tb;

  parameter int QUEUE_ENTRIES = 10;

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

  needlefish_na #(.QUEUE_ENTRIES(QUEUE_ENTRIES)) dut (.*);

  always #4 clk = ~clk;

  always @(posedge clk) cycle++;

  always @(negedge clk) begin
    if (checking && $isunknown({evt_ready, drn_ready, drn_rvalid, drn_pending, rsp_valid})) begin
      unknown_cycles++;
      if (unknown_cycles <= 10)
        $display("xreset: cycle %0d unknown control output evt_ready=%b drn_ready=%b drn_rvalid=%b drn_pending=%b rsp_valid=%b",
                 cycle, evt_ready, drn_ready, drn_rvalid, drn_pending, rsp_valid);
    end
  end

  // Stop a run that hangs
  initial begin
    #2ms;
    $display("xreset: watchdog expired at cycle %0d", cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("xreset watchdog");
    $finish;
  end

  task automatic result(input bit ok, input string text);
    if (ok) begin
      passed++;
      $display("xreset: pass  %s", text);
    end else begin
      failed++;
      $display("xreset: FAIL  %s", text);
    end
  endtask

  // Deposits into every register without a reset
  typedef enum {FILL, LIST, PROBE} fill_mode_t;
  event       fill_event;
  fill_mode_t fill_mode = FILL;
  bit         fill_random = 1'b0;
  int         deposits = 0;
  int         misses = 0;
  int         expected_deposits;

  always @(fill_event) begin
    `FILL(dut.u_config.route_bank, "u_config.route_bank")
    `FILL(dut.u_config.route_entry, "u_config.route_entry")
    `FILL(dut.u_config.scale_core, "u_config.scale_core")
    `FILL(dut.u_config.scale_value, "u_config.scale_value")
    `FILL(dut.u_config.status_index, "u_config.status_index")
    `FILL(dut.u_config.status_clear, "u_config.status_clear")
  end

  for (genvar k = 0; k < 3; k++) begin : g_chunk
    always @(fill_event)
      `FILL(dut.u_config.g_chunk[k].payload, $sformatf("u_config.g_chunk[%0d].payload", k))
  end

  for (genvar i = 0; i < 16; i++) begin : g_ingress
    for (genvar k = 0; k < 2; k++) begin : g_slot
      always @(fill_event)
        `FILL(dut.g_ingress[i].u_ingress.g_slot[k].stored,
              $sformatf("g_ingress[%0d].u_ingress.g_slot[%0d].stored", i, k))
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_bank
    always @(fill_event) begin
      `FILL(dut.u_bank_switch.g_bank[j].entry, $sformatf("u_bank_switch.g_bank[%0d].entry", j))
      `FILL(dut.u_bank_switch.g_bank[j].parity, $sformatf("u_bank_switch.g_bank[%0d].parity", j))
      `FILL(dut.g_bank[j].u_lookup.waiting_entry, $sformatf("g_bank[%0d].u_lookup.waiting_entry", j))
      `FILL(dut.g_bank[j].u_lookup.waiting_parity, $sformatf("g_bank[%0d].u_lookup.waiting_parity", j))
      `FILL(dut.g_bank[j].u_lookup.din, $sformatf("g_bank[%0d].u_lookup.din", j))
      `FILL(dut.g_bank[j].u_lookup.desc, $sformatf("g_bank[%0d].u_lookup.desc", j))
      `FILL(dut.g_bank[j].u_lookup.desc_parity, $sformatf("g_bank[%0d].u_lookup.desc_parity", j))
      `FILL(dut.g_bank[j].u_expander.op, $sformatf("g_bank[%0d].u_expander.op", j))
      `FILL(dut.g_bank[j].u_expander.op_core, $sformatf("g_bank[%0d].u_expander.op_core", j))
    end

    for (genvar s = 0; s < 2; s++) begin : g_slot
      always @(fill_event) begin
        `FILL(dut.g_bank[j].u_expander.g_slot[s].core, $sformatf("g_bank[%0d].u_expander.g_slot[%0d].core", j, s))
        `FILL(dut.g_bank[j].u_expander.g_slot[s].half, $sformatf("g_bank[%0d].u_expander.g_slot[%0d].half", j, s))
        `FILL(dut.g_bank[j].u_expander.g_slot[s].word_last, $sformatf("g_bank[%0d].u_expander.g_slot[%0d].word_last", j, s))
        `FILL(dut.g_bank[j].u_expander.g_slot[s].even_end, $sformatf("g_bank[%0d].u_expander.g_slot[%0d].even_end", j, s))
        `FILL(dut.g_bank[j].u_expander.g_slot[s].increment, $sformatf("g_bank[%0d].u_expander.g_slot[%0d].increment", j, s))
        `FILL(dut.g_bank[j].u_expander.g_slot[s].word, $sformatf("g_bank[%0d].u_expander.g_slot[%0d].word", j, s))
        `FILL(dut.g_bank[j].u_expander.g_slot[s].odd_start, $sformatf("g_bank[%0d].u_expander.g_slot[%0d].odd_start", j, s))
      end
    end
  end

  for (genvar u = 0; u < 8; u++) begin : g_landing
    always @(fill_event) begin
      `FILL(dut.g_landing[u].u_landing.clear_addr, $sformatf("g_landing[%0d].u_landing.clear_addr", u))
      `FILL(dut.g_landing[u].u_landing.drain_addr, $sformatf("g_landing[%0d].u_landing.drain_addr", u))
      `FILL(dut.g_landing[u].u_landing.read_drain, $sformatf("g_landing[%0d].u_landing.read_drain", u))
      `FILL(dut.g_landing[u].u_landing.read_addr, $sformatf("g_landing[%0d].u_landing.read_addr", u))
      `FILL(dut.g_landing[u].u_landing.read_even, $sformatf("g_landing[%0d].u_landing.read_even", u))
      `FILL(dut.g_landing[u].u_landing.read_odd, $sformatf("g_landing[%0d].u_landing.read_odd", u))
      `FILL(dut.g_landing[u].u_landing.read_data, $sformatf("g_landing[%0d].u_landing.read_data", u))
      `FILL(dut.g_landing[u].u_landing.write_drain, $sformatf("g_landing[%0d].u_landing.write_drain", u))
      `FILL(dut.g_landing[u].u_landing.write_addr, $sformatf("g_landing[%0d].u_landing.write_addr", u))
      `FILL(dut.g_landing[u].u_landing.write_even, $sformatf("g_landing[%0d].u_landing.write_even", u))
      `FILL(dut.g_landing[u].u_landing.write_odd, $sformatf("g_landing[%0d].u_landing.write_odd", u))
      `FILL(dut.g_landing[u].u_landing.use_newest, $sformatf("g_landing[%0d].u_landing.use_newest", u))
      `FILL(dut.g_landing[u].u_landing.use_older, $sformatf("g_landing[%0d].u_landing.use_older", u))
      `FILL(dut.g_landing[u].u_landing.newest_addr, $sformatf("g_landing[%0d].u_landing.newest_addr", u))
      `FILL(dut.g_landing[u].u_landing.newest_data, $sformatf("g_landing[%0d].u_landing.newest_data", u))
      `FILL(dut.g_landing[u].u_landing.older_data, $sformatf("g_landing[%0d].u_landing.older_data", u))
      `FILL(dut.g_landing[u].u_landing.drn_rdata, $sformatf("g_landing[%0d].u_landing.drn_rdata", u))
      `FILL(dut.g_landing[u].u_landing.u_queue.group_addr, $sformatf("g_landing[%0d].u_landing.u_queue.group_addr", u))
      `FILL(dut.g_landing[u].u_landing.u_queue.group_even, $sformatf("g_landing[%0d].u_landing.u_queue.group_even", u))
      `FILL(dut.g_landing[u].u_landing.u_queue.group_odd, $sformatf("g_landing[%0d].u_landing.u_queue.group_odd", u))
      `FILL(dut.g_landing[u].u_landing.u_queue.group_count, $sformatf("g_landing[%0d].u_landing.u_queue.group_count", u))
    end

    for (genvar j = 0; j < 4; j++) begin : g_lane
      for (genvar k = 0; k < 3; k++) begin : g_entry
        always @(fill_event)
          `FILL(dut.g_landing[u].u_landing.g_lane[j].u_skid.g_entry[k].stored,
                $sformatf("g_landing[%0d].u_landing.g_lane[%0d].u_skid.g_entry[%0d].stored", u, j, k))
      end
    end

    for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : g_entry
      always @(fill_event) begin
        `FILL(dut.g_landing[u].u_landing.u_queue.g_entry[i].addr, $sformatf("g_landing[%0d].u_landing.u_queue.g_entry[%0d].addr", u, i))
        `FILL(dut.g_landing[u].u_landing.u_queue.g_entry[i].even, $sformatf("g_landing[%0d].u_landing.u_queue.g_entry[%0d].even", u, i))
        `FILL(dut.g_landing[u].u_landing.u_queue.g_entry[i].odd, $sformatf("g_landing[%0d].u_landing.u_queue.g_entry[%0d].odd", u, i))
        `FILL(dut.g_landing[u].u_landing.u_queue.g_entry[i].count, $sformatf("g_landing[%0d].u_landing.u_queue.g_entry[%0d].count", u, i))
      end
    end
  end

  // Visit every register once in the given mode and count the visits
  task automatic visit_all(input fill_mode_t mode, output int count);
    fill_mode = mode;
    deposits = 0;
    -> fill_event;
    #0.1;
    count = deposits;
    fill_mode = FILL;
  endtask

  // Routing tables and counters as the bench expects them
  logic [35:0] table_model [4][512];
  bit          table_known [4][512];
  int          expected [8][2][512];
  bit          touched [8][2][256];
  int          scale_model [8];
  int          spikes_sent = 0;

  function automatic logic [35:0] descriptor(input int core, input int base, input int length,
                                             input int weight, input int next, input bit last);
    return {last, 9'(next), 8'(weight), 6'(length), 9'(base), 3'(core)};
  endfunction

  task automatic model_reset();
    foreach (expected[c, h, n]) expected[c][h][n] = 0;
    foreach (touched[c, h, w]) touched[c][h][w] = 1'b0;
    foreach (scale_model[c]) scale_model[c] = 1;
    spikes_sent = 0;
  endtask

  // Walk the chain of one spike and add its increments
  task automatic model_spike(input int axon, input int parity);
    int bank = axon % 4;
    int entry = axon / 4;
    for (int walk = 0; walk < 512; walk++) begin
      logic [35:0] d = table_model[bank][entry];
      int core = d[2:0];
      int base = d[11:3];
      int length = d[17:12];
      int weight = $signed(d[25:18]);
      if (!table_known[bank][entry]) begin
        $display("xreset: bench error, axon %0d reaches unwritten entry %0d of bank %0d", axon, entry, bank);
        failed++;
        return;
      end
      for (int n = base; n <= base + length && n < 512; n++) begin
        expected[core][parity][n] += weight * scale_model[core];
        touched[core][parity][n / 2] = 1'b1;
      end
      if (d[35]) break;
      entry = d[34:26];
    end
  endtask

  // Send one word on an event port and wait until it is taken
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

  // Send the first words of a descriptor write, all four unless cut short
  task automatic write_descriptor(input int bank, input int entry, input logic [35:0] d,
                                  input int words = 4, input bit applied = 1'b1);
    logic [15:0] packet [4];
    packet[0] = {4'h9, 1'b0, 2'(bank), 9'(entry)};
    packet[1] = {4'hc, d[11:0]};
    packet[2] = {4'hc, d[23:12]};
    packet[3] = {4'hc, d[35:24]};
    for (int w = 0; w < words; w++)
      send_event(0, packet[w]);
    if (words == 4 && applied) begin
      table_model[bank][entry] = d;
      table_known[bank][entry] = 1'b1;
    end
  endtask

  function automatic logic [15:0] scale_word(input int core, input int value);
    return {4'ha, 1'b0, 3'(core), 8'(value)};
  endfunction

  task automatic write_scale(input int core, input int value);
    send_event(0, scale_word(core, value));
    scale_model[core] = value;
  endtask

  // Offer a word for one cycle only
  // Used where reset follows, so that a word the block did not take is not taken after release.
  task automatic offer_once(input int port, input logic [15:0] word, output bit taken, output int taken_edge);
    evt_valid[port] = 1'b1;
    evt_data[16*port +: 16] = word;
    taken = evt_ready[port] === 1'b1;
    taken_edge = cycle + 1;
    @(negedge clk);
    evt_valid[port] = 1'b0;
    evt_data[16*port +: 16] = '0;
  endtask

  task automatic spike(input int port, input int axon, input int parity);
    send_event(port, {1'b0, 1'(parity), 3'b000, 11'(axon)});
    model_spike(axon, parity);
    spikes_sent++;
  endtask

  // Wait for the block to come out of its counter clear
  task automatic wait_ready(input string text);
    int edges = 0;
    while ((drn_ready !== 1'b1 || evt_ready !== 16'hffff) && edges < 300) begin
      @(negedge clk);
      edges++;
    end
    result(drn_ready === 1'b1 && evt_ready === 16'hffff && edges <= 262,
           $sformatf("%s: ready after %0d edges", text, edges));
  endtask

  // Wait until neither parity has operations to write
  task automatic wait_quiet(input string text);
    int edges = 0;
    repeat (3) @(negedge clk);
    while (drn_pending !== 2'b00 && edges < 2000) begin
      @(negedge clk);
      edges++;
    end
    result(drn_pending === 2'b00, $sformatf("%s: drn_pending low after %0d edges", text, edges));
  endtask

  // Drain every word the model touched and compare it
  task automatic drain_all(input string text);
    int words = 0;
    int wrong = 0;
    for (int c = 0; c < 8; c++) begin
      for (int h = 0; h < 2; h++) begin
        for (int w = 0; w < 256; w++) begin
          logic [31:0] want;
          logic [31:0] got;
          int edges = 0;
          if (!touched[c][h][w]) continue;
          want = {16'(expected[c][h][2*w + 1]), 16'(expected[c][h][2*w])};
          @(negedge clk);
          drn_half = 1'(h);
          drn_valid[c] = 1'b1;
          drn_addr[8*c +: 8] = 8'(w);
          @(negedge clk);
          drn_valid[c] = 1'b0;
          while (drn_rvalid[c] !== 1'b1 && edges < 10) begin
            @(negedge clk);
            edges++;
          end
          got = drn_rdata[32*c +: 32];
          words++;
          if (drn_rvalid[c] !== 1'b1 || got !== want) begin
            wrong++;
            if (wrong <= 5)
              $display("xreset: %s: unit %0d half %0d word %0d returned %h, expected %h",
                       text, c, h, w, got, want);
          end
          expected[c][h][2*w] = 0;
          expected[c][h][2*w + 1] = 0;
          touched[c][h][w] = 1'b0;
        end
      end
    end
    result(wrong == 0 && words > 0, $sformatf("%s: %0d drained words, %0d wrong", text, words, wrong));
  endtask

  // Read one status register and check the response
  task automatic read_status(input int index, input logic [31:0] want, input string text);
    int edges = 0;
    send_event(0, {4'hb, 1'b0, 8'd0, 3'(index)});
    while (rsp_valid !== 1'b1 && edges < 40) begin
      @(negedge clk);
      edges++;
    end
    result(rsp_valid === 1'b1 && rsp_data === want,
           $sformatf("%s: status %0d returned %h, expected %h", text, index, rsp_data, want));
    @(negedge clk);
  endtask

  int reset_edge = 0;

  // Assert rst_n for the minimum length and fill at E+2
  // Called at a falling edge, so that E is the next rising edge.
  task automatic pulse_reset(input string text);
    int count;
    int probed;
    bit order_ok;
    rst_n = 1'b0;
    reset_edge = cycle + 1;
    @(posedge clk);
    #0.5;
    order_ok = dut.u_reset_sync.stage1 === 1'b0 && dut.u_reset_sync.stage2 === 1'b1;
    @(posedge clk);
    #0.5;
    order_ok &= dut.u_reset_sync.stage2 === 1'b0;
    @(posedge clk);
    #0.5;
    misses = 0;
    visit_all(FILL, count);
    visit_all(PROBE, probed);
    result(order_ok && count == expected_deposits && probed == expected_deposits && misses == 0,
           $sformatf("%s: reset synchronizer low at E+1, %0d registers filled with %s at E+2, %0d not filled",
                     text, count, fill_random ? "random bits" : "X", misses));
    @(negedge clk);
    rst_n = 1'b1;
    evt_valid = '0;
    evt_data = '0;
    drn_valid = '0;
    rsp_ready = 1'b1;
    model_reset();
  endtask

  // Traffic of every kind, then counts and status after the reset
  task automatic check_after_reset(input string text);
    wait_ready(text);

    // Break a register in use, to show that the bench can fail
    if ($test$plusargs("bad_deposit")) begin
      $display("xreset: %s: filling the core 2 scale of expander 1 with X after release", text);
      dut.g_bank[1].u_expander.g_scale[2].value = 'x;
    end

    write_descriptor(1, 3, descriptor(4, 33, 4, 5, 0, 1'b1));
    write_scale(4, 3);
    write_descriptor(0, 1, descriptor(0, 0, 15, 2, 100, 1'b0));
    fork
      begin
        spike(1, 5, 0);
        spike(1, 13, 1);
        spike(1, 4, 1);
      end
      begin
        spike(2, 6, 0);
        spike(2, 7, 0);
        spike(2, 10, 1);
      end
      begin
        spike(3, 8, 1);
        spike(3, 11, 0);
        spike(3, 12, 0);
      end
      begin
        spike(4, 7, 1);
        spike(4, 9, 0);
        spike(4, 5, 0);
      end
      for (int port = 5; port < 16; port++)
        spike(port, 4 + port % 8, port % 2);
    join
    spike(0, 5, 1);
    wait_quiet(text);

    read_status(0, 32'h4e464e41, text);
    read_status(2, 32'(spikes_sent), text);
    read_status(1, 32'd0, text);
    drain_all(text);
  endtask

  // Background spikes on every port but 0 until stopped
  bit traffic_on = 1'b0;

  task automatic start_traffic();
    traffic_on = 1'b1;
    for (int p = 1; p < 16; p++) begin
      automatic int port = p;
      fork
        while (traffic_on) begin
          @(negedge clk);
          if (!traffic_on) break;
          if (evt_ready[port] === 1'b1 || !evt_valid[port]) begin
            evt_valid[port] = 1'b1;
            evt_data[16*port +: 16] = {1'b0, 1'($urandom), 3'b000, 11'(4 + $urandom % 9)};
          end
        end
      join_none
    end
  endtask

  // Long chain in bank 2, head at entry 20
  localparam int LONG_AXON = 4 * 20 + 2;
  localparam int LONG_DESCRIPTORS = 120;
  int long_walk_edges;

  task automatic write_long_chain();
    for (int k = 0; k < LONG_DESCRIPTORS; k++) begin
      int entry = k == 0 ? 20 : 199 + k;
      int weight = (k % 2 ? -1 : 1) * (1 + k % 4);
      write_descriptor(2, entry, descriptor(k % 8, (41 * k) % 480, k % 5, weight, 200 + k,
                                            k == LONG_DESCRIPTORS - 1));
    end
  endtask

  // Drain requests and returns around a reset
  int          drain_edge [$];
  int          drain_unit [$];
  logic [31:0] drain_want [$];
  logic [31:0] returns [int];
  bit          drain_record = 1'b0;
  int          drain_units [] = '{0, 3, 5, 6};
  int          drain_base [] = '{0, 32, 100, 1};

  always @(negedge clk) begin
    if (drain_record) begin
      for (int u = 0; u < 8; u++)
        if (drn_rvalid[u] === 1'b1)
          returns[8 * cycle + u] = drn_rdata[32*u +: 32];
      if (cycle > reset_edge + 3 && drn_ready === 1'b1)
        drain_record = 1'b0;
    end
  end

  // Request one word a cycle on each of four units, toggling drn_half
  task automatic drain_stream(input int requests, input bit first_half);
    for (int k = 0; k < requests; k++) begin
      drn_half = first_half ^ 1'(k);
      drn_valid = '0;
      foreach (drain_units[i]) begin
        int u = drain_units[i];
        int w = drain_base[i] + k;
        drn_valid[u] = 1'b1;
        drn_addr[8*u +: 8] = 8'(w);
        if (drn_ready === 1'b1) begin
          drain_edge.push_back(cycle + 1);
          drain_unit.push_back(u);
          drain_want.push_back({16'(expected[u][drn_half][2*w + 1]), 16'(expected[u][drn_half][2*w])});
        end
      end
      @(negedge clk);
    end
    drn_valid = '0;
  endtask

  // Requests before E-2 return their word after edge 3, later ones return nothing
  task automatic check_drain_returns(input string text);
    int returned = 0;
    int silent = 0;
    int wrong = 0;
    foreach (drain_edge[i]) begin
      int key = 8 * (drain_edge[i] + 3) + drain_unit[i];
      bit due = drain_edge[i] <= reset_edge - 3;
      if (due && returns.exists(key) && returns[key] === drain_want[i]) begin
        returned++;
      end else if (!due && !returns.exists(key)) begin
        silent++;
      end else begin
        wrong++;
        if (wrong <= 5)
          $display("xreset: %s: drain on unit %0d accepted at E%0d returned %s, expected %s",
                   text, drain_unit[i], drain_edge[i] - reset_edge,
                   returns.exists(key) ? $sformatf("%h", returns[key]) : "nothing",
                   due ? $sformatf("%h", drain_want[i]) : "nothing");
      end
      returns.delete(key);
    end
    foreach (returns[key])
      $display("xreset: %s: stray read data on unit %0d at E%0d", text, key % 8, key / 8 - reset_edge);
    result(wrong == 0 && returns.size() == 0 && returned + silent > 0,
           $sformatf("%s: %0d drains returned their word, %0d returned none, %0d wrong, %0d stray",
                     text, returned, silent, wrong, returns.size()));
    drain_edge.delete();
    drain_unit.delete();
    drain_want.delete();
    returns.delete();
  endtask

  int spike_delays [] = '{1, 3, 5, 8, 12};
  int walk_delays [3];
  int scale_delays [4];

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

    // List the deposits for the coverage check
    #1;
    visit_all(LIST, expected_deposits);
    $display("xreset: %0d registers without reset", expected_deposits);
    if ($test$plusargs("list_only")) begin
      $display("%0d passed, %0d failed", 1, 0);
      $finish;
    end

    // Power up into reset and write the routing tables
    repeat (3) @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    rst_n = 1'b1;
    model_reset();
    wait_ready("power-up");
    write_descriptor(1, 1, descriptor(2, 10, 3, 1, 0, 1'b1));
    write_descriptor(0, 1, descriptor(0, 0, 15, 2, 100, 1'b0));
    write_descriptor(0, 100, descriptor(5, 200, 7, 1, 0, 1'b1));
    write_descriptor(2, 1, descriptor(3, 64, 31, 1, 0, 1'b1));
    write_descriptor(3, 1, descriptor(7, 300, 5, 3, 50, 1'b0));
    write_descriptor(3, 50, descriptor(2, 12, 1, 1, 0, 1'b1));
    write_descriptor(0, 2, descriptor(1, 500, 11, 1, 0, 1'b1));
    write_descriptor(1, 2, descriptor(4, 33, 4, 5, 0, 1'b1));
    write_descriptor(2, 2, descriptor(6, 2, 63, 1, 0, 1'b1));
    write_descriptor(3, 2, descriptor(3, 70, 2, 2, 0, 1'b1));
    write_descriptor(0, 3, descriptor(5, 100, 1, 1, 0, 1'b1));
    write_long_chain();

    // Time one walk of the long chain and check its counts
    spike(0, LONG_AXON, 0);
    repeat (2) @(negedge clk);
    long_walk_edges = 2;
    while (drn_pending !== 2'b00 && long_walk_edges < 2000) begin
      @(negedge clk);
      long_walk_edges++;
    end
    $display("xreset: long chain of %0d descriptors landed %0d edges after its spike", LONG_DESCRIPTORS, long_walk_edges);
    drain_all("power-up, long chain");
    walk_delays = '{3, long_walk_edges / 3, 2 * long_walk_edges / 3};
    scale_delays = '{10, long_walk_edges - 12, long_walk_edges - 8, long_walk_edges - 4};

    for (int pass = 0; pass < 2; pass++) begin
      automatic string fill = pass == 0 ? "X" : "random";
      fill_random = pass == 1;
      $display("xreset: pass with %s fill", fill);

      // Spike in flight, E at several edges after the last acceptance
      foreach (spike_delays[d]) begin
        automatic string text = $sformatf("%s fill, spike in flight, E at A+%0d", fill, spike_delays[d]);
        spike(1, 10, 0);
        spike(2, 6, 1);
        repeat (spike_delays[d] - 1) @(negedge clk);
        pulse_reset(text);
        check_after_reset(text);
      end

      // Heavy traffic on every port
      begin
        automatic string text = $sformatf("%s fill, traffic on 15 ports", fill);
        start_traffic();
        repeat (40) @(negedge clk);
        traffic_on = 1'b0;
        pulse_reset(text);
        check_after_reset(text);
      end

      // Descriptor write cut after two words, and complete but perhaps not applied
      begin
        automatic string text = $sformatf("%s fill, descriptor write half done", fill);
        write_descriptor(2, 1, descriptor(1, 400, 20, 7, 3, 1'b0), 2);
        pulse_reset(text);
        check_after_reset(text);
        text = $sformatf("%s fill, descriptor write not yet applied", fill);
        spike(0, 10, 0);
        write_descriptor(2, 1, table_model[2][1]);
        pulse_reset(text);
        check_after_reset(text);
      end

      // Drain in flight, E from the acceptance A to the read data
      for (int delay = 0; delay < 4; delay++) begin
        automatic string text = $sformatf("%s fill, drain in flight, E at A+%0d", fill, delay);
        spike(1, 5, 0);
        spike(2, 10, 0);
        repeat (20) @(negedge clk);
        drn_half = 1'b0;
        drn_valid = 8'b0100_0100;
        drn_addr = {8'd0, 8'd5, 8'd0, 8'd0, 8'd0, 8'd6, 8'd0, 8'd0};
        if (delay > 0) begin
          @(negedge clk);
          drn_valid = '0;
          repeat (delay - 1) @(negedge clk);
        end
        pulse_reset(text);
        check_after_reset(text);
      end

      // Status read just sent, and response waiting
      begin
        automatic string text = $sformatf("%s fill, status read in progress", fill);
        send_event(0, {4'hb, 1'b0, 8'd0, 3'd2});
        pulse_reset(text);
        check_after_reset(text);
        text = $sformatf("%s fill, response pending", fill);
        rsp_ready = 1'b0;
        send_event(0, {4'hb, 1'b0, 8'd0, 3'd0});
        repeat (6) @(negedge clk);
        result(rsp_valid === 1'b1, $sformatf("%s: response waits before reset", text));
        pulse_reset(text);
        check_after_reset(text);
      end

      // Scale write, E around the edge A that accepts the SCALE word
      for (int offset = -1; offset <= 4; offset++) begin
        automatic string text = $sformatf("%s fill, scale write, E at A%s%0d", fill, offset < 0 ? "" : "+", offset);
        automatic bit taken;
        automatic int taken_edge;
        fork
          begin
            @(negedge clk);
            offer_once(0, scale_word(2, 7), taken, taken_edge);
          end
          begin
            repeat (offset + 1) @(negedge clk);
            pulse_reset(text);
          end
        join
        $display("xreset: %s: SCALE word %s", text,
                 taken ? $sformatf("taken at E%s%0d", taken_edge < reset_edge ? "" : "+", taken_edge - reset_edge) : "not taken");
        check_after_reset(text);
      end

      // Scale write applied before the reset
      begin
        automatic string text = $sformatf("%s fill, scale write applied", fill);
        write_scale(2, 7);
        spike(0, 5, 0);
        wait_quiet(text);
        drain_all($sformatf("%s, scale 7 before reset", text));
        pulse_reset(text);
        check_after_reset(text);
      end

      // Scale write held back by a long walk, E at S+10 and close to the walk's end
      foreach (scale_delays[d]) begin
        automatic string text = $sformatf("%s fill, scale write behind a long walk, E at S+%0d", fill, scale_delays[d]);
        automatic int start;
        spike(0, LONG_AXON, 0);
        start = cycle;
        send_event(0, scale_word(2, 7));
        $display("xreset: %s: SCALE word taken by S+%0d", text, cycle - start);
        while (cycle < start + scale_delays[d] - 1)
          @(negedge clk);
        pulse_reset(text);
        check_after_reset(text);
      end

      // Reset during the walk of the long chain, with traffic
      foreach (walk_delays[d]) begin
        automatic string text = $sformatf("%s fill, long walk, E at S+%0d", fill, walk_delays[d]);
        automatic int start;
        automatic bit walking;
        spike(0, LONG_AXON, 0);
        start = cycle;
        start_traffic();
        // Rewrite a descriptor at the middle point and keep the old one in the model
        // The write waits for the walk to end, so the reset loses it.
        if (d == 1) begin
          write_descriptor(3, 2, descriptor(3, 80, 3, 9, 0, 1'b1), 4, 1'b0);
          $display("xreset: %s: rewrite of entry 2 in bank 3 taken by S+%0d, behind the walk", text, cycle - start);
        end
        while (cycle < start + walk_delays[d] - 1)
          @(negedge clk);
        traffic_on = 1'b0;
        walking = drn_pending[0] === 1'b1;
        pulse_reset(text);
        result(walking, $sformatf("%s: drn_pending[0] high at E", text));
        check_after_reset(text);
        spike(0, LONG_AXON, 1);
        wait_quiet($sformatf("%s, long chain after release", text));
        drain_all($sformatf("%s, long chain after release", text));
      end

      // Drains on four units with drn_half toggling, held on through E+1
      for (int lead = 2; lead <= 5; lead++) begin
        automatic string text = $sformatf("%s fill, drains with drn_half toggling, E at A+%0d", fill, lead);
        spike(1, 4, 0);
        spike(1, 4, 0);
        spike(1, 4, 1);
        spike(2, 6, 0);
        spike(2, 6, 1);
        spike(2, 6, 1);
        spike(3, 10, 0);
        spike(3, 10, 0);
        spike(3, 10, 1);
        wait_quiet(text);
        reset_edge = 1 << 30;
        drain_record = 1'b1;
        fork
          drain_stream(lead + 3, 1'(lead));
          begin
            repeat (lead) @(negedge clk);
            pulse_reset(text);
          end
        join
        check_after_reset(text);
        check_drain_returns(text);
      end
    end

    result(unknown_cycles == 0, $sformatf("no unknown control output in %0d cycles", cycle - 3));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("corrupt registers used after reset");
    $finish;
  end

endmodule
