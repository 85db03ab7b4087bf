// Power-logic checks of one landing unit
package lp_check_pkg;

  // registers and inputs that tell whether a landing unit has work
  typedef struct packed {
    logic [3:0]      lane_valid;
    logic [3:0][1:0] lane_count;
    logic [3:0]      in_ready;
    logic [3:0]      ready_before;
    logic [3:0]      group_valid;
    logic            queue_held;
    logic            read_valid;
    logic            write_valid;
    logic            newest_valid;
    logic            drain_valid;
    logic            drn_rvalid;
    logic            clear_done;
    logic            clearing;
    logic            clamp;
    logic            room;
  } unit_work_t;

  // one lane's group registers of the combine stage
  typedef struct packed {
    logic [8:0]  addr;
    logic [17:0] even;
    logic [17:0] odd;
    logic [2:0]  count;
  } group_t;

  function automatic logic [3:0] lanes_held(unit_work_t work);
    for (int j = 0; j < 4; j++) lanes_held[j] = (work.lane_count[j] != 2'd0);
  endfunction

  // A unit has work while an operation arrives or is held anywhere in it, a lane's ready has not
  // settled high, a drain is in flight, the clear has not finished or runs, the saturation flag is
  // set or the ring's room flag is low
  function automatic logic has_work(unit_work_t work);
    return (|work.lane_valid) | (|lanes_held(work)) | ~(&(work.in_ready & work.ready_before))
         | (|work.group_valid) | work.queue_held
         | work.read_valid | work.write_valid | work.newest_valid
         | work.drain_valid | work.drn_rvalid
         | ~work.clear_done | work.clearing | work.clamp | ~work.room;
  endfunction

  function automatic string work_terms(unit_work_t work);
    string terms;
    terms = "";
    if (|work.lane_valid) terms = {terms, " lane_valid"};
    if (|lanes_held(work)) terms = {terms, " lane_held"};
    if (!(&(work.in_ready & work.ready_before))) terms = {terms, " ready_unsettled"};
    if (|work.group_valid) terms = {terms, " group_valid"};
    if (work.queue_held) terms = {terms, " queue_held"};
    if (work.read_valid) terms = {terms, " read_valid"};
    if (work.write_valid) terms = {terms, " write_valid"};
    if (work.newest_valid) terms = {terms, " newest_valid"};
    if (work.drain_valid) terms = {terms, " drain_valid"};
    if (work.drn_rvalid) terms = {terms, " drn_rvalid"};
    if (!work.clear_done) terms = {terms, " clear_unfinished"};
    if (work.clearing) terms = {terms, " clearing"};
    if (work.clamp) terms = {terms, " clamp"};
    if (!work.room) terms = {terms, " no_room"};
    return terms == "" ? " none" : terms;
  endfunction

endpackage

module lp_unit_checks
  import lp_check_pkg::*;
#(
  parameter int UNIT = 0,
  parameter int QUEUE_ENTRIES = 10,
  parameter int INNER_GATES = 12 + 4 + QUEUE_ENTRIES + 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  unit_work_t             lp_work,
  input  unit_work_t             ref_work,
  input  logic                   unit_gclk,
  input  logic [INNER_GATES-1:0] inner_clocks,
  input  logic                   pop,
  input  logic [3:0]             lane_gclk,
  input  group_t [3:0]           group,
  input  group_t [3:0]           offered,
  input  logic                   drn_enable,
  input  logic                   drn_valid,
  input  logic [7:0]             drn_addr,
  input  logic                   drn_half,
  input  logic                   drain_valid,
  input  logic [8:0]             drain_addr,
  output int                     edges,
  output int                     open_edges,
  output int                     work_edges,
  output int                     lane_open [4]
);

  // state before the last rising edge
  int           cycle = 0;
  bit           armed = 0;
  bit           counted;
  logic         scan_before;
  logic         reset_before;
  unit_work_t   lp_before;
  unit_work_t   ref_before;
  logic         pop_before;
  logic [3:0]   held_before;
  group_t [3:0] group_before;
  group_t [3:0] offered_before;
  logic         load_before;
  logic [8:0]   request_before;
  logic [8:0]   drain_addr_before;

  // gated edges seen since the last falling edge
  logic                   unit_pulse = 1'b0;
  logic [3:0]             lane_pulse = '0;
  logic [INNER_GATES-1:0] inner_pulse = '0;

  initial begin
    edges = 0;
    open_edges = 0;
    work_edges = 0;
    for (int j = 0; j < 4; j++) lane_open[j] = 0;
  end

  function automatic string inner_name(int index);
    if (index < 12) return $sformatf("g_lane[%0d].u_skid.g_entry[%0d].u_gate", index / 3, index % 3);
    if (index < 16) return $sformatf("u_queue.g_group[%0d].u_gate", index - 12);
    if (index < 16 + QUEUE_ENTRIES) return $sformatf("u_queue.g_entry[%0d].u_gate", index - 16);
    case (index - 16 - QUEUE_ENTRIES)
      0: return "u_clear_gate";
      1: return "u_read_gate";
      2: return "u_data_gate";
      3: return "u_newest_gate";
      4: return "u_older_gate";
      default: return "u_rdata_gate";
    endcase
  endfunction

  function automatic void fail(string text);
    $display("ERROR lockstep: [cycle %0d] landing unit %0d: %s", cycle, UNIT, text);
    $fatal(1, "power check of landing unit %0d failed", UNIT);
  endfunction

  // Record the gated edges
  always @(posedge unit_gclk) unit_pulse = 1'b1;

  for (genvar j = 0; j < 4; j++) begin : g_lane
    always @(posedge lane_gclk[j]) lane_pulse[j] = 1'b1;
  end

  for (genvar g = 0; g < INNER_GATES; g++) begin : g_inner
    always @(posedge inner_clocks[g]) inner_pulse[g] = 1'b1;
  end

  // Sample the unit as it stands before the edge
  always @(posedge clk) begin
    cycle++;
    if ($sampled(rst_n) === 1'b0) armed = 1;
    counted = armed;
    scan_before = $sampled(scan_en);
    reset_before = $sampled(rst_n);
    lp_before = $sampled(lp_work);
    ref_before = $sampled(ref_work);
    pop_before = $sampled(pop);
    held_before = lanes_held(lp_before);
    group_before = $sampled(group);
    offered_before = $sampled(offered);
    load_before = $sampled(drn_enable) & $sampled(drn_valid);
    request_before = {$sampled(drn_half), $sampled(drn_addr)};
    drain_addr_before = $sampled(drain_addr);
  end

  // Judge the edge once it has settled
  always @(negedge clk) begin
    if (counted) begin
      check_unit_gate();
      check_lanes();
      check_drain();
      if (reset_before === 1'b1) begin
        edges++;
        open_edges += unit_pulse;
        work_edges += has_work(ref_before);
        for (int j = 0; j < 4; j++) lane_open[j] += lane_pulse[j];
      end
    end
    counted = 0;
    unit_pulse = 1'b0;
    lane_pulse = '0;
    inner_pulse = '0;
  end

  // The unit gate passes an edge exactly when the unit had work or scan shifts
  task automatic check_unit_gate();
    logic work;
    if (lp_before !== ref_before)
      fail($sformatf("work state %h differs from the reference's %h", lp_before, ref_before));
    work = has_work(lp_before);
    if (work === 1'bx || scan_before === 1'bx)
      fail($sformatf("work state %h or scan_en %b unknown", lp_before, scan_before));
    if (unit_pulse && !work && !scan_before)
      fail("unit gate passed an edge after a cycle in which the unit held no work and received none");
    if (!unit_pulse && (work || scan_before))
      fail($sformatf("unit gate held back an edge with work:%s%s", work_terms(lp_before),
                     scan_before ? " scan_en" : ""));
    for (int g = 0; g < INNER_GATES; g++)
      if (inner_pulse[g] && !unit_pulse)
        fail($sformatf("%s saw a clock edge that the unit gate held back", inner_name(g)));
  endtask

  // A lane's group registers load at a pop in which the lane has a head, and hold at any other edge
  task automatic check_lanes();
    logic load;
    for (int j = 0; j < 4; j++) begin
      load = pop_before & held_before[j];
      if (lane_pulse[j] !== (load | scan_before))
        fail($sformatf("lane %0d gate %s an edge with pop %b, head %b and scan_en %b", j,
                       lane_pulse[j] ? "passed" : "held back", pop_before, held_before[j], scan_before));
      if (load && group[j] !== offered_before[j])
        fail($sformatf("lane %0d group registers hold %h after a pop, not the head's group %h", j, group[j],
                       offered_before[j]));
      if (!load && !scan_before && group[j] !== group_before[j])
        fail($sformatf("lane %0d group registers changed from %h to %h with pop %b and head %b", j,
                       group_before[j], group[j], pop_before, held_before[j]));
    end
  endtask

  // The drain request registers capture a request at its own edge, whatever the unit gate does
  task automatic check_drain();
    if (reset_before !== 1'b1 || rst_n !== 1'b1) return;
    if (drain_valid !== load_before)
      fail($sformatf("drain_valid is %b after an edge with drn_enable & drn_valid %b", drain_valid, load_before));
    if (load_before && drain_addr !== request_before)
      fail($sformatf("drain_addr holds %h after a request for %h", drain_addr, request_before));
    if (!load_before && !scan_before && drain_addr !== drain_addr_before)
      fail($sformatf("drain_addr changed from %h to %h without a request", drain_addr_before, drain_addr));
  endtask

endmodule
