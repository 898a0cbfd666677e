module clock_ctrl (
  input  core_clk,
  input  pix_clk,
  input  spi_sclk,
  input  test_mode,
  input  scan_en,
  output clk_g0,
  output clk_g1,
  output clk_g2,
  output clk_g3,
  output pix_clk_int,
  output pix_clk_relay1,
  output pix_clk_relay2,
  output pix_clk_in,
  output spi_clk_int,
  output spi_clk_receive
);

  wire       stagger;
  wire [3:1] tap;

  // groups are staggered only while shifting
  assign stagger = test_mode & scan_en;

  stagger_line u_stagger (
    .clk(core_clk),
    .tap(tap)
  );

  // shift group roots
  // g0 has no delay step, but keeps a mux so that its root matches the other three
  clock_mux u_mux_g0 (
    .a0(core_clk),
    .a1(core_clk),
    .select(stagger),
    .y(clk_g0)
  );

  clock_mux u_mux_g1 (
    .a0(core_clk),
    .a1(tap[1]),
    .select(stagger),
    .y(clk_g1)
  );

  clock_mux u_mux_g2 (
    .a0(core_clk),
    .a1(tap[2]),
    .select(stagger),
    .y(clk_g2)
  );

  clock_mux u_mux_g3 (
    .a0(core_clk),
    .a1(tap[3]),
    .select(stagger),
    .y(clk_g3)
  );

  // in test mode the pixel domain joins g3, beside the fifo's read side, and its relay stages g1 and g2
  clock_mux u_mux_pix (
    .a0(pix_clk),
    .a1(clk_g3),
    .select(test_mode),
    .y(pix_clk_int)
  );

  clock_mux u_mux_pix_relay1 (
    .a0(pix_clk),
    .a1(clk_g1),
    .select(test_mode),
    .y(pix_clk_relay1)
  );

  clock_mux u_mux_pix_relay2 (
    .a0(pix_clk),
    .a1(clk_g2),
    .select(test_mode),
    .y(pix_clk_relay2)
  );

  // the pixel input registers join g0 in test mode, so that the pads need no more hold delay than g0 asks
  clock_mux u_mux_pix_in (
    .a0(pix_clk),
    .a1(clk_g0),
    .select(test_mode),
    .y(pix_clk_in)
  );

  // spi joins g0 in test mode, its receive and write registers g3 beside the register file
  clock_mux u_mux_spi_receive (
    .a0(spi_sclk),
    .a1(clk_g3),
    .select(test_mode),
    .y(spi_clk_receive)
  );

  clock_mux u_mux_spi (
    .a0(spi_sclk),
    .a1(clk_g0),
    .select(test_mode),
    .y(spi_clk_int)
  );

endmodule
