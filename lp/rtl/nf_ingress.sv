// Event port ingress buffer
module nf_ingress #(
  parameter bit CONFIG_PORT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        evt_valid,
  output logic        evt_ready,
  input  logic [15:0] evt_data,
  output logic        spike_valid,
  output logic [10:0] spike_axon,
  output logic        spike_parity,
  input  logic        spike_grant,
  output logic        spike_accepted,
  output logic        cfg_valid,
  output logic [15:0] cfg_word,
  input  logic        cfg_ready,
  output logic        stray_config,
  output logic [1:0]  pending
);

  logic [1:0]       valid;
  logic [1:0][15:0] word;
  logic             write_slot;
  logic             read_slot;
  logic             push;
  logic             pop;
  logic [1:0]       load;
  logic [1:0]       valid_next;
  logic [15:0]      head;
  logic             head_valid;
  logic             head_config;
  logic             drop;

  // Take a word into the free slot
  assign push = evt_valid && evt_ready;

  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic        gclk;
    logic [15:0] stored;

    assign load[k] = push && (write_slot == 1'(k));
    assign word[k] = stored;

    nf_clock_gate u_gate (
      .clk     (clk),
      .enable  (load[k]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    // Load straight from the port, so that the slot is the boundary register
    always_ff @(posedge gclk) begin
      stored <= evt_data;
    end
  end

  // Offer the oldest word
  assign head        = word[read_slot];
  assign head_valid  = valid[read_slot];
  assign head_config = head[15];

  assign spike_valid  = head_valid && !head_config;
  assign spike_axon   = head[10:0];
  assign spike_parity = head[14];

  assign cfg_valid = CONFIG_PORT && head_valid && head_config;
  assign cfg_word  = head;

  // Drop configuration words that arrive on the other ports
  assign drop = !CONFIG_PORT && head_valid && head_config;
  assign pop  = (spike_valid && spike_grant) || (cfg_valid && cfg_ready) || drop;

  always_comb begin
    valid_next = valid;
    if (pop) begin
      valid_next[read_slot] = 1'b0;
    end
    if (push) begin
      valid_next[write_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid          <= '0;
      write_slot     <= 1'b0;
      read_slot      <= 1'b0;
      evt_ready      <= 1'b0;
      spike_accepted <= 1'b0;
      stray_config   <= 1'b0;
    end else begin
      valid          <= valid_next;
      write_slot     <= write_slot ^ push;
      read_slot      <= read_slot ^ pop;
      evt_ready      <= enable && !(&valid_next);
      spike_accepted <= push && !evt_data[15];
      stray_config   <= drop;
    end
  end

  // Report held spikes by parity
  always_comb begin
    pending = '0;
    for (int k = 0; k < 2; k++) begin
      pending[0] |= valid[k] & !word[k][15] & !word[k][14];
      pending[1] |= valid[k] & !word[k][15] & word[k][14];
    end
  end

endmodule
