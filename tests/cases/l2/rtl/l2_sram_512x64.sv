`timescale 1ns/1ps

module l2_sram_512x64 (
  input  logic        clock,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clock),
    .A_MEN       (read || write),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'b0),
    .A_BIST_DIN  (64'b0),
    .A_BIST_BM   (64'b0)
  );

endmodule
