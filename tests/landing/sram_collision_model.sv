// Counter SRAM model with undefined collisions
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [512];
  int read_collisions = 0;
  int write_collisions = 0;

  // Start from random contents so that the clear is seen to work
  initial begin
    for (int i = 0; i < 512; i++) begin
      memory[i] = $urandom;
    end
    A_DOUT = $urandom;
    B_DOUT = $urandom;
  end

  // Return a random word when port B writes the word that port A reads
  always @(posedge A_CLK) begin
    if (A_MEN && A_REN && !A_WEN) begin
      if (B_MEN && B_WEN && B_ADDR == A_ADDR) begin
        A_DOUT <= $urandom;
        read_collisions <= read_collisions + 1;
      end else begin
        A_DOUT <= memory[A_ADDR];
      end
    end
    if (A_MEN && A_WEN) begin
      if (B_MEN && B_WEN && B_ADDR == A_ADDR) begin
        write_collisions <= write_collisions + 1;
      end
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    end
  end

  always @(posedge B_CLK) begin
    if (B_MEN && B_WEN && !(A_MEN && A_WEN && A_ADDR == B_ADDR)) begin
      memory[B_ADDR] <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
    end
  end

  // Flag inputs that the wrapper must hold inactive
  always @(posedge A_CLK) begin
    if (A_BIST_EN || B_BIST_EN || B_REN || !A_DLY || !B_DLY) begin
      $error("SRAM model: BIST, B_REN or DLY input active");
    end
  end

endmodule
