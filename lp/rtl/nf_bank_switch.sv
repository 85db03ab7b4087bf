// Bank switch
module nf_bank_switch
  import nf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        hold,
  input  logic [PORTS-1:0]            req_valid,
  input  logic [PORTS-1:0][10:0]      req_axon,
  input  logic [PORTS-1:0]            req_parity,
  output logic [PORTS-1:0]            grant,
  output logic [BANKS-1:0]            out_valid,
  output logic [BANKS-1:0][8:0]       out_entry,
  output logic [BANKS-1:0]            out_parity,
  input  logic [BANKS-1:0]            out_ready,
  output logic                        idle,
  output logic [1:0]                  pending
);

  logic [BANKS-1:0][PORTS-1:0] bank_request;
  logic [BANKS-1:0][PORTS-1:0] bank_grant;
  logic [BANKS-1:0]            bank_open;
  logic [BANKS-1:0]            bank_load;
  logic [BANKS-1:0][8:0]       next_entry;
  logic [BANKS-1:0]            next_parity;

  // Sort requests by bank
  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      for (int i = 0; i < PORTS; i++) begin
        bank_request[j][i] = req_valid[i] && (req_axon[i][1:0] == 2'(j));
      end
    end
  end

  for (genvar j = 0; j < BANKS; j++) begin : g_bank
    logic       gclk;
    logic [8:0] entry;
    logic       parity;

    assign out_entry[j]  = entry;
    assign out_parity[j] = parity;

    // Grant only into an empty or draining output register
    assign bank_open[j] = !hold && (!out_valid[j] || out_ready[j]);

    nf_round_robin #(
      .WIDTH (PORTS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (bank_open[j]),
      .request (bank_request[j]),
      .grant   (bank_grant[j])
    );

    assign bank_load[j] = |bank_grant[j];

    // Select the granted port
    always_comb begin
      next_entry[j]  = '0;
      next_parity[j] = 1'b0;
      for (int i = 0; i < PORTS; i++) begin
        next_entry[j]  |= bank_grant[j][i] ? req_axon[i][10:2] : 9'd0;
        next_parity[j] |= bank_grant[j][i] & req_parity[i];
      end
    end

    nf_clock_gate u_gate (
      .clk     (clk),
      .enable  (bank_load[j]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    // Hold the entry without reset because it reaches the routing SRAM address
    always_ff @(posedge gclk) begin
      entry  <= next_entry[j];
      parity <= next_parity[j];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_valid[j] <= 1'b0;
      end else begin
        out_valid[j] <= bank_load[j] || (out_valid[j] && !out_ready[j]);
      end
    end
  end

  // Combine bank grants per port
  always_comb begin
    grant = '0;
    for (int j = 0; j < BANKS; j++) begin
      grant |= bank_grant[j];
    end
  end

  // Report held spikes
  assign idle = !(|out_valid);

  always_comb begin
    pending = '0;
    for (int j = 0; j < BANKS; j++) begin
      pending[0] |= out_valid[j] & !out_parity[j];
      pending[1] |= out_valid[j] & out_parity[j];
    end
  end

endmodule
