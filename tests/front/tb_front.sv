// Front-end chain testbench, from event ports to expander outputs
module tb_front;
  import nf_pkg::*;

  `include "tb_common.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic                   enable = 1'b0;
  logic [PORTS-1:0]       evt_valid = '0;
  logic [PORTS-1:0]       evt_ready;
  logic [PORTS-1:0][15:0] evt_data = '0;

  logic [PORTS-1:0]       spike_valid;
  logic [PORTS-1:0][10:0] spike_axon;
  logic [PORTS-1:0]       spike_parity;
  logic [PORTS-1:0]       spike_grant;
  logic [PORTS-1:0]       spike_accepted;
  logic [PORTS-1:0]       stray_config;
  logic [PORTS-1:0][1:0]  ingress_pending;
  logic [PORTS-1:0]       port_cfg_valid;
  logic [PORTS-1:0][15:0] port_cfg_word;
  logic                   cfg_ready;

  logic [BANKS-1:0]       bank_valid;
  logic [BANKS-1:0][8:0]  bank_entry;
  logic [BANKS-1:0]       bank_parity;
  logic [BANKS-1:0]       bank_ready;
  logic                   bank_idle;
  logic [1:0]             bank_pending;
  logic                   hold;

  logic [BANKS-1:0]       desc_valid;
  descriptor_t [BANKS-1:0] desc;
  logic [BANKS-1:0]       desc_parity;
  logic [BANKS-1:0]       desc_ready;
  logic [BANKS-1:0]       lookup_idle;
  logic [BANKS-1:0][1:0]  lookup_pending;
  logic [BANKS-1:0]       walk_error;

  logic [BANKS-1:0]       route_write;
  logic [8:0]             route_entry;
  descriptor_t            route_desc;
  logic                   scale_write;
  logic [2:0]             scale_core;
  logic [7:0]             scale_value;

  logic [BANKS-1:0]            op_valid;
  logic [BANKS-1:0][2:0]       op_core;
  operation_t [BANKS-1:0]      op;
  logic [BANKS-1:0][CORES-1:0] lane_ready = '1;
  logic [BANKS-1:0]            expander_idle;
  logic [BANKS-1:0][1:0]       expander_pending;
  logic [BANKS-1:0]            clip_error;

  logic                   rsp_valid;
  logic [31:0]            rsp_data;
  logic                   rsp_ready = 1'b1;

  for (genvar i = 0; i < PORTS; i++) begin : g_ingress
    nf_ingress #(
      .CONFIG_PORT (i == 0)
    ) u_ingress (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .enable         (enable),
      .evt_valid      (evt_valid[i]),
      .evt_ready      (evt_ready[i]),
      .evt_data       (evt_data[i]),
      .spike_valid    (spike_valid[i]),
      .spike_axon     (spike_axon[i]),
      .spike_parity   (spike_parity[i]),
      .spike_grant    (spike_grant[i]),
      .spike_accepted (spike_accepted[i]),
      .cfg_valid      (port_cfg_valid[i]),
      .cfg_word       (port_cfg_word[i]),
      .cfg_ready      (i == 0 ? cfg_ready : 1'b0),
      .stray_config   (stray_config[i]),
      .pending        (ingress_pending[i])
    );
  end

  nf_bank_switch u_bank_switch (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .hold       (hold),
    .req_valid  (spike_valid),
    .req_axon   (spike_axon),
    .req_parity (spike_parity),
    .grant      (spike_grant),
    .out_valid  (bank_valid),
    .out_entry  (bank_entry),
    .out_parity (bank_parity),
    .out_ready  (bank_ready),
    .idle       (bank_idle),
    .pending    (bank_pending)
  );

  for (genvar j = 0; j < BANKS; j++) begin : g_bank
    nf_route_lookup u_lookup (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .spike_valid  (bank_valid[j]),
      .spike_entry  (bank_entry[j]),
      .spike_parity (bank_parity[j]),
      .spike_ready  (bank_ready[j]),
      .desc_valid   (desc_valid[j]),
      .desc         (desc[j]),
      .desc_parity  (desc_parity[j]),
      .desc_ready   (desc_ready[j]),
      .cfg_write    (route_write[j]),
      .cfg_entry    (route_entry),
      .cfg_desc     (route_desc),
      .walk_error   (walk_error[j]),
      .idle         (lookup_idle[j]),
      .pending      (lookup_pending[j])
    );

    nf_expander u_expander (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .desc_valid  (desc_valid[j]),
      .desc        (desc[j]),
      .desc_parity (desc_parity[j]),
      .desc_ready  (desc_ready[j]),
      .scale_write (scale_write),
      .scale_core  (scale_core),
      .scale_value (scale_value),
      .lane_ready  (lane_ready[j]),
      .op_valid    (op_valid[j]),
      .op_core     (op_core[j]),
      .op          (op[j]),
      .clip_error  (clip_error[j]),
      .idle        (expander_idle[j]),
      .pending     (expander_pending[j])
    );
  end

  nf_config_port #(
    .QUEUE_ENTRIES (32)
  ) u_config (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .enable         (enable),
    .cfg_valid      (port_cfg_valid[0]),
    .cfg_word       (port_cfg_word[0]),
    .cfg_ready      (cfg_ready),
    .hold           (hold),
    .quiet          (bank_idle & (&lookup_idle) & (&expander_idle)),
    .route_write    (route_write),
    .route_entry    (route_entry),
    .route_desc     (route_desc),
    .scale_write    (scale_write),
    .scale_core     (scale_core),
    .scale_value    (scale_value),
    .walk_error     (walk_error),
    .clip_error     (clip_error),
    .stray_config   (|stray_config),
    .spike_accepted (spike_accepted),
    .op_sent        (4'd0),
    .drn_pending    (2'd0),
    .drn_half       (1'b0),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_ready      (rsp_ready)
  );

  // Reference routing tables and scales
  descriptor_t model [BANKS][ENTRIES];
  logic [7:0]  scale_model [CORES];
  int          ops_expected [bit [29:0]];
  int          ops_left = 0;
  int          walk_errors_expected [BANKS];
  int          spikes_sent = 0;

  // Words waiting at each port
  logic [15:0] port_words [PORTS][$];
  logic [31:0] responses[$];
  int          accept_cycle [$];
  int          op_cycle [$];
  int          lane_percent = 100;
  logic [PORTS-1:0] word_taken = '0;

  function automatic bit [29:0] op_key(input logic [2:0] core, input operation_t value);
    return {core, value};
  endfunction

  // Add the operations of one spike under the present tables
  task automatic expect_spike(input logic [10:0] axon, input logic parity);
    int          bank;
    logic [8:0]  at;
    int          count;
    descriptor_t value;
    bank  = int'(axon[1:0]);
    at    = axon[10:2];
    count = 0;
    forever begin
      int last_neuron;
      int first_word;
      int last_word;
      operation_t item;
      count++;
      value = model[bank][at];
      last_neuron = int'(value.base) + int'(value.length);
      if (last_neuron > 511) last_neuron = 511;
      first_word = int'(value.base) / 2;
      last_word  = last_neuron / 2;
      for (int w = first_word; w <= last_word; w++) begin
        item.half      = parity;
        item.word      = 8'(w);
        item.increment = 16'($signed(value.weight) * $signed({1'b0, scale_model[value.core]}));
        item.mask[0]   = (w == first_word) && value.base[0];
        item.mask[1]   = (w == last_word) && !last_neuron[0];
        ops_expected[op_key(value.core, item)]++;
        ops_left++;
      end
      if (value.last || count == 512) break;
      at = value.next;
    end
    if (!value.last) walk_errors_expected[bank]++;
  endtask

  task automatic send_spike(input int port, input logic [10:0] axon, input logic parity);
    port_words[port].push_back({1'b0, parity, 3'b000, axon});
    expect_spike(axon, parity);
    spikes_sent++;
  endtask

  // Queue a descriptor write on port 0 and apply it to the reference in order
  task automatic send_descriptor(input int bank, input int entry, input descriptor_t value);
    logic [35:0] bits;
    bits = value;
    port_words[0].push_back({1'b1, 3'b001, 1'b0, 2'(bank), 9'(entry)});
    port_words[0].push_back({1'b1, 3'b100, bits[11:0]});
    port_words[0].push_back({1'b1, 3'b100, bits[23:12]});
    port_words[0].push_back({1'b1, 3'b100, bits[35:24]});
    model[bank][entry] = value;
  endtask

  task automatic send_scale(input int core, input int value);
    port_words[0].push_back({1'b1, 3'b010, 1'b0, 3'(core), 8'(value)});
    scale_model[core] = 8'(value);
  endtask

  task automatic send_status(input int index, input bit clear);
    port_words[0].push_back({1'b1, 3'b011, clear, 8'd0, 3'(index)});
  endtask

  function automatic descriptor_t run(input int core, input int base, input int length, input int weight,
                                      input int next, input bit last);
    descriptor_t value;
    value.core   = 3'(core);
    value.base   = 9'(base);
    value.length = 6'(length);
    value.weight = 8'(weight);
    value.next   = 9'(next);
    value.last   = last;
    return value;
  endfunction

  // Check and collect at every edge, then drive the ports just after it
  always @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < PORTS; i++) begin
        word_taken[i] = evt_valid[i] && evt_ready[i];
        if (word_taken[i]) begin
          void'(port_words[i].pop_front());
          if (!evt_data[i][15]) accept_cycle.push_back(cycle);
        end
      end
      for (int j = 0; j < BANKS; j++) begin
        if (op_valid[j]) begin
          bit [29:0] key;
          op_cycle.push_back(cycle);
          key = op_key(op_core[j], op[j]);
          if (ops_expected.exists(key) && ops_expected[key] > 0) begin
            ops_expected[key]--;
            ops_left--;
          end else begin
            `CHECK(0, $sformatf("bank %0d unexpected operation core %0d word %0d increment %0d mask %b",
                   j, op_core[j], op[j].word, $signed(op[j].increment), op[j].mask))
          end
        end
      end
      if (rsp_valid && rsp_ready) responses.push_back(rsp_data);
    end

    #1;
    for (int i = 0; i < PORTS; i++) begin
      evt_valid[i] = port_words[i].size() > 0;
      if (evt_valid[i]) evt_data[i] = port_words[i][0];
    end
    for (int j = 0; j < BANKS; j++) begin
      for (int u = 0; u < CORES; u++) lane_ready[j][u] = ($urandom_range(99) < lane_percent);
    end
  end

  task automatic wait_done(input int limit);
    int waited;
    int words_left;
    waited = 0;
    forever begin
      words_left = 0;
      for (int i = 0; i < PORTS; i++) words_left += port_words[i].size();
      if ((words_left == 0 && ops_left == 0 && bank_idle && (&lookup_idle) && (&expander_idle) && !hold && !rsp_valid)
          || waited >= limit) break;
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    `CHECK(words_left == 0, $sformatf("%0d words not taken", words_left))
    `CHECK(ops_left == 0, $sformatf("%0d operations missing", ops_left))
  endtask

  task automatic read_status(input int index, input bit clear, output logic [31:0] value);
    send_status(index, clear);
    wait_done(2000);
    if (responses.size() == 0) begin
      `CHECK(0, "no status response")
      value = 'x;
    end else begin
      value = responses.pop_back();
    end
  endtask

  initial begin
    logic [31:0] value;
    for (int u = 0; u < CORES; u++) scale_model[u] = 8'd1;
    for (int j = 0; j < BANKS; j++) walk_errors_expected[j] = 0;
    $display("tb_front");
    #2;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    enable = 1'b1;

    begin_case("routing tables written through port 0");
    for (int j = 0; j < BANKS; j++) begin
      for (int e = 0; e < 64; e++) begin
        send_descriptor(j, e, run((j + e) % 8, (e * 7) % 512, e % 64, e - 32, 64 + e, 1'b0));
        send_descriptor(j, 64 + e, run((j + e + 3) % 8, (e * 13) % 512, (e * 5) % 64, 100 - e, 0, 1'b1));
      end
    end
    send_scale(2, 3);
    send_scale(7, 200);
    wait_done(200000);
    read_status(0, 1'b0, value);
    `CHECK(value == 32'h4E46_4E41, $sformatf("ID %08h", value))
    end_case();

    begin_case("first operation registered four edges after the spike is accepted");
    accept_cycle.delete();
    op_cycle.delete();
    send_spike(5, {9'd3, 2'd1}, 1'b1);
    wait_done(100);
    `CHECK(accept_cycle.size() == 1 && op_cycle.size() > 0, "spike or operations missing")
    if (accept_cycle.size() == 1 && op_cycle.size() > 0) begin
      $display("    accepted at edge %0d, first operation seen after edge %0d", accept_cycle[0], op_cycle[0] - 1);
      `CHECK(op_cycle[0] - 1 == accept_cycle[0] + 4, $sformatf("first operation at edge %0d after acceptance",
             op_cycle[0] - 1 - accept_cycle[0]))
    end
    end_case();

    begin_case("chains of one-word runs give one operation a cycle from every expander");
    for (int j = 0; j < BANKS; j++) begin
      for (int k = 0; k < 32; k++) begin
        send_descriptor(j, 300 + k, run(k % 8, 2 * k + (k % 2), 1 - (k % 2), k + 1, 301 + k, k == 31));
      end
    end
    wait_done(20000);
    op_cycle.delete();
    for (int j = 0; j < BANKS; j++) send_spike(4 * j + j, {9'd300, 2'(j)}, 1'b0);
    wait_done(1000);
    `CHECK(op_cycle.size() == 128, $sformatf("%0d operations", op_cycle.size()))
    if (op_cycle.size() == 128) begin
      op_cycle.sort();
      `CHECK(op_cycle[127] - op_cycle[0] <= 31 + 2, $sformatf("128 operations over four banks took %0d cycles", op_cycle[127] - op_cycle[0] + 1))
      $display("    128 operations from four chains of 32 in %0d cycles", op_cycle[127] - op_cycle[0] + 1);
    end
    end_case();

    begin_case("spikes on every port under random lane readiness");
    lane_percent = 50;
    for (int k = 0; k < 400; k++) begin
      send_spike($urandom_range(PORTS - 1), {9'($urandom_range(63)), 2'($urandom)}, 1'($urandom));
    end
    wait_done(100000);
    lane_percent = 100;
    end_case();

    begin_case("descriptor writes on port 0 fall between the spikes around them");
    for (int k = 0; k < 20; k++) begin
      send_spike(0, {9'd10, 2'd2}, 1'b0);
      send_descriptor(2, 10, run(k % 8, k * 9, k % 4, k + 1, 74, k % 2 == 0));
      send_spike(0, {9'd10, 2'd2}, 1'b1);
      for (int p = 1; p < PORTS; p++) send_spike(p, {9'(20 + p), 2'(p)}, 1'($urandom));
    end
    wait_done(100000);
    end_case();

    // Spikes on the other ports would meet these writes in a free order
    begin_case("scale writes on port 0 fall between the spikes around them");
    for (int k = 0; k < 16; k++) begin
      send_spike(0, {9'(k), 2'(k)}, 1'b0);
      send_scale(k % 8, 3 * k + 1);
      send_spike(0, {9'(k), 2'(k)}, 1'b1);
    end
    wait_done(100000);
    end_case();

    begin_case("a looping chain ends and the repair behind it gets through");
    send_descriptor(1, 200, run(4, 0, 3, 1, 201, 1'b0));
    send_descriptor(1, 201, run(5, 0, 1, 1, 200, 1'b0));
    read_status(1, 1'b1, value);
    send_spike(0, {9'd200, 2'd1}, 1'b0);
    send_descriptor(1, 201, run(5, 0, 1, 1, 0, 1'b1));
    send_spike(0, {9'd200, 2'd1}, 1'b1);
    wait_done(20000);
    read_status(1, 1'b1, value);
    `CHECK(value == 32'h0000_0002, $sformatf("ERRORS %08h after the loop, expected 00000002", value))
    end_case();

    begin_case("SPIKES counts every accepted spike");
    read_status(2, 1'b0, value);
    `CHECK(value == 32'(spikes_sent), $sformatf("SPIKES %0d, sent %0d", value, spikes_sent))
    end_case();

    finish_bench("tb_front");
  end

endmodule
