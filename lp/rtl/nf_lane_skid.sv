// Landing lane skid buffer
module nf_lane_skid
  import nf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       enable,
  input  logic       in_valid,
  input  operation_t in_op,
  output logic       in_ready,
  input  logic       pop,
  output logic       head_valid,
  output operation_t head_op,
  output logic [1:0] pending,
  output logic       settled
);

  // Ready is registered here and the expander registers its operation again,
  // so two operations can still arrive after ready is decided low. Three
  // entries hold those two and the one waiting for the queue.
  localparam int DEPTH = 3;

  logic [1:0] count;
  logic       take;
  logic [1:0] write_slot;
  logic       ready_before;
  logic [2:0] bound;
  operation_t entry [DEPTH];

  assign head_valid = (count != 2'd0);
  assign head_op    = entry[0];
  assign take       = pop & head_valid;
  assign write_slot = count - {1'b0, take};

  // Shift entries towards the head and write the arrival behind them
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic       write;
    logic       shift;
    logic       gclk;
    operation_t stored;

    assign write = in_valid & (write_slot == 2'(k));

    if (k == DEPTH - 1) begin : g_last
      assign shift = 1'b0;
    end else begin : g_inner
      assign shift = take & (2'(k + 1) < count);
    end

    nf_clock_gate u_gate (
      .clk     (clk),
      .enable  (write | shift),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    if (k == DEPTH - 1) begin : g_last_data
      always_ff @(posedge gclk) begin
        stored <= in_op;
      end
    end else begin : g_inner_data
      always_ff @(posedge gclk) begin
        stored <= write ? in_op : entry[k + 1];
      end
    end

    assign entry[k] = stored;
  end

  // Bound the occupancy after this edge plus what the last two readies admit
  assign bound = 3'(count) - 3'(take) + 3'(ready_before) + 3'(in_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count        <= 2'd0;
      in_ready     <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      count        <= count - 2'(take) + 2'(in_valid);
      in_ready     <= enable & (bound <= 3'(DEPTH - 1));
      ready_before <= in_ready;
    end
  end

  // Ready holds its value only once both ready registers are high
  assign settled = in_ready & ready_before;

  // Report the halves held
  always_comb begin
    pending = 2'b00;
    for (int k = 0; k < DEPTH; k++) begin
      if (2'(k) < count) begin
        pending[entry[k].half] = 1'b1;
      end
    end
  end

endmodule
