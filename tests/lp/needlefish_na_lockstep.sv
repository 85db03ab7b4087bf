// Lock-step of the low-power revision against the twice-patched RTL

// work state of one landing unit, read alike from both copies
`define NF_UNIT_WORK(work, unit) \
  assign work.lane_valid = unit.lane_valid; \
  assign work.lane_count = {unit.g_lane[3].u_skid.count, unit.g_lane[2].u_skid.count, \
                            unit.g_lane[1].u_skid.count, unit.g_lane[0].u_skid.count}; \
  assign work.in_ready = {unit.g_lane[3].u_skid.in_ready, unit.g_lane[2].u_skid.in_ready, \
                          unit.g_lane[1].u_skid.in_ready, unit.g_lane[0].u_skid.in_ready}; \
  assign work.ready_before = {unit.g_lane[3].u_skid.ready_before, unit.g_lane[2].u_skid.ready_before, \
                              unit.g_lane[1].u_skid.ready_before, unit.g_lane[0].u_skid.ready_before}; \
  assign work.group_valid = unit.u_queue.group_valid; \
  assign work.queue_held = |unit.u_queue.entry_valid; \
  assign work.read_valid = unit.read_valid; \
  assign work.write_valid = unit.write_valid; \
  assign work.newest_valid = unit.newest_valid; \
  assign work.drain_valid = unit.drain_valid; \
  assign work.drn_rvalid = unit.drn_rvalid; \
  assign work.clear_done = unit.clear_done; \
  assign work.clearing = unit.clearing; \
  assign work.clamp = unit.clamp; \
  assign work.room = unit.u_queue.room;

module needlefish_na
  import lp_check_pkg::*;
#(
  parameter int QUEUE_ENTRIES = 10
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  evt_valid,
  output logic [15:0]  evt_ready,
  input  logic [255:0] evt_data,

  input  logic [7:0]   drn_valid,
  input  logic [63:0]  drn_addr,
  input  logic         drn_half,
  output logic         drn_ready,
  output logic [7:0]   drn_rvalid,
  output logic [255:0] drn_rdata,
  output logic [1:0]   drn_pending,

  output logic         rsp_valid,
  output logic [31:0]  rsp_data,
  input  logic         rsp_ready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int CORES = 8;

  typedef struct packed {
    logic [15:0]  evt_ready;
    logic         drn_ready;
    logic [7:0]   drn_rvalid;
    logic [255:0] drn_rdata;
    logic [1:0]   drn_pending;
    logic         rsp_valid;
    logic [31:0]  rsp_data;
    logic [15:0]  scan_out;
  } outputs_t;

  outputs_t ref_out;
  outputs_t lp_out;

  ref_needlefish_na #(
    .QUEUE_ENTRIES (QUEUE_ENTRIES)
  ) u_ref (
    .clk         (clk),
    .rst_n       (rst_n),
    .evt_valid   (evt_valid),
    .evt_ready   (ref_out.evt_ready),
    .evt_data    (evt_data),
    .drn_valid   (drn_valid),
    .drn_addr    (drn_addr),
    .drn_half    (drn_half),
    .drn_ready   (ref_out.drn_ready),
    .drn_rvalid  (ref_out.drn_rvalid),
    .drn_rdata   (ref_out.drn_rdata),
    .drn_pending (ref_out.drn_pending),
    .rsp_valid   (ref_out.rsp_valid),
    .rsp_data    (ref_out.rsp_data),
    .rsp_ready   (rsp_ready),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (ref_out.scan_out)
  );

  lp_needlefish_na #(
    .QUEUE_ENTRIES (QUEUE_ENTRIES)
  ) u_lp (
    .clk         (clk),
    .rst_n       (rst_n),
    .evt_valid   (evt_valid),
    .evt_ready   (lp_out.evt_ready),
    .evt_data    (evt_data),
    .drn_valid   (drn_valid),
    .drn_addr    (drn_addr),
    .drn_half    (drn_half),
    .drn_ready   (lp_out.drn_ready),
    .drn_rvalid  (lp_out.drn_rvalid),
    .drn_rdata   (lp_out.drn_rdata),
    .drn_pending (lp_out.drn_pending),
    .rsp_valid   (lp_out.rsp_valid),
    .rsp_data    (lp_out.rsp_data),
    .rsp_ready   (rsp_ready),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (lp_out.scan_out)
  );

  assign evt_ready   = lp_out.evt_ready;
  assign drn_ready   = lp_out.drn_ready;
  assign drn_rvalid  = lp_out.drn_rvalid;
  assign drn_rdata   = lp_out.drn_rdata;
  assign drn_pending = lp_out.drn_pending;
  assign rsp_valid   = lp_out.rsp_valid;
  assign rsp_data    = lp_out.rsp_data;
  assign scan_out    = lp_out.scan_out;

  // Compare every output at both edges, as it stood just before the edge
  int cycle = 0;

  function automatic string differences(outputs_t lp, outputs_t ref_copy);
    string text;
    text = "";
    if (lp.evt_ready !== ref_copy.evt_ready)
      text = {text, $sformatf(" evt_ready %h against %h", lp.evt_ready, ref_copy.evt_ready)};
    if (lp.drn_ready !== ref_copy.drn_ready)
      text = {text, $sformatf(" drn_ready %b against %b", lp.drn_ready, ref_copy.drn_ready)};
    if (lp.drn_rvalid !== ref_copy.drn_rvalid)
      text = {text, $sformatf(" drn_rvalid %h against %h", lp.drn_rvalid, ref_copy.drn_rvalid)};
    for (int u = 0; u < CORES; u++)
      if (lp.drn_rdata[32*u +: 32] !== ref_copy.drn_rdata[32*u +: 32])
        text = {text, $sformatf(" drn_rdata[unit %0d] %h against %h", u, lp.drn_rdata[32*u +: 32],
                                ref_copy.drn_rdata[32*u +: 32])};
    if (lp.drn_pending !== ref_copy.drn_pending)
      text = {text, $sformatf(" drn_pending %b against %b", lp.drn_pending, ref_copy.drn_pending)};
    if (lp.rsp_valid !== ref_copy.rsp_valid)
      text = {text, $sformatf(" rsp_valid %b against %b", lp.rsp_valid, ref_copy.rsp_valid)};
    if (lp.rsp_data !== ref_copy.rsp_data)
      text = {text, $sformatf(" rsp_data %h against %h", lp.rsp_data, ref_copy.rsp_data)};
    if (lp.scan_out !== ref_copy.scan_out)
      text = {text, $sformatf(" scan_out %h against %h", lp.scan_out, ref_copy.scan_out)};
    return text;
  endfunction

  always @(posedge clk) cycle++;

  always @(posedge clk or negedge clk) begin
    if ($sampled(lp_out) !== $sampled(ref_out)) begin
      $display("ERROR lockstep: [cycle %0d] outputs differ before the %s edge, low-power against reference:%s",
               cycle, clk ? "rising" : "falling", differences($sampled(lp_out), $sampled(ref_out)));
      $fatal(1, "the low-power RTL left the twice-patched RTL");
    end
  end

  // Power-logic checks of each landing unit
  int edges [CORES];
  int open_edges [CORES];
  int work_edges [CORES];
  int lane_open [CORES][4];

  for (genvar u = 0; u < CORES; u++) begin : g_check
    unit_work_t lp_work;
    unit_work_t ref_work;
    group_t [3:0] group;
    group_t [3:0] offered;
    logic [11:0] skid_clocks;
    logic [3:0] group_clocks;
    logic [QUEUE_ENTRIES-1:0] entry_clocks;
    int lanes [4];

    // Work state of the unit in each copy
    `NF_UNIT_WORK(ref_work, u_ref.g_landing[u].u_landing)
    `NF_UNIT_WORK(lp_work, u_lp.g_landing[u].u_landing)

    // Clock pins of every gate that the unit gate feeds
    for (genvar j = 0; j < 4; j++) begin : g_lane
      for (genvar k = 0; k < 3; k++) begin : g_entry
        assign skid_clocks[3*j + k] = u_lp.g_landing[u].u_landing.g_lane[j].u_skid.g_entry[k].u_gate.clk;
      end
      assign group_clocks[j] = u_lp.g_landing[u].u_landing.u_queue.g_group[j].u_gate.clk;
      assign group[j] = {u_lp.g_landing[u].u_landing.u_queue.group_addr[j],
                         u_lp.g_landing[u].u_landing.u_queue.group_even[j],
                         u_lp.g_landing[u].u_landing.u_queue.group_odd[j],
                         u_lp.g_landing[u].u_landing.u_queue.group_count[j]};
      assign offered[j] = {u_lp.g_landing[u].u_landing.u_queue.lane_addr[j],
                           u_lp.g_landing[u].u_landing.u_queue.sum_even[j],
                           u_lp.g_landing[u].u_landing.u_queue.sum_odd[j],
                           u_lp.g_landing[u].u_landing.u_queue.sum_count[j]};
    end

    for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : g_entry
      assign entry_clocks[i] = u_lp.g_landing[u].u_landing.u_queue.g_entry[i].u_gate.clk;
    end

    lp_unit_checks #(
      .UNIT          (u),
      .QUEUE_ENTRIES (QUEUE_ENTRIES)
    ) u_check (
      .clk          (clk),
      .rst_n        (u_lp.g_landing[u].u_landing.rst_n),
      .scan_en      (scan_en),
      .lp_work      (lp_work),
      .ref_work     (ref_work),
      .unit_gclk    (u_lp.g_landing[u].u_landing.unit_gclk),
      .inner_clocks ({u_lp.g_landing[u].u_landing.u_rdata_gate.clk,
                      u_lp.g_landing[u].u_landing.u_older_gate.clk,
                      u_lp.g_landing[u].u_landing.u_newest_gate.clk,
                      u_lp.g_landing[u].u_landing.u_data_gate.clk,
                      u_lp.g_landing[u].u_landing.u_read_gate.clk,
                      u_lp.g_landing[u].u_landing.u_clear_gate.clk,
                      entry_clocks, group_clocks, skid_clocks}),
      .pop          (u_lp.g_landing[u].u_landing.pop),
      .lane_gclk    (u_lp.g_landing[u].u_landing.u_queue.lane_gclk),
      .group        (group),
      .offered      (offered),
      .drn_enable   (u_lp.g_landing[u].u_landing.drn_enable),
      .drn_valid    (u_lp.g_landing[u].u_landing.drn_valid),
      .drn_addr     (u_lp.g_landing[u].u_landing.drn_addr),
      .drn_half     (u_lp.g_landing[u].u_landing.drn_half),
      .drain_valid  (u_lp.g_landing[u].u_landing.drain_valid),
      .drain_addr   (u_lp.g_landing[u].u_landing.drain_addr),
      .edges        (edges[u]),
      .open_edges   (open_edges[u]),
      .work_edges   (work_edges[u]),
      .lane_open    (lanes)
    );

    assign lane_open[u] = lanes;
  end

  // Report each unit gate's open edges
  final begin
    for (int u = 0; u < CORES; u++)
      $display("- unit %0d gate: open at %0d of %0d edges after reset, work in the reference at %0d, lane gates %0d %0d %0d %0d",
               u, open_edges[u], edges[u], work_edges[u],
               lane_open[u][0], lane_open[u][1], lane_open[u][2], lane_open[u][3]);
  end

endmodule

`undef NF_UNIT_WORK
