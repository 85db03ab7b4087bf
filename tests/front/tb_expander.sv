// Multicast expander testbench
module tb_expander;
  import nf_pkg::*;

  `include "tb_common.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic             desc_valid = 1'b0;
  descriptor_t      desc = '0;
  logic             desc_parity = 1'b0;
  logic             desc_ready;
  logic             scale_write = 1'b0;
  logic [2:0]       scale_core = '0;
  logic [7:0]       scale_value = '0;
  logic [CORES-1:0] lane_ready = '1;
  logic             op_valid;
  logic [2:0]       op_core;
  operation_t       op;
  logic             clip_error;
  logic             idle;
  logic [1:0]       pending;

  nf_expander dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .desc_valid  (desc_valid),
    .desc        (desc),
    .desc_parity (desc_parity),
    .desc_ready  (desc_ready),
    .scale_write (scale_write),
    .scale_core  (scale_core),
    .scale_value (scale_value),
    .lane_ready  (lane_ready),
    .op_valid    (op_valid),
    .op_core     (op_core),
    .op          (op),
    .clip_error  (clip_error),
    .idle        (idle),
    .pending     (pending)
  );

  // Reference scales and expected operations per core
  logic [7:0]   scale_model [CORES];
  operation_t   expected [CORES][$];
  int           descriptor_of [CORES][$];
  int           outstanding[2] = '{0, 0};
  int           clips_expected = 0;
  int           clips_seen = 0;
  int           op_cycles[$];
  int           op_descriptor[$];
  int           capture_cycles[$];
  logic [CORES-1:0] lane_ready_before;
  int           descriptor_count = 0;

  typedef struct {
    descriptor_t value;
    logic        parity;
  } offer_t;

  offer_t offers[$];
  int     lane_random_percent = 0;
  logic [CORES-1:0] lane_blocked = '0;

  // Build the operations that a descriptor must give
  task automatic expect_descriptor(input descriptor_t value, input logic parity);
    int          last_neuron;
    int          first_word;
    int          last_word;
    logic signed [15:0] increment;
    operation_t  item;
    last_neuron = int'(value.base) + int'(value.length);
    if (last_neuron > 511) begin
      last_neuron = 511;
      clips_expected++;
    end
    first_word = int'(value.base) / 2;
    last_word  = last_neuron / 2;
    increment  = 16'($signed(value.weight) * $signed({1'b0, scale_model[value.core]}));
    for (int w = first_word; w <= last_word; w++) begin
      item.half      = parity;
      item.word      = 8'(w);
      item.increment = increment;
      item.mask[0]   = (w == first_word) && value.base[0];
      item.mask[1]   = (w == last_word) && !last_neuron[0];
      expected[value.core].push_back(item);
      descriptor_of[value.core].push_back(descriptor_count);
      outstanding[parity]++;
    end
    descriptor_count++;
  endtask

  task automatic offer(input descriptor_t value, input logic parity);
    offer_t item;
    item.value  = value;
    item.parity = parity;
    offers.push_back(item);
  endtask

  // Check at every edge, then drive the inputs just after it
  always @(posedge clk) begin
    logic taken;
    taken = desc_valid && desc_ready;
    if (rst_n) begin
      `CHECK(pending[0] == (outstanding[0] > 0), $sformatf("pending[0] %0d with %0d operations out", pending[0], outstanding[0]))
      `CHECK(pending[1] == (outstanding[1] > 0), $sformatf("pending[1] %0d with %0d operations out", pending[1], outstanding[1]))
      `CHECK(idle == (outstanding[0] + outstanding[1] - int'(op_valid) == 0), "idle does not match the held descriptors")
      if (clip_error) clips_seen++;
      if (op_valid) begin
        op_cycles.push_back(cycle);
        `CHECK(lane_ready_before[op_core], $sformatf("operation sent to core %0d while its lane was not ready", op_core))
        if (expected[op_core].size() == 0) begin
          `CHECK(0, $sformatf("unexpected operation for core %0d", op_core))
        end else begin
          operation_t want;
          want = expected[op_core].pop_front();
          op_descriptor.push_back(descriptor_of[op_core].pop_front());
          `CHECK(op == want, $sformatf("core %0d operation half %0d word %0d increment %0d mask %b, expected half %0d word %0d increment %0d mask %b",
                 op_core, op.half, op.word, $signed(op.increment), op.mask, want.half, want.word, $signed(want.increment), want.mask))
          outstanding[want.half]--;
        end
      end
      if (taken) begin
        capture_cycles.push_back(cycle);
        expect_descriptor(desc, desc_parity);
      end
    end
    lane_ready_before = lane_ready;

    #1;
    for (int u = 0; u < CORES; u++) begin
      lane_ready[u] = !lane_blocked[u] && ($urandom_range(99) >= lane_random_percent);
    end
    if (taken || !desc_valid) begin
      if (offers.size() > 0) begin
        offer_t item;
        item = offers.pop_front();
        desc_valid  = 1'b1;
        desc        = item.value;
        desc_parity = item.parity;
      end else begin
        desc_valid = 1'b0;
      end
    end
  end

  function automatic descriptor_t run(input int core, input int base, input int length, input int weight);
    descriptor_t value;
    value.core   = 3'(core);
    value.base   = 9'(base);
    value.length = 6'(length);
    value.weight = 8'(weight);
    value.next   = 9'($urandom);
    value.last   = 1'($urandom);
    return value;
  endfunction

  task automatic wait_done(input int limit);
    int waited;
    int left;
    waited = 0;
    forever begin
      left = 0;
      for (int u = 0; u < CORES; u++) left += expected[u].size();
      if ((offers.size() == 0 && !desc_valid && left == 0 && idle) || waited >= limit) break;
      @(posedge clk);
      waited++;
    end
    repeat (3) @(posedge clk);
    `CHECK(left == 0, $sformatf("%0d operations never came", left))
    `CHECK(idle && pending == 2'b00, "expander not idle at the end")
    `CHECK(clips_seen == clips_expected, $sformatf("%0d clip errors, expected %0d", clips_seen, clips_expected))
  endtask

  task automatic clear_marks();
    op_cycles.delete();
    op_descriptor.delete();
    capture_cycles.delete();
    clips_seen = 0;
    clips_expected = 0;
  endtask

  function automatic bit consecutive(input int count);
    if (op_cycles.size() < count) return 0;
    for (int k = 1; k < count; k++) begin
      if (op_cycles[k] != op_cycles[k - 1] + 1) return 0;
    end
    return 1;
  endfunction

  task automatic write_scale(input int core, input int value);
    @(posedge clk);
    #1;
    scale_write = 1'b1;
    scale_core  = 3'(core);
    scale_value = 8'(value);
    scale_model[core] = 8'(value);
    @(posedge clk);
    #1;
    scale_write = 1'b0;
  endtask

  initial begin
    for (int u = 0; u < CORES; u++) scale_model[u] = 8'd1;
    $display("tb_expander");
    #2;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    begin_case("run splitting and masks for every start and end parity");
    clear_marks();
    offer(run(0, 10, 5, 3), 1'b0);
    offer(run(1, 11, 5, 3), 1'b1);
    offer(run(2, 10, 4, -3), 1'b0);
    offer(run(3, 11, 4, -3), 1'b1);
    offer(run(4, 20, 0, 7), 1'b0);
    offer(run(5, 21, 0, 7), 1'b1);
    offer(run(6, 0, 63, 1), 1'b0);
    offer(run(7, 1, 1, 1), 1'b1);
    offer(run(0, 2, 1, 1), 1'b0);
    wait_done(500);
    end_case();

    begin_case("first operation registered at the capture edge");
    clear_marks();
    offer(run(3, 100, 9, 5), 1'b1);
    wait_done(100);
    `CHECK(op_cycles.size() == 5, $sformatf("%0d operations", op_cycles.size()))
    `CHECK(capture_cycles.size() == 1 && op_cycles[0] == capture_cycles[0] + 1,
           $sformatf("captured at %0d, first operation seen at %0d", capture_cycles[0], op_cycles[0]))
    `CHECK(consecutive(5), "run operations not on consecutive cycles")
    end_case();

    begin_case("clipping at neuron 511");
    clear_marks();
    offer(run(1, 500, 63, 2), 1'b0);
    offer(run(2, 449, 63, 2), 1'b1);
    offer(run(3, 448, 63, 2), 1'b0);
    offer(run(4, 511, 0, 2), 1'b1);
    offer(run(5, 510, 1, 2), 1'b0);
    offer(run(6, 511, 63, 2), 1'b1);
    wait_done(500);
    `CHECK(clips_expected == 3, "clip cases miscounted in the testbench")
    end_case();

    begin_case("scaling of signed weights, scales reset to 1");
    clear_marks();
    offer(run(0, 0, 0, -128), 1'b0);
    offer(run(1, 0, 0, 127), 1'b0);
    wait_done(100);
    write_scale(0, 255);
    write_scale(1, 255);
    write_scale(2, 0);
    write_scale(3, 128);
    write_scale(4, 17);
    offer(run(0, 0, 0, -128), 1'b0);
    offer(run(1, 0, 0, 127), 1'b1);
    offer(run(2, 0, 0, -5), 1'b0);
    offer(run(3, 0, 0, -1), 1'b1);
    offer(run(4, 0, 0, -77), 1'b0);
    offer(run(5, 0, 0, -77), 1'b1);
    wait_done(100);
    for (int w = -128; w < 128; w += 5) begin
      for (int u = 0; u < CORES; u++) offer(run(u, $urandom_range(511), $urandom_range(3), w), 1'($urandom));
    end
    wait_done(5000);
    end_case();

    begin_case("one-word runs back to back give one operation a cycle");
    clear_marks();
    for (int k = 0; k < 24; k++) offer(run(k % 8, 2 * k + (k % 2), 1 - (k % 2), k), 1'(k));
    wait_done(200);
    `CHECK(op_cycles.size() == 24, $sformatf("%0d operations", op_cycles.size()))
    `CHECK(consecutive(24), "one-word runs left a bubble")
    end_case();

    begin_case("two-word runs on one core give one operation a cycle");
    clear_marks();
    for (int k = 0; k < 16; k++) offer(run(2, 4 * k, 3, 1), 1'b0);
    wait_done(200);
    `CHECK(consecutive(32), "two-word runs left a bubble")
    end_case();

    begin_case("younger descriptor passes a blocked older one");
    clear_marks();
    lane_blocked = 8'b0000_0001;
    offer(run(0, 0, 19, 1), 1'b0);
    offer(run(1, 0, 19, 2), 1'b1);
    offer(run(2, 0, 3, 3), 1'b0);
    repeat (40) @(posedge clk);
    `CHECK(expected[1].size() == 0, "younger descriptor did not finish while the older one was blocked")
    `CHECK(expected[0].size() == 10, "blocked descriptor sent operations")
    `CHECK(expected[2].size() == 0, "third descriptor did not follow the younger one")
    #1;
    lane_blocked = '0;
    wait_done(200);
    end_case();

    begin_case("older descriptor goes first when both lanes are ready");
    clear_marks();
    lane_blocked = 8'b0000_0011;
    offer(run(0, 0, 9, 1), 1'b0);
    offer(run(1, 0, 9, 2), 1'b1);
    repeat (6) @(posedge clk);
    `CHECK(!desc_ready, "third slot offered while two descriptors wait")
    #1;
    lane_blocked = '0;
    wait_done(200);
    `CHECK(op_descriptor.size() == 10, $sformatf("%0d operations", op_descriptor.size()))
    for (int k = 0; k < 5; k++) begin
      `CHECK(op_descriptor[k] == op_descriptor[0], "younger descriptor sent before the older one finished")
    end
    end_case();

    begin_case("random runs with random lane readiness");
    clear_marks();
    lane_random_percent = 40;
    for (int k = 0; k < 400; k++) begin
      offer(run($urandom_range(7), $urandom_range(511), $urandom_range(63), $urandom_range(255)), 1'($urandom));
    end
    wait_done(40000);
    $display("    %0d operations", op_cycles.size());
    lane_random_percent = 0;
    end_case();

    begin_case("random runs with full readiness keep one operation a cycle");
    clear_marks();
    for (int k = 0; k < 200; k++) begin
      offer(run($urandom_range(7), $urandom_range(511), $urandom_range(63), $urandom_range(255)), 1'($urandom));
    end
    wait_done(40000);
    `CHECK(consecutive(op_cycles.size()), "bubble with every lane ready")
    end_case();

    finish_bench("tb_expander");
  end

endmodule
