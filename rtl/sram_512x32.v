module sram_512x32 (
  input         clk,
  input         rst_n,
  input         enable,
  input         write,
  input  [8:0]  addr,
  input  [31:0] wdata,
  output [31:0] rdata,
  input         bist_en,
  input         bist_enable,
  input         bist_write,
  input  [8:0]  bist_addr,
  input  [31:0] bist_wdata
);

  wire write_enable;
  wire read_enable;
  wire bist_write_enable;
  wire bist_read_enable;

  assign write_enable = enable & write;
  assign read_enable = enable & ~write;
  assign bist_write_enable = bist_enable & bist_write;
  assign bist_read_enable = bist_enable & ~bist_write;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_DLY(1'b1),
    .A_MEN(enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_BM({32{1'b1}}),
    .A_DOUT(rdata),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_enable),
    .A_BIST_WEN(bist_write_enable),
    .A_BIST_REN(bist_read_enable),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_wdata),
    .A_BIST_BM({32{1'b1}})
  );

  // the macro allows no access in the cycle before or after a change of A_BIST_EN, except when reset stops it
  bist_switch_idle: assert property (@(posedge clk) disable iff (!rst_n) bist_en == $past(bist_en) || !(enable || bist_enable || $past(enable) || $past(bist_enable)));

endmodule
