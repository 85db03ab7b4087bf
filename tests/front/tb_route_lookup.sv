// Route lookup testbench
module tb_route_lookup;
  import nf_pkg::*;

  `include "tb_common.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic        spike_valid;
  logic [8:0]  spike_entry;
  logic        spike_parity;
  logic        spike_ready;
  logic        desc_valid;
  descriptor_t desc;
  logic        desc_parity;
  logic        desc_ready;
  logic        cfg_write;
  logic [8:0]  cfg_entry;
  descriptor_t cfg_desc;
  logic        walk_error;
  logic        idle;
  logic [1:0]  pending;

  nf_route_lookup dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .spike_valid  (spike_valid),
    .spike_entry  (spike_entry),
    .spike_parity (spike_parity),
    .spike_ready  (spike_ready),
    .desc_valid   (desc_valid),
    .desc         (desc),
    .desc_parity  (desc_parity),
    .desc_ready   (desc_ready),
    .cfg_write    (cfg_write),
    .cfg_entry    (cfg_entry),
    .cfg_desc     (cfg_desc),
    .walk_error   (walk_error),
    .idle         (idle),
    .pending      (pending)
  );

  // Reference contents of the bank
  descriptor_t model [ENTRIES];

  typedef struct {
    logic [8:0] entry;
    logic       parity;
  } spike_t;

  typedef struct {
    descriptor_t value;
    logic        parity;
    logic        closes;
  } expected_t;

  spike_t    spike_queue[$];
  expected_t expected_queue[$];
  int        spike_gap_percent = 0;
  int        ready_percent = 100;
  int        outstanding[2] = '{0, 0};
  int        walk_errors_seen = 0;
  int        walk_errors_expected = 0;
  int        first_take_cycle = -1;
  int        first_desc_cycle = -1;
  int        desc_cycles[$];

  // Offer spikes as the bank switch register would
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spike_valid <= 1'b0;
    end else if (!spike_valid || spike_ready) begin
      if (spike_queue.size() > 0 && ($urandom_range(99) >= spike_gap_percent)) begin
        spike_t next_spike;
        next_spike = spike_queue.pop_front();
        spike_valid  <= 1'b1;
        spike_entry  <= next_spike.entry;
        spike_parity <= next_spike.parity;
      end else begin
        spike_valid <= 1'b0;
      end
    end
  end

  // Apply back pressure from the expander side
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  logic cfg_write_seen = 1'b0;

  always @(posedge clk) begin
    cfg_write_seen <= cfg_write;
  end

  // Check descriptors, pending and idle at every edge
  always @(posedge clk) begin
    if (rst_n) begin
      `CHECK(pending[0] == (outstanding[0] > 0), $sformatf("pending[0] %0d with %0d spikes out", pending[0], outstanding[0]))
      `CHECK(pending[1] == (outstanding[1] > 0), $sformatf("pending[1] %0d with %0d spikes out", pending[1], outstanding[1]))
      `CHECK(idle == (outstanding[0] + outstanding[1] == 0 && !cfg_write_seen), $sformatf("idle %0d with %0d spikes out", idle, outstanding[0] + outstanding[1]))
      if (spike_valid && spike_ready) begin
        outstanding[spike_parity]++;
        if (first_take_cycle < 0) first_take_cycle = cycle;
      end
      if (walk_error) walk_errors_seen++;
      if (desc_valid && first_desc_cycle < 0) first_desc_cycle = cycle;
      if (desc_valid && desc_ready) begin
        desc_cycles.push_back(cycle);
        if (expected_queue.size() == 0) begin
          `CHECK(0, "descriptor with none expected")
        end else begin
          expected_t want;
          want = expected_queue.pop_front();
          `CHECK(desc == want.value, $sformatf("descriptor %09h, expected %09h", desc, want.value))
          `CHECK(desc_parity == want.parity, "descriptor parity")
          if (want.closes) outstanding[want.parity]--;
        end
      end
    end
  end

  // Queue a spike and the descriptors that its walk must give
  task automatic send_spike(input logic [8:0] entry, input logic parity);
    spike_t      item;
    expected_t   want;
    logic [8:0]  at;
    int          count;
    item.entry  = entry;
    item.parity = parity;
    spike_queue.push_back(item);
    at    = entry;
    count = 0;
    forever begin
      count++;
      want.value  = model[at];
      want.parity = parity;
      want.closes = model[at].last || (count == 512);
      expected_queue.push_back(want);
      if (want.closes) break;
      at = model[at].next;
    end
    if (!model[at].last) walk_errors_expected++;
  endtask

  // Write one descriptor while the lookup is idle
  task automatic write_entry(input logic [8:0] entry, input descriptor_t value);
    @(posedge clk);
    #1;
    cfg_write = 1'b1;
    cfg_entry = entry;
    cfg_desc  = value;
    model[entry] = value;
    @(posedge clk);
    #1;
    cfg_write = 1'b0;
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((spike_queue.size() > 0 || expected_queue.size() > 0 || spike_valid || !idle) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (3) @(posedge clk);
    `CHECK(expected_queue.size() == 0, $sformatf("%0d descriptors never came", expected_queue.size()))
    `CHECK(idle, "lookup not idle at the end")
  endtask

  function automatic descriptor_t make_desc(input logic [8:0] next, input logic last);
    descriptor_t value;
    value.core   = 3'($urandom);
    value.base   = 9'($urandom);
    value.length = 6'($urandom);
    value.weight = 8'($urandom);
    value.next   = next;
    value.last   = last;
    return value;
  endfunction

  task automatic clear_marks();
    first_take_cycle = -1;
    first_desc_cycle = -1;
    desc_cycles.delete();
    walk_errors_seen = 0;
    walk_errors_expected = 0;
  endtask

  function automatic bit consecutive(input int from, input int count);
    for (int k = 1; k < count; k++) begin
      if (desc_cycles[from + k] != desc_cycles[from + k - 1] + 1) return 0;
    end
    return 1;
  endfunction

  initial begin
    cfg_write = 1'b0;
    cfg_entry = '0;
    cfg_desc  = '0;
    $display("tb_route_lookup");
    #2;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Fill every entry with a one-descriptor chain
    begin_case("configuration writes then head reads");
    for (int e = 0; e < ENTRIES; e++) begin
      write_entry(9'(e), make_desc(9'($urandom), 1'b1));
      @(posedge clk);
    end
    clear_marks();
    for (int e = 0; e < ENTRIES; e += 7) send_spike(9'(e), 1'(e));
    wait_idle(2000);
    end_case();

    begin_case("chain of four, one descriptor a cycle, head at edge 3");
    write_entry(9'd10, make_desc(9'd200, 1'b0));
    write_entry(9'd200, make_desc(9'd37, 1'b0));
    write_entry(9'd37, make_desc(9'd400, 1'b0));
    write_entry(9'd400, make_desc(9'd0, 1'b1));
    repeat (2) @(posedge clk);
    clear_marks();
    send_spike(9'd10, 1'b1);
    wait_idle(100);
    `CHECK(desc_cycles.size() == 4, $sformatf("%0d descriptors", desc_cycles.size()))
    `CHECK(first_desc_cycle == first_take_cycle + 2, $sformatf("taken at %0d, first descriptor seen at %0d", first_take_cycle, first_desc_cycle))
    `CHECK(consecutive(0, 4), "chain descriptors not on consecutive cycles")
    end_case();

    begin_case("back-to-back heads without a bubble");
    clear_marks();
    for (int k = 0; k < 16; k++) begin
      write_entry(9'(300 + k), make_desc(9'd0, 1'b1));
    end
    repeat (2) @(posedge clk);
    for (int k = 0; k < 16; k++) send_spike(9'(300 + k), 1'(k));
    wait_idle(100);
    `CHECK(desc_cycles.size() == 16, $sformatf("%0d descriptors", desc_cycles.size()))
    `CHECK(consecutive(0, 16), "heads not on consecutive cycles")
    end_case();

    begin_case("chain after chain without a bubble");
    clear_marks();
    write_entry(9'd50, make_desc(9'd51, 1'b0));
    write_entry(9'd51, make_desc(9'd52, 1'b0));
    write_entry(9'd52, make_desc(9'd0, 1'b1));
    write_entry(9'd60, make_desc(9'd61, 1'b0));
    write_entry(9'd61, make_desc(9'd0, 1'b1));
    repeat (2) @(posedge clk);
    send_spike(9'd50, 1'b0);
    send_spike(9'd60, 1'b1);
    send_spike(9'd50, 1'b1);
    wait_idle(100);
    `CHECK(desc_cycles.size() == 8, $sformatf("%0d descriptors", desc_cycles.size()))
    `CHECK(consecutive(0, 8), "descriptors not on consecutive cycles")
    end_case();

    begin_case("two-descriptor loop stops at 512 with one error");
    clear_marks();
    write_entry(9'd100, make_desc(9'd101, 1'b0));
    write_entry(9'd101, make_desc(9'd100, 1'b0));
    repeat (2) @(posedge clk);
    send_spike(9'd100, 1'b0);
    send_spike(9'd300, 1'b1);
    wait_idle(2000);
    `CHECK(desc_cycles.size() == 513, $sformatf("%0d descriptors", desc_cycles.size()))
    `CHECK(walk_errors_seen == 1, $sformatf("%0d walk errors", walk_errors_seen))
    `CHECK(consecutive(0, 513), "loop descriptors not on consecutive cycles")
    end_case();

    begin_case("walk of exactly 512 ending in last has no error");
    clear_marks();
    for (int e = 0; e < ENTRIES; e++) begin
      write_entry(9'(e), make_desc(9'(e + 1), e == ENTRIES - 1));
    end
    repeat (2) @(posedge clk);
    send_spike(9'd0, 1'b1);
    wait_idle(2000);
    `CHECK(desc_cycles.size() == 512, $sformatf("%0d descriptors", desc_cycles.size()))
    `CHECK(walk_errors_seen == 0, $sformatf("%0d walk errors", walk_errors_seen))
    end_case();

    begin_case("loop under back pressure");
    clear_marks();
    ready_percent = 40;
    write_entry(9'd100, make_desc(9'd101, 1'b0));
    write_entry(9'd101, make_desc(9'd100, 1'b0));
    write_entry(9'd5, make_desc(9'd0, 1'b1));
    repeat (2) @(posedge clk);
    send_spike(9'd100, 1'b1);
    send_spike(9'd5, 1'b0);
    wait_idle(5000);
    `CHECK(walk_errors_seen == 1, $sformatf("%0d walk errors", walk_errors_seen))
    `CHECK(desc_cycles.size() == 513, $sformatf("%0d descriptors", desc_cycles.size()))
    ready_percent = 100;
    end_case();

    begin_case("random chains, random spikes and back pressure");
    clear_marks();
    for (int e = 0; e < ENTRIES; e++) begin
      write_entry(9'(e), make_desc(9'($urandom), ($urandom_range(3) == 0)));
    end
    repeat (2) @(posedge clk);
    ready_percent = 60;
    spike_gap_percent = 30;
    for (int k = 0; k < 300; k++) send_spike(9'($urandom), 1'($urandom));
    wait_idle(200000);
    `CHECK(walk_errors_seen == walk_errors_expected, $sformatf("%0d walk errors, expected %0d", walk_errors_seen, walk_errors_expected))
    $display("    %0d descriptors, %0d walk errors", desc_cycles.size(), walk_errors_seen);
    ready_percent = 100;
    spike_gap_percent = 0;
    end_case();

    finish_bench("tb_route_lookup");
  end

endmodule
