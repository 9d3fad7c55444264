// One 256x48 macro with 41 columns in use
module sram_bank (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [40:0] wdata,
  output logic [40:0] rdata
);

  logic [47:0] dout;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       ({7'b0, wdata}),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({7'b0, {41{1'b1}}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'b0),
    .A_BIST_DIN  (48'b0),
    .A_BIST_BM   (48'b0)
  );

  assign rdata = dout[40:0];

endmodule
