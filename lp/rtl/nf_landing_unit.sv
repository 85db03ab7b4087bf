// Landing unit
module nf_landing_unit
  import nf_pkg::*;
#(
  parameter int QUEUE_ENTRIES = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [BANKS-1:0]       lane_valid,
  input  operation_t [BANKS-1:0] lane_op,
  output logic [BANKS-1:0]       lane_ready,
  input  logic                   drn_enable,
  input  logic                   drn_valid,
  input  logic [7:0]             drn_addr,
  input  logic                   drn_half,
  output logic                   drn_rvalid,
  output logic [31:0]            drn_rdata,
  output logic                   clear_done,
  output logic [1:0]             pending,
  output logic                   op_written,
  output logic                   clamp
);

  // unit clock
  logic                   unit_active;
  logic                   unit_gclk;
  logic [BANKS-1:0]       lane_settled;

  // lane skids
  logic [BANKS-1:0]       head_valid;
  operation_t [BANKS-1:0] head_op;
  logic [BANKS-1:0][1:0]  lane_pending;
  logic                   pop;

  // queue issue
  logic        issue_valid;
  logic [8:0]  issue_addr;
  logic [17:0] issue_even;
  logic [17:0] issue_odd;
  logic [1:0]  queue_pending;
  logic        queue_busy;

  // counter clear
  logic       clearing;
  logic [7:0] clear_addr;
  logic       clear_gclk;

  // drain request
  logic       drain_valid;
  logic [8:0] drain_addr;
  logic       drain_load;
  logic       drain_gclk;

  // read stage
  logic        read_valid;
  logic        read_drain;
  logic [8:0]  read_addr;
  logic [17:0] read_even;
  logic [17:0] read_odd;
  logic        read_load;
  logic        read_gclk;
  logic [31:0] read_data;
  logic        data_gclk;

  // write stage
  logic        write_valid;
  logic        write_drain;
  logic [8:0]  write_addr;
  logic [17:0] write_even;
  logic [17:0] write_odd;
  logic        use_newest;
  logic        use_older;
  logic [31:0] old_word;
  logic [31:0] new_word;

  // results written at the last two edges
  logic        newest_valid;
  logic [8:0]  newest_addr;
  logic [31:0] newest_data;
  logic        newest_gclk;
  logic [31:0] older_data;
  logic        older_gclk;
  logic        rdata_gclk;

  // SRAM ports
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [8:0]  a_addr;
  logic [31:0] a_dout;
  logic        b_men;
  logic [8:0]  b_addr;

  function automatic logic [15:0] saturate_add(logic [15:0] counter, logic [17:0] increment);
    logic [18:0] sum;
    sum = {{3{counter[15]}}, counter} + {increment[17], increment};
    if (sum[18:15] == 4'b0000 || sum[18:15] == 4'b1111) begin
      return sum[15:0];
    end
    return sum[18] ? 16'h8000 : 16'h7fff;
  endfunction

  function automatic logic clamps(logic [15:0] counter, logic [17:0] increment);
    logic [18:0] sum;
    sum = {{3{counter[15]}}, counter} + {increment[17], increment};
    return !(sum[18:15] == 4'b0000 || sum[18:15] == 4'b1111);
  endfunction

  // Open the unit's clock while it holds or receives work. In any other cycle
  // no register behind the gate would change. The drain request registers
  // stay on clk, so drn_valid reaches no new gate enable. The clearing term
  // covers a state that reset never leaves, so that the gated unit equals
  // the ungated one in every state.
  assign unit_active = (|lane_valid) | (|head_valid) | ~(&lane_settled)
                     | queue_busy | read_valid | write_valid | newest_valid
                     | drain_valid | drn_rvalid | ~clear_done | clearing | clamp;

  nf_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_active),
    .scan_en (scan_en),
    .gclk    (unit_gclk)
  );

  // Buffer each expander lane
  for (genvar j = 0; j < BANKS; j++) begin : g_lane
    nf_lane_skid u_skid (
      .clk        (unit_gclk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .enable     (clear_done),
      .in_valid   (lane_valid[j]),
      .in_op      (lane_op[j]),
      .in_ready   (lane_ready[j]),
      .pop        (pop),
      .head_valid (head_valid[j]),
      .head_op    (head_op[j]),
      .pending    (lane_pending[j]),
      .settled    (lane_settled[j])
    );
  end

  nf_combine_queue #(
    .QUEUE_ENTRIES (QUEUE_ENTRIES)
  ) u_queue (
    .clk         (unit_gclk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .enable      (clear_done),
    .hold        (clearing | drain_valid),
    .head_valid  (head_valid),
    .head_op     (head_op),
    .pop         (pop),
    .issue_valid (issue_valid),
    .issue_addr  (issue_addr),
    .issue_even  (issue_even),
    .issue_odd   (issue_odd),
    .pending     (queue_pending),
    .busy        (queue_busy)
  );

  // Clear every word after reset, both ports at once
  always_ff @(posedge unit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      clearing   <= 1'b0;
      clear_done <= 1'b0;
    end else if (!clearing && !clear_done) begin
      clearing <= 1'b1;
    end else if (clearing && clear_addr == 8'hff) begin
      clearing   <= 1'b0;
      clear_done <= 1'b1;
    end
  end

  nf_clock_gate u_clear_gate (
    .clk     (unit_gclk),
    .enable  (~clear_done),
    .scan_en (scan_en),
    .gclk    (clear_gclk)
  );

  // The clear address has no reset because it drives the SRAM address.
  // It is loaded with zero in the cycle before the clear starts.
  always_ff @(posedge clear_gclk) begin
    clear_addr <= clearing ? clear_addr + 8'd1 : 8'd0;
  end

  // Register the drain request
  assign drain_load = drn_enable & drn_valid;

  nf_clock_gate u_drain_gate (
    .clk     (clk),
    .enable  (drain_load),
    .scan_en (scan_en),
    .gclk    (drain_gclk)
  );

  always_ff @(posedge drain_gclk) begin
    drain_addr <= {drn_half, drn_addr};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= drain_load;
    end
  end

  // Drive port A: clear writes, else a drain read, else the queue issue
  assign a_men  = clearing | drain_valid | issue_valid;
  assign a_wen  = clearing;
  assign a_ren  = ~clearing & (drain_valid | issue_valid);
  assign a_addr = clearing ? {1'b0, clear_addr} : (drain_valid ? drain_addr : issue_addr);

  // Capture the issued operation
  assign read_load = a_ren;

  nf_clock_gate u_read_gate (
    .clk     (unit_gclk),
    .enable  (read_load),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    read_drain <= drain_valid;
    read_addr  <= a_addr;
    read_even  <= issue_even;
    read_odd   <= issue_odd;
  end

  always_ff @(posedge unit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_load;
    end
  end

  // Register the read data and compare with the two results ahead of it.
  // The compare is made here, one cycle early, to keep it out of the
  // read-modify-write loop.
  nf_clock_gate u_data_gate (
    .clk     (unit_gclk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    read_data   <= a_dout;
    write_drain <= read_drain;
    write_addr  <= read_addr;
    write_even  <= read_even;
    write_odd   <= read_odd;
    use_newest  <= write_valid & (read_addr == write_addr);
    use_older   <= newest_valid & (read_addr == newest_addr);
  end

  always_ff @(posedge unit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= read_valid;
    end
  end

  // Take the youngest result of this word, then add with saturation
  always_comb begin
    if (use_newest) begin
      old_word = newest_data;
    end else if (use_older) begin
      old_word = older_data;
    end else begin
      old_word = read_data;
    end
  end

  assign new_word = (clearing | write_drain) ? 32'd0
                  : {saturate_add(old_word[31:16], write_odd), saturate_add(old_word[15:0], write_even)};

  // Drive port B: clear writes, else the result
  assign b_men  = clearing | write_valid;
  assign b_addr = clearing ? {1'b1, clear_addr} : write_addr;

  nf_sram_counter u_sram (
    .clk    (clk),
    .a_men  (a_men),
    .a_wen  (a_wen),
    .a_ren  (a_ren),
    .a_addr (a_addr),
    .a_din  (32'd0),
    .a_dout (a_dout),
    .b_men  (b_men),
    .b_wen  (b_men),
    .b_addr (b_addr),
    .b_din  (new_word)
  );

  // Keep the results of the last two writes
  nf_clock_gate u_newest_gate (
    .clk     (unit_gclk),
    .enable  (write_valid),
    .scan_en (scan_en),
    .gclk    (newest_gclk)
  );

  always_ff @(posedge newest_gclk) begin
    newest_addr <= write_addr;
    newest_data <= new_word;
  end

  nf_clock_gate u_older_gate (
    .clk     (unit_gclk),
    .enable  (newest_valid),
    .scan_en (scan_en),
    .gclk    (older_gclk)
  );

  always_ff @(posedge older_gclk) begin
    older_data <= newest_data;
  end

  always_ff @(posedge unit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      newest_valid <= 1'b0;
    end else begin
      newest_valid <= write_valid;
    end
  end

  // Return the drained word
  nf_clock_gate u_rdata_gate (
    .clk     (unit_gclk),
    .enable  (write_valid & write_drain),
    .scan_en (scan_en),
    .gclk    (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    drn_rdata <= old_word;
  end

  always_ff @(posedge unit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      drn_rvalid <= 1'b0;
    end else begin
      drn_rvalid <= write_valid & write_drain;
    end
  end

  assign op_written = write_valid & ~write_drain;

  // Flag a write that clamps either half
  logic clamp_next;

  assign clamp_next = op_written & ~clearing
                    & (clamps(old_word[31:16], write_odd) | clamps(old_word[15:0], write_even));

  always_ff @(posedge unit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      clamp <= 1'b0;
    end else begin
      clamp <= clamp_next;
    end
  end

  // Report the halves held
  always_comb begin
    pending = queue_pending;
    for (int j = 0; j < BANKS; j++) begin
      pending = pending | lane_pending[j];
    end
    if (read_valid && !read_drain) begin
      pending[read_addr[8]] = 1'b1;
    end
    if (write_valid && !write_drain) begin
      pending[write_addr[8]] = 1'b1;
    end
  end

endmodule
