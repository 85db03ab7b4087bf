// Expander to landing unit crossbar
module nf_crossbar
  import nf_pkg::*;
(
  input  logic [BANKS-1:0]                  op_valid,
  input  logic [BANKS-1:0][2:0]             op_core,
  input  operation_t [BANKS-1:0]            op,
  output logic [BANKS-1:0][CORES-1:0]       expander_lane_ready,
  output logic [CORES-1:0][BANKS-1:0]       lane_valid,
  output operation_t [CORES-1:0][BANKS-1:0] lane_op,
  input  logic [CORES-1:0][BANKS-1:0]       lane_ready
);

  // Decode the target unit of each expander
  for (genvar u = 0; u < CORES; u++) begin : g_unit
    for (genvar j = 0; j < BANKS; j++) begin : g_lane
      assign lane_valid[u][j]          = op_valid[j] & (op_core[j] == 3'(u));
      assign lane_op[u][j]             = op[j];
      assign expander_lane_ready[j][u] = lane_ready[u][j];
    end
  end

endmodule
