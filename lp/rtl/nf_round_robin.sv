// Round-robin arbiter
module nf_round_robin #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] request_first;
  logic [WIDTH-1:0] above_next;
  logic             advance;
  logic             gclk;

  // Pick the lowest request above the last grant, else the lowest overall
  assign masked        = request & above_last;
  assign masked_first  = masked & (~masked + 1'b1);
  assign request_first = request & (~request + 1'b1);
  assign grant         = enable ? ((|masked) ? masked_first : request_first) : '0;

  // Move priority to the port after the one granted
  assign advance    = |grant;
  assign above_next = ~(grant | (grant - 1'b1));

  nf_clock_gate u_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      above_last <= '1;
    end else begin
      above_last <= above_next;
    end
  end

endmodule
