// Configuration port
module nf_config_port
  import nf_pkg::*;
#(
  parameter int QUEUE_ENTRIES = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,
  input  logic              cfg_valid,
  input  logic [15:0]       cfg_word,
  output logic              cfg_ready,
  output logic              hold,
  input  logic              quiet,
  output logic [BANKS-1:0]  route_write,
  output logic [8:0]        route_entry,
  output descriptor_t       route_desc,
  output logic              scale_write,
  output logic [2:0]        scale_core,
  output logic [7:0]        scale_value,
  input  logic [BANKS-1:0]  walk_error,
  input  logic [BANKS-1:0]  clip_error,
  input  logic              stray_config,
  input  logic [PORTS-1:0]  spike_accepted,
  input  logic [BANKS-1:0]  op_sent,
  input  logic [1:0]        drn_pending,
  input  logic              drn_half,
  input  logic [CORES-1:0]  clamp,
  output logic              rsp_valid,
  output logic [31:0]       rsp_data,
  input  logic              rsp_ready
);

  localparam logic [2:0] KIND_DESC   = 3'b001;
  localparam logic [2:0] KIND_SCALE  = 3'b010;
  localparam logic [2:0] KIND_STATUS = 3'b011;
  localparam logic [2:0] KIND_DATA   = 3'b100;

  localparam logic [31:0] ID_VALUE = 32'h4E46_4E41;
  localparam logic [3:0]  REVISION = 4'd2;

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_HOLD,
    WRITE_QUIET,
    WRITE_APPLY
  } write_state_t;

  write_state_t state;
  logic         write_route;
  logic         quiet_seen;
  logic         desc_active;
  logic [1:0]   data_count;
  logic [1:0]   route_bank;
  logic [2:0]   kind;
  logic         take;
  logic         take_desc;
  logic         take_scale;
  logic         take_status;
  logic         take_data;
  logic         malformed;
  logic         route_done;
  logic         write_start;
  logic         apply;

  logic         status_first;
  logic         status_second;
  logic [2:0]   status_index;
  logic         status_clear;
  logic         rsp_load;

  // Take words only while no write waits and no response is outstanding
  assign cfg_ready = enable && (state == WRITE_IDLE) && !status_first && !status_second && !rsp_valid;
  assign take      = cfg_valid && cfg_ready;
  assign kind      = cfg_word[14:12];

  // Bit 15 steered the word to this port and carries nothing more
  logic marker_unused;

  assign marker_unused = cfg_word[15];

  // Decode the word
  assign take_desc   = take && (kind == KIND_DESC);
  assign take_scale  = take && (kind == KIND_SCALE);
  assign take_status = take && (kind == KIND_STATUS);
  assign take_data   = take && (kind == KIND_DATA) && desc_active;
  assign route_done  = take_data && (data_count == 2'd2);
  assign write_start = route_done || take_scale;

  // A word of another kind, a stray DATA word, or a packet cut short by a new one
  always_comb begin
    malformed = 1'b0;
    if (take) begin
      case (kind)
        KIND_DESC, KIND_SCALE, KIND_STATUS: malformed = desc_active;
        KIND_DATA:                          malformed = !desc_active;
        default:                            malformed = 1'b1;
      endcase
    end
  end

  // Collect the descriptor
  logic entry_gclk;

  nf_clock_gate u_entry_gate (
    .clk     (clk),
    .enable  (take_desc),
    .scan_en (scan_en),
    .gclk    (entry_gclk)
  );

  always_ff @(posedge entry_gclk) begin
    route_bank  <= cfg_word[10:9];
    route_entry <= cfg_word[8:0];
  end

  logic [2:0][11:0] chunk;

  for (genvar k = 0; k < 3; k++) begin : g_chunk
    logic        gclk;
    logic [11:0] payload;

    assign chunk[k] = payload;

    nf_clock_gate u_gate (
      .clk     (clk),
      .enable  (take_data && (data_count == 2'(k))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      payload <= cfg_word[11:0];
    end
  end

  assign route_desc = descriptor_t'({chunk[2], chunk[1], chunk[0]});

  // Collect the scale
  logic scale_gclk;

  nf_clock_gate u_scale_gate (
    .clk     (clk),
    .enable  (take_scale),
    .scan_en (scan_en),
    .gclk    (scale_gclk)
  );

  always_ff @(posedge scale_gclk) begin
    scale_core  <= cfg_word[10:8];
    scale_value <= cfg_word[7:0];
  end

  // Track the packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_active <= 1'b0;
      data_count  <= '0;
    end else if (take_desc) begin
      desc_active <= 1'b1;
      data_count  <= '0;
    end else if (take_data) begin
      desc_active <= !route_done;
      data_count  <= data_count + 1'b1;
    end else if (take_scale || take_status) begin
      desc_active <= 1'b0;
    end
  end

  // Hold grants, wait for quiet, apply in one cycle, then release. Quiet is
  // registered here, so the first sample taken under hold is used one cycle late.
  assign apply = (state == WRITE_QUIET) && quiet_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= WRITE_IDLE;
      hold        <= 1'b0;
      write_route <= 1'b0;
      quiet_seen  <= 1'b0;
      route_write <= '0;
      scale_write <= 1'b0;
    end else begin
      quiet_seen  <= quiet;
      route_write <= '0;
      scale_write <= 1'b0;
      case (state)
        WRITE_IDLE: begin
          if (write_start) begin
            state       <= WRITE_HOLD;
            hold        <= 1'b1;
            write_route <= route_done;
          end
        end
        WRITE_HOLD: begin
          state <= WRITE_QUIET;
        end
        WRITE_QUIET: begin
          if (apply) begin
            state <= WRITE_APPLY;
            if (write_route) begin
              route_write <= BANKS'(1) << route_bank;
            end else begin
              scale_write <= 1'b1;
            end
          end
        end
        default: begin
          state <= WRITE_IDLE;
          hold  <= 1'b0;
        end
      endcase
    end
  end

  // Delay every status source so that the response, loaded two edges after
  // the STATUS word leaves port 0, shows the values at that edge
  logic [4:0]       spike_sum;
  logic [BANKS-1:0] op_sent_delay;
  logic [2:0]       op_sum;
  logic [1:0]       pending_delay;
  logic [1:0]       pending_seen;
  logic             half_delay;
  logic             half_seen;
  logic [4:0]       spike_sum_next;
  logic [2:0]       op_sum_next;

  always_comb begin
    spike_sum_next = '0;
    for (int i = 0; i < PORTS; i++) begin
      spike_sum_next += 5'(spike_accepted[i]);
    end
    op_sum_next = '0;
    for (int j = 0; j < BANKS; j++) begin
      op_sum_next += 3'(op_sent_delay[j]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spike_sum        <= '0;
      op_sent_delay    <= '0;
      op_sum           <= '0;
      pending_delay    <= '0;
      pending_seen     <= '0;
      half_delay       <= 1'b0;
      half_seen        <= 1'b0;
    end else begin
      spike_sum        <= spike_sum_next;
      op_sent_delay    <= op_sent;
      op_sum           <= op_sum_next;
      pending_delay    <= drn_pending;
      pending_seen     <= pending_delay;
      half_delay       <= drn_half;
      half_seen        <= half_delay;
    end
  end

  // Count spikes and operations
  logic [31:0] spikes_count;
  logic [31:0] operations_count;
  logic        spikes_gclk;
  logic        operations_gclk;

  nf_clock_gate u_spikes_gate (
    .clk     (clk),
    .enable  (|spike_sum),
    .scan_en (scan_en),
    .gclk    (spikes_gclk)
  );

  always_ff @(posedge spikes_gclk or negedge rst_n) begin
    if (!rst_n) begin
      spikes_count <= '0;
    end else begin
      spikes_count <= spikes_count + 32'(spike_sum);
    end
  end

  nf_clock_gate u_operations_gate (
    .clk     (clk),
    .enable  (|op_sum),
    .scan_en (scan_en),
    .gclk    (operations_gclk)
  );

  always_ff @(posedge operations_gclk or negedge rst_n) begin
    if (!rst_n) begin
      operations_count <= '0;
    end else begin
      operations_count <= operations_count + 32'(op_sum);
    end
  end

  // Keep sticky errors, and clear what a clearing read returns
  logic [9:0] errors;
  logic [9:0] error_events;
  logic       errors_clear;

  assign error_events = {stray_config, malformed, clip_error, walk_error};
  assign errors_clear = rsp_load && status_clear && (status_index == 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      errors <= error_events | (errors_clear ? 10'd0 : errors);
    end
  end

  // Keep sticky clamp flags, and clear what a clearing read returns
  logic [CORES-1:0] saturated;
  logic             saturated_clear;

  assign saturated_clear = rsp_load && status_clear && (status_index == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= '0;
    end else begin
      saturated <= clamp | (saturated_clear ? '0 : saturated);
    end
  end

  // Flag a STATUS word for a reserved register, sticky as ERRORS
  logic errors_reserved;
  logic reserved_event;

  assign reserved_event = take_status && (cfg_word[2:1] == 2'b11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors_reserved <= 1'b0;
    end else begin
      errors_reserved <= reserved_event | (errors_clear ? 1'b0 : errors_reserved);
    end
  end

  // Sample any clamp as the STATUS word is taken
  logic saturated_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_seen <= 1'b0;
    end else if (take_status) begin
      saturated_seen <= |saturated;
    end
  end

  // Register the status request
  logic status_gclk;

  nf_clock_gate u_status_gate (
    .clk     (clk),
    .enable  (take_status),
    .scan_en (scan_en),
    .gclk    (status_gclk)
  );

  always_ff @(posedge status_gclk) begin
    status_index <= cfg_word[2:0];
    status_clear <= cfg_word[11];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_first  <= 1'b0;
      status_second <= 1'b0;
    end else begin
      status_first  <= take_status;
      status_second <= status_first;
    end
  end

  // Select the register
  logic [31:0] status_value;

  always_comb begin
    case (status_index)
      3'd0:    status_value = ID_VALUE;
      3'd1:    status_value = {21'd0, errors_reserved, errors};
      3'd2:    status_value = spikes_count;
      3'd3:    status_value = operations_count;
      3'd4:    status_value = {11'd0, saturated_seen, REVISION, 8'(QUEUE_ENTRIES), 5'd0, half_seen, pending_seen};
      3'd5:    status_value = 32'(saturated);
      default: status_value = '0;
    endcase
  end

  // Drive the response channel
  logic rsp_gclk;

  assign rsp_load = status_second && enable;

  nf_clock_gate u_rsp_gate (
    .clk     (clk),
    .enable  (rsp_load),
    .scan_en (scan_en),
    .gclk    (rsp_gclk)
  );

  always_ff @(posedge rsp_gclk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_data <= '0;
    end else begin
      rsp_data <= status_value;
    end
  end

  // Let rsp_ready reach only this flop, because the port budget leaves little time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= rsp_load || (rsp_valid && !rsp_ready);
    end
  end

endmodule
