// Multicast expander
module nf_expander
  import nf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             desc_valid,
  input  descriptor_t      desc,
  input  logic             desc_parity,
  output logic             desc_ready,
  input  logic             scale_write,
  input  logic [2:0]       scale_core,
  input  logic [7:0]       scale_value,
  input  logic [CORES-1:0] lane_ready,
  output logic             op_valid,
  output logic [2:0]       op_core,
  output operation_t       op,
  output logic             clip_error,
  output logic             idle,
  output logic [1:0]       pending
);

  logic [CORES-1:0][7:0] scale;

  // Keep own copy of the core scales
  for (genvar k = 0; k < CORES; k++) begin : g_scale
    logic       gclk;
    logic [7:0] value;

    assign scale[k] = value;

    nf_clock_gate u_gate (
      .clk     (clk),
      .enable  (scale_write && (scale_core == 3'(k))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 8'd1;
      end else begin
        value <= scale_value;
      end
    end
  end

  // Decode the offered descriptor
  logic [9:0]         run_sum;
  logic               clipped;
  logic [8:0]         end_neuron;
  logic [7:0]         first_word;
  logic [7:0]         last_word;
  logic               single;
  logic signed [15:0] product;
  operation_t         new_op;
  logic [9:0]         chain_unused;

  assign chain_unused = {desc.last, desc.next};

  assign run_sum    = {1'b0, desc.base} + {4'b0, desc.length};
  assign clipped    = run_sum[9];
  assign end_neuron = clipped ? 9'd511 : run_sum[8:0];
  assign first_word = desc.base[8:1];
  assign last_word  = end_neuron[8:1];
  assign single     = (first_word == last_word);

  // Scale the weight once per descriptor
  assign product = $signed(desc.weight) * $signed({1'b0, scale[desc.core]});

  assign new_op.half      = desc_parity;
  assign new_op.word      = first_word;
  assign new_op.increment = product;
  assign new_op.mask      = {single && !end_neuron[0], desc.base[0]};

  // Two descriptor slots
  logic [1:0]            valid;
  logic [1:0][2:0]       slot_core;
  logic [1:0]            slot_half;
  logic [1:0][7:0]       slot_word;
  logic [1:0][7:0]       slot_last_word;
  logic [1:0]            slot_odd_start;
  logic [1:0]            slot_even_end;
  logic [1:0][15:0]      slot_increment;
  logic                  oldest;

  logic [1:0]            slot_at_end;
  logic [1:0]            slot_ready;
  logic [1:0]            send;
  logic [1:0]            load;
  operation_t [1:0]      slot_op;
  logic                  capture;
  logic                  send_new;
  logic                  keep_new;
  logic                  target;

  assign desc_ready = !(&valid);
  assign capture    = desc_valid && desc_ready;

  for (genvar s = 0; s < 2; s++) begin : g_slot_op
    assign slot_at_end[s]       = (slot_word[s] == slot_last_word[s]);
    assign slot_ready[s]        = valid[s] && lane_ready[slot_core[s]];
    assign slot_op[s].half      = slot_half[s];
    assign slot_op[s].word      = slot_word[s];
    assign slot_op[s].increment = slot_increment[s];
    assign slot_op[s].mask      = {slot_at_end[s] && slot_even_end[s], slot_odd_start[s]};
  end

  // Send from the older slot whose landing unit is ready, else the younger,
  // else the first word of the descriptor being captured
  assign send[0]  = slot_ready[0] && (!slot_ready[1] || !oldest);
  assign send[1]  = slot_ready[1] && !send[0];
  assign send_new = capture && !(|slot_ready) && lane_ready[desc.core];

  // Keep the captured descriptor unless its only word has gone
  assign keep_new = capture && !(send_new && single);
  assign target   = valid[0];
  assign load[0]  = keep_new && !target;
  assign load[1]  = keep_new && target;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        fixed_gclk;
    logic        step_gclk;
    logic [2:0]  core;
    logic        half;
    logic [7:0]  word;
    logic [7:0]  word_last;
    logic        odd_start;
    logic        even_end;
    logic [15:0] increment;

    assign slot_core[s]      = core;
    assign slot_half[s]      = half;
    assign slot_word[s]      = word;
    assign slot_last_word[s] = word_last;
    assign slot_odd_start[s] = odd_start;
    assign slot_even_end[s]  = even_end;
    assign slot_increment[s] = increment;

    nf_clock_gate u_fixed_gate (
      .clk     (clk),
      .enable  (load[s]),
      .scan_en (scan_en),
      .gclk    (fixed_gclk)
    );

    always_ff @(posedge fixed_gclk) begin
      core      <= desc.core;
      half      <= desc_parity;
      word_last <= last_word;
      even_end  <= !end_neuron[0];
      increment <= product;
    end

    nf_clock_gate u_step_gate (
      .clk     (clk),
      .enable  (load[s] || send[s]),
      .scan_en (scan_en),
      .gclk    (step_gclk)
    );

    // Skip the first word when it left on capture
    always_ff @(posedge step_gclk) begin
      if (load[s]) begin
        word      <= first_word + {7'd0, send_new};
        odd_start <= desc.base[0] && !send_new;
      end else begin
        word      <= word + 1'b1;
        odd_start <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid      <= '0;
      oldest     <= 1'b0;
      clip_error <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        valid[s] <= load[s] || (valid[s] && !(send[s] && slot_at_end[s]));
      end
      if (|load) begin
        oldest <= load[0];
      end
      clip_error <= capture && clipped;
    end
  end

  // Register the operation
  logic       op_load;
  logic       op_gclk;
  operation_t op_next;
  logic [2:0] op_core_next;

  assign op_load = send_new || (|send);

  always_comb begin
    if (send[0]) begin
      op_next      = slot_op[0];
      op_core_next = slot_core[0];
    end else if (send[1]) begin
      op_next      = slot_op[1];
      op_core_next = slot_core[1];
    end else begin
      op_next      = new_op;
      op_core_next = desc.core;
    end
  end

  nf_clock_gate u_op_gate (
    .clk     (clk),
    .enable  (op_load),
    .scan_en (scan_en),
    .gclk    (op_gclk)
  );

  always_ff @(posedge op_gclk) begin
    op      <= op_next;
    op_core <= op_core_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= op_load;
    end
  end

  // Report held descriptors and the operation in flight
  logic [1:0] slot_pending;
  logic [1:0] op_pending;

  always_comb begin
    slot_pending = '0;
    for (int s = 0; s < 2; s++) begin
      slot_pending[0] |= valid[s] & !slot_half[s];
      slot_pending[1] |= valid[s] & slot_half[s];
    end
  end

  assign op_pending = {op_valid && op.half, op_valid && !op.half};
  assign pending    = slot_pending | op_pending;
  assign idle       = !(|valid);

endmodule
