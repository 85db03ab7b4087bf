// Reset synchronizer
module nf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Sample both edges of rst_n, so that assertion also lands on a clock edge
  // and cannot cut an SRAM access short.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Bypass in scan mode so that the tester controls the reset directly.
  assign rst_sync_n = scan_mode ? rst_n : stage2;

endmodule
