// Needlefish-NA remote-store network adapter
module needlefish_na
  import nf_pkg::*;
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

  logic rst_sync_n;
  logic block_ready;

  // ingress to bank switch
  logic [PORTS-1:0]       spike_valid;
  logic [PORTS-1:0][10:0] spike_axon;
  logic [PORTS-1:0]       spike_parity;
  logic [PORTS-1:0]       spike_grant;
  logic [PORTS-1:0]       spike_accepted;
  logic [PORTS-1:0]       stray_config;
  logic [PORTS-1:0][1:0]  ingress_pending;

  // port 0 to configuration port
  logic [PORTS-1:0]       port_cfg_valid;
  logic [PORTS-1:0][15:0] port_cfg_word;
  logic        cfg_valid;
  logic [15:0] cfg_word;
  logic        cfg_ready;

  // bank switch to route lookups
  logic [BANKS-1:0]      bank_valid;
  logic [BANKS-1:0][8:0] bank_entry;
  logic [BANKS-1:0]      bank_parity;
  logic [BANKS-1:0]      bank_ready;
  logic                  bank_idle;
  logic [1:0]            bank_pending;
  logic                  hold;

  // route lookups to expanders
  logic [BANKS-1:0]    desc_valid;
  descriptor_t [BANKS-1:0] desc;
  logic [BANKS-1:0]    desc_parity;
  logic [BANKS-1:0]    desc_ready;
  logic [BANKS-1:0]    lookup_idle;
  logic [BANKS-1:0][1:0] lookup_pending;
  logic [BANKS-1:0]    walk_error;

  // configuration writes
  logic [BANKS-1:0]    route_write;
  logic [8:0]          route_entry;
  descriptor_t         route_desc;
  logic                scale_write;
  logic [2:0]          scale_core;
  logic [7:0]          scale_value;

  // expanders to crossbar
  logic [BANKS-1:0]        op_valid;
  logic [BANKS-1:0][2:0]   op_core;
  operation_t [BANKS-1:0]  op;
  logic [BANKS-1:0][CORES-1:0] expander_lane_ready;
  logic [BANKS-1:0]        expander_idle;
  logic [BANKS-1:0][1:0]   expander_pending;
  logic [BANKS-1:0]        clip_error;

  // crossbar to landing units
  logic [CORES-1:0][BANKS-1:0]             lane_valid;
  operation_t [CORES-1:0][BANKS-1:0]       lane_op;
  logic [CORES-1:0][BANKS-1:0]             lane_ready;
  logic [CORES-1:0]                        clear_done;
  logic [CORES-1:0][1:0]                   landing_pending;
  logic [CORES-1:0]                        clamp;

  logic [1:0] pending_any;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  nf_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  // ingress buffers, port 0 also carries configuration
  for (genvar i = 0; i < PORTS; i++) begin : g_ingress
    nf_ingress #(
      .CONFIG_PORT (i == 0)
    ) u_ingress (
      .clk            (clk),
      .rst_n          (rst_sync_n),
      .scan_en        (scan_en),
      .enable         (block_ready),
      .evt_valid      (evt_valid[i]),
      .evt_ready      (evt_ready[i]),
      .evt_data       (evt_data[16*i +: 16]),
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

  assign cfg_valid = port_cfg_valid[0];
  assign cfg_word  = port_cfg_word[0];

  nf_bank_switch u_bank_switch (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .hold         (hold),
    .req_valid    (spike_valid),
    .req_axon     (spike_axon),
    .req_parity   (spike_parity),
    .grant        (spike_grant),
    .out_valid    (bank_valid),
    .out_entry    (bank_entry),
    .out_parity   (bank_parity),
    .out_ready    (bank_ready),
    .idle         (bank_idle),
    .pending      (bank_pending)
  );

  for (genvar j = 0; j < BANKS; j++) begin : g_bank
    nf_route_lookup u_lookup (
      .clk          (clk),
      .rst_n        (rst_sync_n),
      .scan_en      (scan_en),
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
      .clk          (clk),
      .rst_n        (rst_sync_n),
      .scan_en      (scan_en),
      .desc_valid   (desc_valid[j]),
      .desc         (desc[j]),
      .desc_parity  (desc_parity[j]),
      .desc_ready   (desc_ready[j]),
      .scale_write  (scale_write),
      .scale_core   (scale_core),
      .scale_value  (scale_value),
      .lane_ready   (expander_lane_ready[j]),
      .op_valid     (op_valid[j]),
      .op_core      (op_core[j]),
      .op           (op[j]),
      .clip_error   (clip_error[j]),
      .idle         (expander_idle[j]),
      .pending      (expander_pending[j])
    );
  end

  nf_crossbar u_crossbar (
    .op_valid            (op_valid),
    .op_core             (op_core),
    .op                  (op),
    .expander_lane_ready (expander_lane_ready),
    .lane_valid          (lane_valid),
    .lane_op             (lane_op),
    .lane_ready          (lane_ready)
  );

  for (genvar u = 0; u < CORES; u++) begin : g_landing
    nf_landing_unit #(
      .QUEUE_ENTRIES (QUEUE_ENTRIES)
    ) u_landing (
      .clk          (clk),
      .rst_n        (rst_sync_n),
      .scan_en      (scan_en),
      .lane_valid   (lane_valid[u]),
      .lane_op      (lane_op[u]),
      .lane_ready   (lane_ready[u]),
      .drn_enable   (drn_ready),
      .drn_valid    (drn_valid[u]),
      .drn_addr     (drn_addr[8*u +: 8]),
      .drn_half     (drn_half),
      .drn_rvalid   (drn_rvalid[u]),
      .drn_rdata    (drn_rdata[32*u +: 32]),
      .clear_done   (clear_done[u]),
      .pending      (landing_pending[u]),
      .op_written   (),
      .clamp        (clamp[u])
    );
  end

  nf_config_port #(
    .QUEUE_ENTRIES (QUEUE_ENTRIES)
  ) u_config (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .enable         (block_ready),
    .cfg_valid      (cfg_valid),
    .cfg_word       (cfg_word),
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
    .op_sent        (op_valid),
    .drn_pending    (drn_pending),
    .drn_half       (drn_half),
    .clamp          (clamp),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_ready      (rsp_ready)
  );

  // collect pending flags from every stage
  always_comb begin
    pending_any = bank_pending;
    for (int i = 0; i < PORTS; i++) pending_any |= ingress_pending[i];
    for (int j = 0; j < BANKS; j++) pending_any |= lookup_pending[j] | expander_pending[j];
    for (int u = 0; u < CORES; u++) pending_any |= landing_pending[u];
  end

  // Register drain status outputs at the boundary. drn_ready follows
  // block_ready by one edge, so that it rises with evt_ready, which the
  // ingress buffers register from block_ready.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      drn_pending <= '0;
      block_ready <= 1'b0;
      drn_ready   <= 1'b0;
    end else begin
      drn_pending <= pending_any;
      block_ready <= &clear_done;
      drn_ready   <= block_ready;
    end
  end

endmodule
