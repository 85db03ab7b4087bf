// Landing unit testbench
module tb_landing;
  import nf_pkg::*;

  parameter int QUEUE_ENTRIES = 32;

  localparam int LANES = BANKS;
  localparam int WORDS = 512;
  localparam int COUNTERS = 2 * WORDS;
  localparam int COUNTER_MAX = 32767;
  localparam int COUNTER_MIN = -32768;
  localparam int SHOWN_ERRORS = 30;
  localparam int CLEAR_CYCLES = 256;

  typedef enum int {
    DRAIN_FLIGHT,
    DRAIN_CHECK,
    DRAIN_EXPECT
  } drain_kind_t;

  typedef struct {
    logic [8:0]  addr;
    drain_kind_t kind;
    logic [31:0] expected;
    int          accepted;
  } drain_t;

  // DUT ports
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [LANES-1:0]       lane_valid = '0;
  operation_t [LANES-1:0] lane_op = '0;
  logic [LANES-1:0]       lane_ready;
  logic                   drn_enable;
  logic                   drn_valid = 1'b0;
  logic [7:0]             drn_addr = '0;
  logic                   drn_half = 1'b0;
  logic                   drn_rvalid;
  logic [31:0]            drn_rdata;
  logic                   clear_done;
  logic [1:0]             pending;
  logic                   op_written;

  always #4 clk = ~clk;

  nf_landing_unit #(
    .QUEUE_ENTRIES (QUEUE_ENTRIES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .lane_valid (lane_valid),
    .lane_op    (lane_op),
    .lane_ready (lane_ready),
    .drn_enable (drn_enable),
    .drn_valid  (drn_valid),
    .drn_addr   (drn_addr),
    .drn_half   (drn_half),
    .drn_rvalid (drn_rvalid),
    .drn_rdata  (drn_rdata),
    .clear_done (clear_done),
    .pending    (pending),
    .op_written (op_written)
  );

  // Hold drains off until the clear is done, as the block does
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drn_enable <= 1'b0;
    end else begin
      drn_enable <= clear_done;
    end
  end

  // test bookkeeping
  int edge_count = 0;
  int errors = 0;
  int passed = 0;
  int failed = 0;
  int test_errors_start;
  int test_start_edge;
  int test_budget;
  string test_name = "setup";

  // reference model per counter {half, word, odd}
  int     base_value [COUNTERS];
  longint pos_sum [COUNTERS];
  longint neg_sum [COUNTERS];
  longint abs_sum [COUNTERS];
  longint carried [COUNTERS];
  bit     flight_drained [COUNTERS];
  bit     has_exact [WORDS];
  logic [31:0] exact_word [WORDS];

  // stimulus
  operation_t lane_fifo [LANES][$];
  operation_t timed_op [LANES][int];
  bit [LANES-1:0] send_next = '0;
  operation_t [LANES-1:0] op_next;
  int lane_rate = 100;
  drain_t drain_fifo [$];
  drain_t timed_drain [int];
  drain_t drain_wait [$];
  drain_t drain_accepted [$];
  int drain_rate = 100;
  bit drain_junk = 1'b0;
  bit drain_recorded = 1'b0;
  bit stimulus_off = 1'b0;
  longint planned_abs [COUNTERS];

  // observations
  bit [LANES-1:0] ready_before = '0;
  bit [1:0] captured_halves = '0;
  int captured_ops = 0;
  int written_ops = 0;
  int last_write_edge = -1;
  int capture_edge [LANES];
  int read_edges [WORDS][$];
  int write_edges [WORDS][$];
  int lane_low_seen [LANES];
  int drains_returned = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("  ERROR [%s] edge %0d: %s", test_name, edge_count, message);
    end
  endfunction

  function automatic int saturate(longint value);
    if (value > COUNTER_MAX) return COUNTER_MAX;
    if (value < COUNTER_MIN) return COUNTER_MIN;
    return int'(value);
  endfunction

  function automatic int counter_index(logic [8:0] addr, int odd);
    return 2 * int'(addr) + odd;
  endfunction

  function automatic operation_t make_op(logic [8:0] addr, int increment, logic [1:0] mask);
    operation_t op;
    op.half      = addr[8];
    op.word      = addr[7:0];
    op.increment = 16'(increment);
    op.mask      = mask;
    return op;
  endfunction

  // model
  function automatic void model_reset();
    for (int c = 0; c < COUNTERS; c++) begin
      base_value[c]     = 0;
      pos_sum[c]        = 0;
      neg_sum[c]        = 0;
      abs_sum[c]        = 0;
      carried[c]        = 0;
      flight_drained[c] = 1'b0;
      planned_abs[c]    = 0;
    end
    for (int w = 0; w < WORDS; w++) begin
      has_exact[w] = 1'b0;
      read_edges[w].delete();
      write_edges[w].delete();
    end
  endfunction

  function automatic void model_apply(operation_t op);
    int increment;
    int c;
    increment = int'(signed'(op.increment));
    for (int odd = 0; odd < 2; odd++) begin
      if (!op.mask[odd]) begin
        c = counter_index({op.half, op.word}, odd);
        if (increment > 0) pos_sum[c] += increment;
        else neg_sum[c] += increment;
        abs_sum[c] += (increment < 0) ? -increment : increment;
      end
    end
  endfunction

  // Bounds of a counter after mixed increments, either order of the signs
  function automatic void model_bounds(int c, output int low, output int high);
    int negative_first;
    int positive_first;
    negative_first = saturate(longint'(saturate(longint'(base_value[c]) + neg_sum[c])) + pos_sum[c]);
    positive_first = saturate(longint'(saturate(longint'(base_value[c]) + pos_sum[c])) + neg_sum[c]);
    low  = (negative_first < positive_first) ? negative_first : positive_first;
    high = (negative_first < positive_first) ? positive_first : negative_first;
  endfunction

  function automatic void model_clear_counter(int c, int value);
    base_value[c]     = value;
    pos_sum[c]        = 0;
    neg_sum[c]        = 0;
    abs_sum[c]        = 0;
    carried[c]        = 0;
    flight_drained[c] = 1'b0;
    planned_abs[c]    = 0;
  endfunction

  // Fold a quiet word into its exact value; only valid where bounds meet
  function automatic void model_settle(logic [8:0] addr);
    int low;
    int high;
    int c;
    for (int odd = 0; odd < 2; odd++) begin
      c = counter_index(addr, odd);
      model_bounds(c, low, high);
      if (low != high || flight_drained[c]) begin
        fail($sformatf("cannot settle word %0d", addr));
      end
      model_clear_counter(c, low);
    end
  endfunction

  // Keep every partial sum of a counter clear of saturation
  function automatic bit model_safe(logic [8:0] addr, logic [1:0] mask, int increment);
    int c;
    longint magnitude;
    magnitude = (increment < 0) ? -increment : increment;
    for (int odd = 0; odd < 2; odd++) begin
      c = counter_index(addr, odd);
      if (!mask[odd]) begin
        if (longint'((base_value[c] < 0) ? -base_value[c] : base_value[c]) + planned_abs[c] + magnitude >= 32000) begin
          return 1'b0;
        end
      end
    end
    for (int odd = 0; odd < 2; odd++) begin
      if (!mask[odd]) planned_abs[counter_index(addr, odd)] += magnitude;
    end
    return 1'b1;
  endfunction

  // Compare a drained half with the model and leave it cleared
  function automatic void model_check(logic [8:0] addr, int odd, logic [15:0] value);
    int c;
    int low;
    int high;
    int got;
    longint exact;
    c = counter_index(addr, odd);
    got = int'(signed'(value));
    if (flight_drained[c]) begin
      exact = longint'(base_value[c]) + pos_sum[c] + neg_sum[c] - carried[c];
      if (longint'((base_value[c] < 0) ? -base_value[c] : base_value[c]) + abs_sum[c] >= 32768) begin
        fail($sformatf("word %0d half %0d saturates after mid-flight drains", addr, odd));
      end else if (longint'(got) != exact) begin
        fail($sformatf("word %0d %s: got %0d, expected %0d after mid-flight drains",
                       addr, odd ? "odd" : "even", got, exact));
      end
    end else begin
      model_bounds(c, low, high);
      if (got < low || got > high) begin
        fail($sformatf("word %0d %s: got %0d, outside %0d .. %0d (start %0d, +%0d, %0d)",
                       addr, odd ? "odd" : "even", got, low, high, base_value[c], pos_sum[c], neg_sum[c]));
      end
    end
    model_clear_counter(c, 0);
  endfunction

  // Drive lanes and drains between edges, like the registers upstream
  always @(negedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      lane_valid[j] = 1'b0;
      lane_op[j]    = operation_t'($urandom);
      if (!stimulus_off && timed_op[j].exists(edge_count + 1)) begin
        if (send_next[j]) begin
          fail($sformatf("lane %0d: timed and queued operation at one edge", j));
        end
        lane_valid[j] = 1'b1;
        lane_op[j]    = timed_op[j][edge_count + 1];
        timed_op[j].delete(edge_count + 1);
      end else if (!stimulus_off && send_next[j]) begin
        lane_valid[j] = 1'b1;
        lane_op[j]    = op_next[j];
      end
      send_next[j] = 1'b0;
      if (!stimulus_off && lane_ready[j] && lane_fifo[j].size() > 0 && ($urandom % 100) < lane_rate) begin
        send_next[j] = 1'b1;
        op_next[j]   = lane_fifo[j].pop_front();
      end
    end

    drn_valid      = 1'b0;
    drain_recorded = 1'b0;
    drn_addr       = 8'($urandom);
    drn_half       = 1'($urandom);
    if (!stimulus_off && timed_drain.exists(edge_count + 1)) begin
      drn_valid      = 1'b1;
      drain_recorded = 1'b1;
      {drn_half, drn_addr} = timed_drain[edge_count + 1].addr;
      drain_wait.push_back(timed_drain[edge_count + 1]);
      timed_drain.delete(edge_count + 1);
    end else if (!stimulus_off && drain_fifo.size() > 0 && drn_enable && ($urandom % 100) < drain_rate) begin
      drn_valid      = 1'b1;
      drain_recorded = 1'b1;
      {drn_half, drn_addr} = drain_fifo[0].addr;
      drain_wait.push_back(drain_fifo.pop_front());
    end else if (drain_junk && !drn_enable) begin
      drn_valid = 1'b1;
    end
  end

  // Observe every edge
  always @(posedge clk) begin
    int now;
    drain_t drain;

    now = edge_count + 1;
    edge_count <= now;

    if (rst_n) begin
      // lanes
      for (int j = 0; j < LANES; j++) begin
        if (lane_valid[j]) begin
          if (!ready_before[j]) begin
            fail($sformatf("lane %0d: operation sent without ready", j));
          end
          model_apply(lane_op[j]);
          captured_ops++;
          capture_edge[j] = now;
        end
        if (!lane_ready[j]) lane_low_seen[j]++;
      end

      // pending must cover an operation from the edge after its capture
      for (int half = 0; half < 2; half++) begin
        if (captured_halves[half] && !pending[half]) begin
          fail($sformatf("pending[%0d] low after a capture", half));
        end
      end
      captured_halves = '0;
      for (int j = 0; j < LANES; j++) begin
        if (lane_valid[j]) captured_halves[lane_op[j].half] = 1'b1;
      end

      if (!clear_done) begin
        if (lane_ready != '0) fail("lane_ready high during the clear");
        if (op_written) fail("op_written during the clear");
        if (drn_rvalid) fail("drain data during the clear");
      end

      // drains
      if (drn_valid && drain_recorded) begin
        drain = drain_wait.pop_front();
        if (drn_enable) begin
          drain.accepted = now;
          drain_accepted.push_back(drain);
        end else begin
          fail("testbench drain sent while drains are disabled");
        end
      end

      if (drn_rvalid) begin
        drains_returned++;
        if (drain_accepted.size() == 0) begin
          fail("drain data without a request");
        end else begin
          drain = drain_accepted.pop_front();
          if (now - 1 != drain.accepted + 3) begin
            fail($sformatf("drain data registered %0d edges after the request", now - 1 - drain.accepted));
          end
          case (drain.kind)
            DRAIN_FLIGHT: begin
              for (int odd = 0; odd < 2; odd++) begin
                carried[counter_index(drain.addr, odd)] += longint'(signed'(odd ? drn_rdata[31:16] : drn_rdata[15:0]));
                flight_drained[counter_index(drain.addr, odd)] = 1'b1;
              end
            end
            DRAIN_CHECK: begin
              model_check(drain.addr, 0, drn_rdata[15:0]);
              model_check(drain.addr, 1, drn_rdata[31:16]);
              if (has_exact[drain.addr]) begin
                if (drn_rdata !== exact_word[drain.addr]) begin
                  fail($sformatf("word %0d: got %08h, this design gives %08h",
                                 drain.addr, drn_rdata, exact_word[drain.addr]));
                end
                has_exact[drain.addr] = 1'b0;
              end
            end
            default: begin
              if (drn_rdata !== drain.expected) begin
                fail($sformatf("drain of word %0d: got %08h, expected %08h", drain.addr, drn_rdata, drain.expected));
              end
            end
          endcase
        end
      end else if (drain_accepted.size() > 0 && now - 1 > drain_accepted[0].accepted + 3) begin
        fail("drain data missing");
        void'(drain_accepted.pop_front());
      end

      if (op_written) begin
        written_ops++;
        last_write_edge = now;
      end

      // SRAM accesses seen at the wrapper pins
      if (dut.u_sram.a_men && dut.u_sram.a_ren) begin
        read_edges[dut.u_sram.a_addr].push_back(now);
      end
      if (dut.u_sram.b_men && clear_done) begin
        write_edges[dut.u_sram.b_addr].push_back(now);
      end

      if (now - test_start_edge > test_budget) begin
        fail("test ran out of cycles");
        finish_all();
      end
    end
    ready_before = lane_ready;
  end

  // helpers
  task automatic tick(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic begin_test(string name, int budget = 20000);
    @(negedge clk);
    test_name         = name;
    test_errors_start = errors;
    test_start_edge   = edge_count;
    test_budget       = budget;
    $display("RUN  %s (QUEUE_ENTRIES %0d)", name, QUEUE_ENTRIES);
  endtask

  task automatic end_test();
    if (errors == test_errors_start) begin
      passed++;
      $display("PASS %s (%0d cycles)", test_name, edge_count - test_start_edge);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, errors - test_errors_start);
    end
  endtask

  task automatic finish_all();
    failed++;
    $display("FAIL %s (stopped)", test_name);
    $display("tb_landing QUEUE_ENTRIES %0d: %0d passed, %0d failed", QUEUE_ENTRIES, passed, failed);
    $finish;
  endtask

  function automatic bit lanes_idle();
    for (int j = 0; j < LANES; j++) begin
      if (lane_fifo[j].size() != 0 || timed_op[j].size() != 0 || send_next[j] || lane_valid[j]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Wait until every operation is written and every drain returned
  task automatic wait_quiet(int limit = 5000);
    int quiet_cycles;
    int waited;
    quiet_cycles = 0;
    waited       = 0;
    while (quiet_cycles < 3) begin
      @(negedge clk);
      waited++;
      if (lanes_idle() && pending == 2'b00 && drain_fifo.size() == 0 && timed_drain.size() == 0
          && drain_wait.size() == 0 && drain_accepted.size() == 0 && !drn_valid) begin
        quiet_cycles++;
      end else begin
        quiet_cycles = 0;
      end
      if (waited > limit) begin
        fail($sformatf("not quiet after %0d cycles (pending %b)", limit, pending));
        return;
      end
    end
  endtask

  function automatic drain_t make_drain(logic [8:0] addr, drain_kind_t kind, logic [31:0] expected = '0);
    drain_t drain;
    drain.addr     = addr;
    drain.kind     = kind;
    drain.expected = expected;
    drain.accepted = -1;
    return drain;
  endfunction

  task automatic check_words(logic [8:0] first, int count);
    for (int w = 0; w < count; w++) begin
      drain_fifo.push_back(make_drain(9'(int'(first) + w), DRAIN_CHECK));
    end
    wait_quiet();
  endtask

  task automatic check_all_words();
    drain_rate = 100;
    check_words(9'd0, WORDS);
  endtask

  function automatic void expect_word(logic [8:0] addr, int even, int odd);
    has_exact[addr]  = 1'b1;
    exact_word[addr] = {16'(odd), 16'(even)};
  endfunction

  // Set a word to a start value through one operation
  task automatic preset_word(logic [8:0] addr, int value);
    if (value != 0) begin
      timed_op[0][edge_count + 2] = make_op(addr, value, 2'b00);
      wait_quiet();
    end
    model_settle(addr);
  endtask

  function automatic void split_words(string line, ref string words [$]);
    string word;
    words.delete();
    word = "";
    for (int k = 0; k < line.len(); k++) begin
      if (line[k] == " " || line[k] == "\t" || line[k] == "\n" || line[k] == "\r") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[k])};
      end
    end
    if (word.len() > 0) words.push_back(word);
  endfunction

  function automatic int first_from(int edges [$], int from);
    foreach (edges[i]) begin
      if (edges[i] >= from) return edges[i];
    end
    return -1;
  endfunction

  function automatic int count_from(int edges [$], int from);
    int count;
    count = 0;
    foreach (edges[i]) begin
      if (edges[i] >= from) count++;
    end
    return count;
  endfunction

  // Release reset, check the clear and that ready and drains stay off
  task automatic release_and_check_clear();
    int release_edge;
    int done_edge;
    @(negedge clk);
    rst_n        = 1'b1;
    drain_junk   = 1'b1;
    release_edge = edge_count + 1;
    done_edge    = -1;
    while (done_edge < 0) begin
      @(negedge clk);
      if (clear_done) done_edge = edge_count;
      if (edge_count - release_edge > 400) begin
        fail("clear_done never rose");
        break;
      end
    end
    drain_junk = 1'b0;
    if (done_edge - release_edge != CLEAR_CYCLES) begin
      fail($sformatf("clear took %0d cycles", done_edge - release_edge));
    end
    $display("  clear_done rose %0d edges after the first edge out of reset", done_edge - release_edge);
  endtask

  task automatic reset_unit(int low_edges);
    stimulus_off = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      lane_fifo[j].delete();
      timed_op[j].delete();
    end
    send_next = '0;
    drain_fifo.delete();
    timed_drain.delete();
    drain_wait.delete();
    drain_accepted.delete();
    tick(low_edges);
    model_reset();
    stimulus_off = 1'b0;
  endtask

  // Fill a lane with random operations on a pool of words
  task automatic fill_lane(int lane, int count, int pool_first, int pool_size, int limit);
    operation_t op;
    int increment;
    logic [8:0] addr;
    for (int k = 0; k < count; k++) begin
      addr      = 9'(pool_first + ($urandom % pool_size));
      increment = int'($urandom % (2 * limit + 1)) - limit;
      op        = make_op(addr, increment, 2'($urandom));
      if (!model_safe(addr, op.mask, increment)) op.increment = '0;
      lane_fifo[lane].push_back(op);
    end
  endtask

  // tests
  task automatic test_clear();
    begin_test("counters read zero after the clear");
    check_all_words();
    end_test();
  endtask

  task automatic test_latency();
    logic [8:0] addr;
    int measured;
    int read_offset;
    int start;
    begin_test("latency from lane input to write");
    for (int j = 0; j < LANES; j++) begin
      for (int half = 0; half < 2; half++) begin
        addr  = {1'(half), 8'(16 + 2 * j + half)};
        start = edge_count + 2;
        timed_op[j][start] = make_op(addr, 100 + j, 2'b00);
        measured = -1;

        // Pending must hold from the capture edge up to the write edge
        while (edge_count < start + 10) begin
          @(negedge clk);
          if (edge_count >= start && edge_count < start + 4 && pending != 2'(1 << half)) begin
            fail($sformatf("pending %b %0d cycles after the capture", pending, edge_count - start));
          end
          if (edge_count == start + 4 && pending != 2'b00) begin
            fail($sformatf("pending %b after the write", pending));
          end
          if (last_write_edge > start && measured < 0) measured = last_write_edge - start;
        end
        if (capture_edge[j] != start) fail($sformatf("lane %0d: operation captured at edge %0d, sent for %0d", j, capture_edge[j], start));
        read_offset = first_from(read_edges[addr], start) - start;
        if (measured != 4) begin
          fail($sformatf("lane %0d half %0d: written %0d edges after the lane input", j, half, measured));
        end
        if (read_offset != 2) begin
          fail($sformatf("lane %0d half %0d: read %0d edges after the lane input", j, half, read_offset));
        end
        if (j == 0 && half == 0) begin
          $display("  lane input at edge 5, read at edge %0d, written at edge %0d", 5 + read_offset, 5 + measured);
        end
        wait_quiet();
        expect_word(addr, 100 + j, 100 + j);
        check_words(addr, 1);
      end
    end
    end_test();
  endtask

  // Two operations on one word a given number of issue cycles apart
  task automatic test_spacing();
    logic [8:0] addr;
    int start;
    int first_read;
    int second_read;
    int collisions_before;
    begin_test("same word 1, 2 and 3 issue cycles apart");
    collisions_before = 0;
    for (int gap = 1; gap <= 3; gap++) begin
      for (int variant = 0; variant < 2; variant++) begin
        addr  = {1'(variant), 8'(40 + gap)};
        start = edge_count + 2;
`ifndef KIT_SRAM
        collisions_before = dut.u_sram.u_macro.read_collisions;
`endif
        timed_op[0][start]                 = make_op(addr, variant ? -1000 : 1000, 2'b00);
        timed_op[gap % LANES][start + gap] = make_op(addr, 234, 2'b00);
        wait_quiet();
        first_read  = first_from(read_edges[addr], start);
        second_read = first_from(read_edges[addr], first_read + 1);
        if (second_read - first_read != gap) begin
          fail($sformatf("reads %0d apart, wanted %0d", second_read - first_read, gap));
        end
`ifndef KIT_SRAM
        if (gap == 2 && dut.u_sram.u_macro.read_collisions == collisions_before) begin
          fail("no same-edge read and write was made");
        end
`endif
        expect_word(addr, variant ? -766 : 1234, variant ? -766 : 1234);
        check_words(addr, 1);
      end
    end

    // Issue four back to back, so the later ones see both bypass results
    addr  = 9'd60;
    start = edge_count + 2;
    timed_op[0][start]     = make_op(addr, 1, 2'b00);
    timed_op[1][start + 1] = make_op(addr, 20, 2'b00);
    timed_op[2][start + 2] = make_op(addr, 300, 2'b00);
    timed_op[3][start + 3] = make_op(addr, 4000, 2'b00);
    wait_quiet();
    first_read = first_from(read_edges[addr], start);
    if (count_from(read_edges[addr], start) != 4 || first_from(read_edges[addr], first_read + 3) != first_read + 3) begin
      fail("back-to-back operations did not issue on consecutive cycles");
    end
    expect_word(addr, 4321, 4321);
    check_words(addr, 1);
    end_test();
  endtask

  // A drain issued a given number of cycles after an increment of its word
  task automatic test_drain_after();
    logic [8:0] addr;
    int start;
    int drained;
    int left;
    begin_test("drain right after an increment");
    for (int offset = -1; offset <= 3; offset++) begin
      addr    = {1'(offset & 1), 8'(80 + offset + 1)};
      start   = edge_count + 3;
      drained = (offset >= 1) ? 777 : 0;
      left    = 777 - drained;
      timed_op[1][start] = make_op(addr, 777, 2'b00);
      timed_drain[start + 1 + offset] = make_drain(addr, DRAIN_EXPECT, {16'(drained), 16'(drained)});
      wait_quiet();
      for (int odd = 0; odd < 2; odd++) begin
        model_clear_counter(counter_index(addr, odd), left);
      end
      expect_word(addr, left, left);
      check_words(addr, 1);
    end

    // Drain one word every cycle while it is being incremented
    addr  = 9'd99;
    start = edge_count + 3;
    for (int k = 0; k < 12; k++) timed_op[k % LANES][start + k] = make_op(addr, 5 + k, 2'b00);
    for (int k = 0; k < 20; k++) timed_drain[start + k] = make_drain(addr, DRAIN_FLIGHT);
    wait_quiet();
    check_words(addr, 1);
    end_test();
  endtask

  // Cases from the case file: start value, arrangement and increments
  task automatic test_saturation(string path);
    int file;
    string line;
    string name;
    string arrangement;
    int start;
    int increment [4];
    int count;
    int cases;
    int expected;
    int sum;
    int edge0;
    int writes;
    string words [$];
    logic [8:0] addr;
    begin_test("saturation cases", 100000);
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      end_test();
      return;
    end
    cases = 0;
    addr  = 9'd128;
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0) break;
      split_words(line, words);
      if (words.size() == 0 || words[0][0] == "#") continue;
      count = words.size() - 3;
      if (count < 1 || count > 4) begin
        fail($sformatf("bad case line: %s", line));
        continue;
      end
      name        = words[0];
      arrangement = words[1];
      start       = words[2].atoi();
      for (int k = 0; k < count; k++) increment[k] = words[3 + k].atoi();
      cases++;
      addr = addr + 9'd1;
      preset_word(addr, start);

      // Work out this design's result: one saturation per combined group
      if (arrangement == "same" || arrangement == "held") begin
        sum = 0;
        for (int k = 0; k < count; k++) sum += increment[k];
        expected = saturate(longint'(start) + sum);
      end else begin
        expected = start;
        for (int k = 0; k < count; k++) expected = saturate(longint'(expected) + increment[k]);
      end

      edge0 = edge_count + 3;
      if (arrangement == "same") begin
        for (int k = 0; k < count; k++) timed_op[k][edge0] = make_op(addr, increment[k], 2'b00);
      end else if (arrangement == "serial") begin
        for (int k = 0; k < count; k++) timed_op[0][edge0 + k] = make_op(addr, increment[k], 2'b00);
      end else if (arrangement == "spread") begin
        for (int k = 0; k < count; k++) timed_op[k][edge0 + 6 * k] = make_op(addr, increment[k], 2'b00);
      end else if (arrangement == "held") begin
        // Drains of another word take the port, so the operations combine in one entry
        for (int k = 0; k < count; k++) timed_op[k][edge0 + 2 * k] = make_op(addr, increment[k], 2'b00);
        for (int k = -2; k < 2 * count + 4; k++) timed_drain[edge0 + k] = make_drain(9'd511, DRAIN_FLIGHT);
      end else begin
        fail($sformatf("unknown arrangement %s", arrangement));
      end
      wait_quiet();
      writes = count_from(write_edges[addr], edge0);
      if (arrangement == "held" && writes != 1) begin
        fail($sformatf("%s: %0d writes, the held operations did not combine", name, writes));
      end
      expect_word(addr, expected, expected);
      check_words(addr, 1);
      check_words(9'd511, 1);
      $display("  %-22s %-6s start %6d, %0d operations -> %6d", name, arrangement, start, count, expected);
    end
    $fclose(file);
    if (cases == 0) fail("no saturation cases read");
    end_test();
  endtask

  // Even-only and odd-only operations on one word
  task automatic test_half_masks();
    logic [8:0] addr;
    int edge0;
    begin_test("even-only and odd-only on one word");
    for (int variant = 0; variant < 3; variant++) begin
      addr  = {1'(variant), 8'(200 + variant)};
      edge0 = edge_count + 3;
      case (variant)
        0: begin
          timed_op[0][edge0] = make_op(addr, 7, 2'b10);
          timed_op[1][edge0] = make_op(addr, -4, 2'b01);
          timed_op[2][edge0] = make_op(addr, 1000, 2'b11);
        end
        1: begin
          timed_op[3][edge0]     = make_op(addr, 7, 2'b10);
          timed_op[3][edge0 + 1] = make_op(addr, -4, 2'b01);
          timed_op[3][edge0 + 2] = make_op(addr, 1000, 2'b11);
        end
        default: begin
          timed_op[2][edge0]     = make_op(addr, 7, 2'b10);
          timed_op[1][edge0 + 1] = make_op(addr, -4, 2'b01);
          timed_op[0][edge0 + 2] = make_op(addr, 1000, 2'b11);
          for (int k = -2; k < 8; k++) timed_drain[edge0 + k] = make_drain(9'd510, DRAIN_FLIGHT);
        end
      endcase
      wait_quiet();
      expect_word(addr, 7, -4);
      check_words(addr, 1);
      check_words(9'd510, 1);
    end
    end_test();
  endtask

  // Drains every cycle hold an entry while operations combine into it
  task automatic test_held_entry();
    logic [8:0] addr;
    logic [8:0] other;
    int edge0;
    begin_test("entry held by drains while operations combine");
    addr  = 9'd300;
    other = 9'd301;
    edge0 = edge_count + 3;
    for (int k = -2; k < 30; k++) timed_drain[edge0 + k] = make_drain(9'd302, DRAIN_FLIGHT);
    for (int k = 0; k < 10; k++) timed_op[0][edge0 + k] = make_op(addr, 100 + k, 2'b00);
    for (int k = 0; k < 6; k++) begin
      timed_op[1][edge0 + 2 * k] = make_op(other, -50, 2'b00);
      timed_op[2][edge0 + 2 * k] = make_op(other, -50, 2'b10);
    end
    while (edge_count < edge0 + 28) begin
      @(negedge clk);
      if (edge_count >= edge0 && !pending[1]) fail("pending low while drains held the queue");
    end
    if (count_from(write_edges[addr], edge0) != 0) fail("an operation landed while drains held the port");
    wait_quiet();
    if (count_from(write_edges[addr], edge0) != 3) begin
      fail($sformatf("ten operations one a cycle gave %0d writes, expected 3", count_from(write_edges[addr], edge0)));
    end
    if (count_from(write_edges[other], edge0) != 3) begin
      fail($sformatf("six pairs gave %0d writes, expected 3", count_from(write_edges[other], edge0)));
    end
    expect_word(addr, 1045, 1045);
    expect_word(other, -600, -300);
    check_words(9'd300, 3);

    // Drain the combining word itself every cycle
    edge0 = edge_count + 3;
    for (int k = -2; k < 30; k++) timed_drain[edge0 + k] = make_drain(addr, DRAIN_FLIGHT);
    for (int k = 0; k < 10; k++) timed_op[k % LANES][edge0 + k] = make_op(addr, 100 + k, 2'b00);
    wait_quiet();
    check_words(addr, 1);
    end_test();
  endtask

  // Expand runs as the expander does and check every neuron
  task automatic test_mask_parity();
    int expected [2][512];
    int base;
    int length;
    int last;
    int increment;
    int run;
    logic [1:0] mask;
    begin_test("every start and end parity of a run", 40000);
    for (int half = 0; half < 2; half++) begin
      for (int n = 0; n < 512; n++) expected[half][n] = 0;
    end
    run = 0;
    for (int start_odd = 0; start_odd < 2; start_odd++) begin
      for (int end_odd = 0; end_odd < 2; end_odd++) begin
        for (int size = 0; size < 5; size++) begin
          // Short runs sit in blocks of 16 neurons, the last size runs 60 or more
          if (size < 4) begin
            base   = 16 * (4 * (2 * start_odd + end_odd) + size) + start_odd;
            length = 2 * size + end_odd - start_odd;
          end else begin
            base   = 256 + 64 * (2 * start_odd + end_odd) + start_odd;
            length = 60 + end_odd - start_odd;
          end
          if (length < 0) length += 2;
          last      = base + length;
          increment = 13 * run - 100;
          for (int n = base; n <= last; n++) expected[run % 2][n] += increment;
          for (int word = base / 2; word <= last / 2; word++) begin
            mask[0] = (word == base / 2) && (base % 2 == 1);
            mask[1] = (word == last / 2) && (last % 2 == 0);
            lane_fifo[run % LANES].push_back(make_op({1'(run % 2), 8'(word)}, increment, mask));
          end
          run++;
        end
      end
    end
    wait_quiet();
    for (int half = 0; half < 2; half++) begin
      for (int word = 0; word < 256; word++) begin
        expect_word({1'(half), 8'(word)}, expected[half][2 * word], expected[half][2 * word + 1]);
      end
    end
    check_all_words();
    end_test();
  endtask

  // One issue a cycle from one lane and from four
  task automatic test_throughput();
    int first_edge;
    int written_before;
    int low_before;
    real rate;
    begin_test("sustained issue rate", 40000);
    low_before = lane_low_seen[0];
    for (int k = 0; k < 600; k++) lane_fifo[0].push_back(make_op(9'(k % 500), 1, 2'b00));
    lane_rate = 100;
    tick(20);
    written_before = written_ops;
    first_edge     = edge_count;
    tick(400);
    rate = real'(written_ops - written_before) / real'(edge_count - first_edge);
    $display("  one lane: %0.3f writes a cycle", rate);
    if (rate < 0.999) fail("one lane did not reach one write a cycle");
    if (lane_low_seen[0] != low_before) fail("one lane at full rate saw back pressure");
    wait_quiet();

    for (int j = 0; j < LANES; j++) begin
      for (int k = 0; k < 400; k++) lane_fifo[j].push_back(make_op(9'(j * 128 + (k % 128)), 1, 2'b00));
    end
    tick(40);
    written_before = written_ops;
    first_edge     = edge_count;
    tick(1000);
    rate = real'(written_ops - written_before) / real'(edge_count - first_edge);
    $display("  four lanes: %0.3f writes a cycle", rate);
    if (rate < 0.999) fail("four lanes did not keep one write a cycle");
    wait_quiet();
    check_all_words();
    end_test();
  endtask

  // Four lanes into one unit with a drain requested every cycle
  task automatic test_drain_storm();
    int written_before;
    int low_before [LANES];
    begin_test("four lanes with a drain every cycle", 60000);
    for (int j = 0; j < LANES; j++) begin
      fill_lane(j, 500, 320, 48, 60);
      low_before[j] = lane_low_seen[j];
    end
    lane_rate = 100;
    for (int round = 0; round < 3; round++) begin
      drain_rate = 100;
      for (int k = 0; k < 300; k++) drain_fifo.push_back(make_drain(9'(320 + ($urandom % 48)), DRAIN_FLIGHT));
      tick(20);
      written_before = written_ops;
      tick(250);
      if (written_ops != written_before) fail("operations landed while a drain was requested every cycle");
      while (drain_fifo.size() > 0) tick(1);
      tick(100 + 50 * round);
    end
    for (int j = 0; j < LANES; j++) begin
      if (lane_low_seen[j] == low_before[j]) fail($sformatf("lane %0d never saw back pressure", j));
    end
    wait_quiet(20000);
    check_words(9'd320, 48);
    end_test();
  endtask

  // Random traffic with drains in flight, checked by conservation
  task automatic test_random_flight();
    begin_test("random traffic with drains in flight", 80000);
    for (int round = 0; round < 4; round++) begin
      lane_rate  = 30 + 20 * round;
      drain_rate = 25;
      for (int j = 0; j < LANES; j++) fill_lane(j, 400, 64 * round, 12, 300);
      for (int k = 0; k < 600; k++) drain_fifo.push_back(make_drain(9'(64 * round + ($urandom % 12)), DRAIN_FLIGHT));
      wait_quiet(20000);
      check_words(9'(64 * round), 12);
    end
    lane_rate  = 100;
    drain_rate = 100;
    end_test();
  endtask

  // Random large increments, checked against the saturation bounds
  task automatic test_random_bounds();
    operation_t op;
    begin_test("random large increments against the bounds", 60000);
    for (int round = 0; round < 12; round++) begin
      lane_rate = 40 + 5 * round;
      for (int j = 0; j < LANES; j++) begin
        for (int k = 0; k < 40; k++) begin
          op = make_op(9'(400 + ($urandom % 6)), int'($urandom % 65536) - 32768, 2'($urandom));
          if (round % 3 == 0) op.increment = ($urandom % 2) ? 16'h7fff : 16'h8000;
          lane_fifo[j].push_back(op);
        end
      end
      wait_quiet();
      check_words(9'd400, 6);
    end
    lane_rate = 100;
    end_test();
  endtask

  // Reset in mid-traffic, then use the unit in its first cycles
  task automatic test_reset();
    int ready_edge;
    begin_test("reset in mid-traffic", 20000);
    for (int j = 0; j < LANES; j++) fill_lane(j, 200, 0, 512, 1000);
    for (int k = 0; k < 100; k++) drain_fifo.push_back(make_drain(9'($urandom), DRAIN_FLIGHT));
    tick(60);
    reset_unit(3);

    // Queue an operation and a drain to go at the first cycle allowed
    lane_fifo[2].push_back(make_op(9'd77, 55, 2'b01));
    drain_fifo.push_back(make_drain(9'd78, DRAIN_EXPECT, 32'd0));
    release_and_check_clear();
    ready_edge = -1;
    while (ready_edge < 0) begin
      if (lane_ready[2]) ready_edge = edge_count;
      @(negedge clk);
    end
    wait_quiet();
    if (capture_edge[2] != ready_edge + 2) begin
      fail($sformatf("first operation taken %0d edges after ready rose", capture_edge[2] - ready_edge));
    end
    expect_word(9'd77, 0, 55);
    check_all_words();
    end_test();
  endtask

  // Run every test in order
  initial begin
    string cases_path;
    if (!$value$plusargs("cases=%s", cases_path)) begin
      cases_path = "tests/cases/landing_saturation.txt";
    end
    for (int j = 0; j < LANES; j++) begin
      capture_edge[j]  = 0;
      lane_low_seen[j] = 0;
    end
    model_reset();
    test_budget = 1000;

    tick(3);
    begin_test("clear timing after reset", 2000);
    release_and_check_clear();
    end_test();

    test_clear();
    test_latency();
    test_spacing();
    test_drain_after();
    test_saturation(cases_path);
    test_half_masks();
    test_held_entry();
    test_mask_parity();
    test_throughput();
    test_drain_storm();
    test_random_flight();
    test_random_bounds();
    test_reset();

    begin_test("final sweep");
    check_all_words();
`ifndef KIT_SRAM
    if (dut.u_sram.u_macro.write_collisions != 0) fail("both ports wrote one word at one edge");
    $display("  same-edge reads of a written word, resolved by the bypass: %0d",
             dut.u_sram.u_macro.read_collisions);
`endif
    if (written_ops > captured_ops) fail("more writes than operations");
    $display("  %0d operations captured, %0d counter writes, %0d drains", captured_ops, written_ops, drains_returned);
    end_test();

    $display("tb_landing QUEUE_ENTRIES %0d: %0d passed, %0d failed", QUEUE_ENTRIES, passed, failed);
    $finish;
  end

endmodule
