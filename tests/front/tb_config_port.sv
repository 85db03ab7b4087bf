// Configuration port testbench
module tb_config_port;
  import nf_pkg::*;

  `include "tb_common.svh"

  localparam int QUEUE_ENTRIES = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic              enable = 1'b0;
  logic              cfg_valid = 1'b0;
  logic [15:0]       cfg_word = '0;
  logic              cfg_ready;
  logic              hold;
  logic              quiet = 1'b1;
  logic [BANKS-1:0]  route_write;
  logic [8:0]        route_entry;
  descriptor_t       route_desc;
  logic              scale_write;
  logic [2:0]        scale_core;
  logic [7:0]        scale_value;
  logic [BANKS-1:0]  walk_error = '0;
  logic [BANKS-1:0]  clip_error = '0;
  logic              stray_config = 1'b0;
  logic [PORTS-1:0]  spike_accepted = '0;
  logic [BANKS-1:0]  op_sent = '0;
  logic [1:0]        drn_pending = '0;
  logic              drn_half = 1'b0;
  logic              rsp_valid;
  logic [31:0]       rsp_data;
  logic              rsp_ready = 1'b1;

  nf_config_port #(
    .QUEUE_ENTRIES (QUEUE_ENTRIES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .enable         (enable),
    .cfg_valid      (cfg_valid),
    .cfg_word       (cfg_word),
    .cfg_ready      (cfg_ready),
    .hold           (hold),
    .quiet          (quiet),
    .route_write    (route_write),
    .route_entry    (route_entry),
    .route_desc     (route_desc),
    .scale_write    (scale_write),
    .scale_core     (scale_core),
    .scale_value    (scale_value),
    .walk_error     (walk_error),
    .clip_error     (clip_error),
    .stray_config   (stray_config),
    .spike_accepted (spike_accepted),
    .op_sent        (op_sent),
    .drn_pending    (drn_pending),
    .drn_half       (drn_half),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_ready      (rsp_ready)
  );

  // Words waiting at the head of port 0
  logic [15:0] words[$];
  int          word_gap_percent = 0;

  // Expected writes and responses
  typedef struct {
    logic [1:0]  bank;
    logic [8:0]  entry;
    logic [35:0] value;
  } route_t;

  typedef struct {
    logic [2:0] core;
    logic [7:0] value;
  } scale_t;

  route_t route_expected[$];
  scale_t scale_expected[$];
  logic [31:0] response_expected[$];

  // Decoder reference state
  logic        packet_open = 1'b0;
  int          packet_count = 0;
  logic [1:0]  packet_bank;
  logic [8:0]  packet_entry;
  logic [35:0] packet_value;

  // Status reference state
  logic [31:0] spikes_model = '0;
  logic [31:0] operations_model = '0;
  logic [9:0]  errors_model = '0;
  int          status_edge = -1;
  logic [2:0]  status_index;
  logic        status_clear;
  logic [31:0] status_snapshot;

  // Sequencing monitor state
  int          hold_cycles = 0;
  logic        quiet_under_hold = 1'b0;
  int          writes_seen = 0;
  int          malformed_expected = 0;
  int          quiet_percent = 100;
  int          pulse_percent = 0;
  int          rsp_ready_percent = 100;
  logic [31:0] held_rsp_data;
  logic        held_rsp_valid = 1'b0;

  function automatic logic [31:0] status_value_of(input logic [2:0] index, input logic [1:0] pending_now,
                                                  input logic half_now);
    case (index)
      3'd0:    return 32'h4E46_4E41;
      3'd2:    return spikes_model;
      3'd3:    return operations_model;
      3'd4:    return {16'd0, 8'(QUEUE_ENTRIES), 5'd0, half_now, pending_now};
      default: return 32'd0;
    endcase
  endfunction

  // Decode one taken word in the reference
  task automatic model_word(input logic [15:0] word, output logic malformed);
    logic [2:0] kind;
    kind      = word[14:12];
    malformed = 1'b0;
    case (kind)
      3'b001: begin
        malformed    = packet_open;
        packet_open  = 1'b1;
        packet_count = 0;
        packet_bank  = word[10:9];
        packet_entry = word[8:0];
      end
      3'b010: begin
        malformed   = packet_open;
        packet_open = 1'b0;
        scale_expected.push_back('{core: word[10:8], value: word[7:0]});
      end
      3'b011: begin
        malformed    = packet_open;
        packet_open  = 1'b0;
        status_edge  = cycle;
        status_index = word[2:0];
        status_clear = word[11];
      end
      3'b100: begin
        if (!packet_open) begin
          malformed = 1'b1;
        end else begin
          packet_value[12 * packet_count +: 12] = word[11:0];
          packet_count++;
          if (packet_count == 3) begin
            route_expected.push_back('{bank: packet_bank, entry: packet_entry, value: packet_value});
            packet_open = 1'b0;
          end
        end
      end
      default: malformed = 1'b1;
    endcase
    if (malformed) malformed_expected++;
  endtask

  // Check and model at every edge, then drive the inputs just after it
  always @(posedge clk) begin
    logic        taken;
    logic        malformed;
    logic [9:0]  events;
    int          spike_count;
    int          op_count;
    taken     = cfg_valid && cfg_ready;
    malformed = 1'b0;

    if (rst_n && enable) begin
      // Status sources, counted with the edge rules of the block
      spike_count = $countones(spike_accepted);
      op_count    = $countones(op_sent);
      if (taken) begin
        model_word(cfg_word, malformed);
        `CHECK(!hold, "word taken while hold is high")
      end
      if (status_edge == cycle) begin
        status_snapshot = status_value_of(status_index, drn_pending, drn_half);
        if (status_index == 3'd3) status_snapshot = operations_model;
      end
      spikes_model     = spikes_model + 32'(spike_count);
      operations_model = operations_model + 32'(op_count);
      if (status_edge == cycle && status_index == 3'd2) status_snapshot = spikes_model;

      events = {stray_config, malformed, clip_error, walk_error};
      if (status_edge >= 0 && cycle == status_edge + 2) begin
        if (status_index == 3'd1) status_snapshot = {22'd0, errors_model};
        response_expected.push_back(status_snapshot);
        if (status_index == 3'd1 && status_clear) errors_model = '0;
        status_edge = -1;
      end
      errors_model = errors_model | events;

      // Write order: hold, quiet seen under hold, one-cycle write, release
      if (hold) hold_cycles++;
      if (route_write != '0 || scale_write) begin
        writes_seen++;
        `CHECK(hold, "write applied without hold")
        `CHECK(quiet_under_hold, "write applied before quiet was seen under hold")
        `CHECK($countones(route_write) + int'(scale_write) == 1, "more than one write strobe")
        `CHECK(!cfg_ready, "port 0 ready during a write")
        quiet_under_hold = 1'b0;
      end
      if (hold && quiet) quiet_under_hold = 1'b1;
      if (!hold) quiet_under_hold = 1'b0;

      if (route_write != '0) begin
        if (route_expected.size() == 0) begin
          `CHECK(0, "unexpected route write")
        end else begin
          route_t want;
          want = route_expected.pop_front();
          `CHECK(route_write == (4'b0001 << want.bank), $sformatf("route write to banks %b, expected bank %0d", route_write, want.bank))
          `CHECK(route_entry == want.entry, $sformatf("route entry %0d, expected %0d", route_entry, want.entry))
          `CHECK(route_desc == want.value, $sformatf("route descriptor %09h, expected %09h", route_desc, want.value))
        end
      end
      if (scale_write) begin
        if (scale_expected.size() == 0) begin
          `CHECK(0, "unexpected scale write")
        end else begin
          scale_t want;
          want = scale_expected.pop_front();
          `CHECK(scale_core == want.core && scale_value == want.value, "scale write contents")
        end
      end

      // Response channel
      if (held_rsp_valid) begin
        `CHECK(rsp_valid, "response withdrawn before it was taken")
        `CHECK(rsp_data == held_rsp_data, "response data changed before it was taken")
      end
      if (rsp_valid) begin
        `CHECK(!cfg_ready, "port 0 ready while a response waits")
      end
      if (rsp_valid && rsp_ready) begin
        if (response_expected.size() == 0) begin
          `CHECK(0, "unexpected response")
        end else begin
          logic [31:0] want;
          want = response_expected.pop_front();
          `CHECK(rsp_data == want, $sformatf("response %08h, expected %08h", rsp_data, want))
        end
      end
      held_rsp_valid = rsp_valid && !rsp_ready;
      held_rsp_data  = rsp_data;
    end

    if (!enable) begin
      `CHECK(!cfg_ready && !rsp_valid, "port active while not enabled")
    end

    #1;
    // Present the next word at the head of port 0
    if (taken || !cfg_valid) begin
      if (words.size() > 0 && ($urandom_range(99) >= word_gap_percent)) begin
        cfg_valid = 1'b1;
        cfg_word  = words.pop_front();
      end else begin
        cfg_valid = 1'b0;
      end
    end
    quiet     = ($urandom_range(99) < quiet_percent);
    rsp_ready = ($urandom_range(99) < rsp_ready_percent);
    if (pulse_percent > 0) begin
      for (int i = 0; i < PORTS; i++) spike_accepted[i] = ($urandom_range(99) < pulse_percent);
      for (int j = 0; j < BANKS; j++) op_sent[j] = ($urandom_range(99) < pulse_percent);
      walk_error   = ($urandom_range(999) < 5) ? 4'($urandom) : 4'd0;
      clip_error   = ($urandom_range(999) < 5) ? 4'($urandom) : 4'd0;
      stray_config = ($urandom_range(999) < 5);
      if ($urandom_range(9) == 0) drn_pending = 2'($urandom);
      if ($urandom_range(9) == 0) drn_half = 1'($urandom);
    end else begin
      spike_accepted = '0;
      op_sent        = '0;
      walk_error     = '0;
      clip_error     = '0;
      stray_config   = 1'b0;
    end
  end

  // Word builders
  function automatic logic [15:0] desc_word(input int bank, input int entry);
    return {1'b1, 3'b001, 1'b0, 2'(bank), 9'(entry)};
  endfunction

  function automatic logic [15:0] data_word(input logic [11:0] payload);
    return {1'b1, 3'b100, payload};
  endfunction

  function automatic logic [15:0] scale_word(input int core, input int value);
    return {1'b1, 3'b010, 1'b0, 3'(core), 8'(value)};
  endfunction

  function automatic logic [15:0] status_word(input int index, input bit clear);
    return {1'b1, 3'b011, clear, 8'd0, 3'(index)};
  endfunction

  task automatic send_descriptor(input int bank, input int entry, input logic [35:0] value);
    words.push_back(desc_word(bank, entry));
    words.push_back(data_word(value[11:0]));
    words.push_back(data_word(value[23:12]));
    words.push_back(data_word(value[35:24]));
  endtask

  task automatic wait_done(input int limit);
    int waited;
    waited = 0;
    while ((words.size() > 0 || cfg_valid || hold || rsp_valid || status_edge >= 0 ||
            route_expected.size() > 0 || scale_expected.size() > 0 || response_expected.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (3) @(posedge clk);
    `CHECK(route_expected.size() == 0, $sformatf("%0d route writes missing", route_expected.size()))
    `CHECK(scale_expected.size() == 0, $sformatf("%0d scale writes missing", scale_expected.size()))
    `CHECK(response_expected.size() == 0, $sformatf("%0d responses missing", response_expected.size()))
    `CHECK(!hold, "hold still high")
  endtask

  task automatic expect_errors(input logic [9:0] value);
    words.push_back(status_word(1, 1'b0));
    wait_done(100);
    `CHECK(errors_model == value, $sformatf("reference errors %03h, expected %03h", errors_model, value))
  endtask

  initial begin
    logic [35:0] value;
    int          start;
    $display("tb_config_port");
    #2;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    begin_case("nothing taken or answered while not enabled");
    words.push_back(status_word(0, 1'b0));
    repeat (10) @(posedge clk);
    `CHECK(words.size() == 0 && cfg_valid, "word not offered")
    #1;
    enable = 1'b1;
    wait_done(100);
    end_case();

    begin_case("identity and reserved registers");
    words.push_back(status_word(0, 1'b0));
    words.push_back(status_word(5, 1'b0));
    words.push_back(status_word(6, 1'b1));
    words.push_back(status_word(7, 1'b0));
    wait_done(200);
    end_case();

    begin_case("descriptor write waits for quiet under hold");
    quiet_percent = 0;
    value = 36'h8_1234_5678;
    send_descriptor(2, 300, value);
    repeat (30) @(posedge clk);
    `CHECK(hold, "hold not raised after the last DATA word")
    `CHECK(!cfg_ready, "port 0 ready while a write waits")
    `CHECK(route_expected.size() == 1, "write applied without quiet")
    start = writes_seen;
    quiet_percent = 100;
    wait_done(100);
    `CHECK(writes_seen == start + 1, "write not applied once")
    end_case();

    begin_case("scale write waits for quiet under hold");
    quiet_percent = 0;
    words.push_back(scale_word(5, 200));
    repeat (10) @(posedge clk);
    `CHECK(hold && scale_expected.size() == 1, "scale write not held")
    quiet_percent = 100;
    wait_done(100);
    end_case();

    begin_case("quiet for a single cycle under hold is enough");
    quiet_percent = 0;
    send_descriptor(1, 7, 36'h0_0F0F_0F0F);
    wait (hold);
    repeat (5) @(posedge clk);
    #2;
    quiet = 1'b1;
    repeat (10) @(posedge clk);
    `CHECK(route_expected.size() == 0, "write not applied after one quiet cycle")
    quiet_percent = 100;
    wait_done(100);
    end_case();

    begin_case("malformed words and packets");
    words.push_back({1'b1, 3'b000, 12'h123});
    words.push_back({1'b1, 3'b101, 12'h123});
    words.push_back({1'b1, 3'b110, 12'h123});
    words.push_back({1'b1, 3'b111, 12'h123});
    words.push_back(data_word(12'hABC));
    words.push_back(desc_word(0, 1));
    words.push_back(data_word(12'h111));
    words.push_back(scale_word(3, 9));
    words.push_back(desc_word(3, 2));
    words.push_back(data_word(12'h222));
    words.push_back(data_word(12'h333));
    words.push_back(desc_word(1, 3));
    words.push_back(data_word(12'h444));
    words.push_back({1'b1, 3'b111, 12'h000});
    words.push_back(data_word(12'h555));
    words.push_back(data_word(12'h666));
    words.push_back(desc_word(2, 4));
    words.push_back(status_word(2, 1'b0));
    wait_done(300);
    `CHECK(malformed_expected == 9, $sformatf("testbench counted %0d malformed words", malformed_expected))
    expect_errors(10'h100);
    end_case();

    begin_case("errors are sticky and clear after a clearing read");
    words.push_back(status_word(1, 1'b1));
    wait_done(100);
    expect_errors(10'h000);
    // Raise each source for one cycle, after the driver has cleared them
    @(posedge clk);
    #2;
    walk_error = 4'b0100;
    clip_error = 4'b0010;
    stray_config = 1'b1;
    expect_errors(10'h224);
    expect_errors(10'h224);
    words.push_back(status_word(1, 1'b1));
    wait_done(100);
    expect_errors(10'h000);
    end_case();

    begin_case("state register follows drn_pending and drn_half");
    for (int k = 0; k < 8; k++) begin
      @(posedge clk);
      #2;
      drn_pending = 2'(k);
      drn_half = 1'(k >> 2);
      words.push_back(status_word(4, 1'b0));
      wait_done(100);
    end
    end_case();

    begin_case("counters and errors under random pulses");
    pulse_percent = 30;
    for (int k = 0; k < 60; k++) begin
      words.push_back(status_word($urandom_range(7), 1'($urandom)));
      if ($urandom_range(3) == 0) words.push_back(status_word(2, 1'b0));
      if ($urandom_range(3) == 0) words.push_back(status_word(3, 1'b0));
    end
    wait_done(5000);
    pulse_percent = 0;
    end_case();

    begin_case("response waits for rsp_ready");
    rsp_ready_percent = 20;
    pulse_percent = 30;
    for (int k = 0; k < 40; k++) words.push_back(status_word($urandom_range(4), 1'($urandom)));
    wait_done(5000);
    rsp_ready_percent = 100;
    pulse_percent = 0;
    end_case();

    begin_case("random word stream");
    rsp_ready_percent = 60;
    pulse_percent = 20;
    quiet_percent = 40;
    word_gap_percent = 30;
    for (int k = 0; k < 600; k++) begin
      case ($urandom_range(9))
        0, 1, 2: send_descriptor($urandom_range(3), $urandom_range(511), {$urandom, $urandom});
        3:       words.push_back(scale_word($urandom_range(7), $urandom_range(255)));
        4, 5:    words.push_back(status_word($urandom_range(7), 1'($urandom)));
        6:       words.push_back(data_word(12'($urandom)));
        7:       words.push_back(desc_word($urandom_range(3), $urandom_range(511)));
        default: words.push_back({1'b1, 3'($urandom), 12'($urandom)});
      endcase
    end
    wait_done(50000);
    $display("    %0d writes applied", writes_seen);
    end_case();

    finish_bench("tb_config_port");
  end

endmodule
