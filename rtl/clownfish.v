module clownfish (
  input        core_clk,
  input        pix_clk,
  input        spi_sclk,
  input        rst_n,
  input        test_mode,
  input        scan_en,
  input        pix_fval,
  input        pix_lval,
  input [15:0] pix_data,
  input        spi_cs_n,
  input        spi_mosi,
  output       out_clk,
  output       out_valid,
  output [7:0] out_data,
  output       spi_miso
);

  wire        core_clk_p2c;
  wire        pix_clk_p2c;
  wire        spi_sclk_p2c;
  wire        rst_n_p2c;
  wire        test_mode_p2c;
  wire        scan_en_p2c;
  wire        pix_fval_p2c;
  wire        pix_lval_p2c;
  wire [15:0] pix_data_p2c;
  wire        spi_cs_n_p2c;
  wire        spi_mosi_p2c;
  wire        out_clk_c2p;
  wire        out_valid_c2p;
  wire [7:0]  out_data_c2p;
  wire        spi_miso_c2p;

  // input pads
  (* keep *)
  sg13g2_IOPadIn u_pad_core_clk (
    .pad(core_clk),
    .p2c(core_clk_p2c)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_pix_clk (
    .pad(pix_clk),
    .p2c(pix_clk_p2c)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad(spi_sclk),
    .p2c(spi_sclk_p2c)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_p2c)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_p2c)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_p2c)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_pix_fval (
    .pad(pix_fval),
    .p2c(pix_fval_p2c)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_pix_lval (
    .pad(pix_lval),
    .p2c(pix_lval_p2c)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_pix_data_0 (
    .pad(pix_data[0]),
    .p2c(pix_data_p2c[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_pix_data_1 (
    .pad(pix_data[1]),
    .p2c(pix_data_p2c[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_pix_data_2 (
    .pad(pix_data[2]),
    .p2c(pix_data_p2c[2])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_pix_data_3 (
    .pad(pix_data[3]),
    .p2c(pix_data_p2c[3])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_pix_data_4 (
    .pad(pix_data[4]),
    .p2c(pix_data_p2c[4])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_pix_data_5 (
    .pad(pix_data[5]),
    .p2c(pix_data_p2c[5])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_pix_data_6 (
    .pad(pix_data[6]),
    .p2c(pix_data_p2c[6])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_pix_data_7 (
    .pad(pix_data[7]),
    .p2c(pix_data_p2c[7])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_pix_data_8 (
    .pad(pix_data[8]),
    .p2c(pix_data_p2c[8])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_pix_data_9 (
    .pad(pix_data[9]),
    .p2c(pix_data_p2c[9])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_pix_data_10 (
    .pad(pix_data[10]),
    .p2c(pix_data_p2c[10])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_pix_data_11 (
    .pad(pix_data[11]),
    .p2c(pix_data_p2c[11])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_pix_data_12 (
    .pad(pix_data[12]),
    .p2c(pix_data_p2c[12])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_pix_data_13 (
    .pad(pix_data[13]),
    .p2c(pix_data_p2c[13])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_pix_data_14 (
    .pad(pix_data[14]),
    .p2c(pix_data_p2c[14])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_pix_data_15 (
    .pad(pix_data[15]),
    .p2c(pix_data_p2c[15])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(spi_cs_n_p2c)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(spi_mosi_p2c)
  );

  // output pads
  (* keep *)
  sg13g2_IOPadOut16mA u_pad_out_clk (
    .pad(out_clk),
    .c2p(out_clk_c2p)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_out_valid (
    .pad(out_valid),
    .c2p(out_valid_c2p)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_out_data_0 (
    .pad(out_data[0]),
    .c2p(out_data_c2p[0])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_out_data_1 (
    .pad(out_data[1]),
    .c2p(out_data_c2p[1])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_out_data_2 (
    .pad(out_data[2]),
    .c2p(out_data_c2p[2])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_out_data_3 (
    .pad(out_data[3]),
    .c2p(out_data_c2p[3])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_out_data_4 (
    .pad(out_data[4]),
    .c2p(out_data_c2p[4])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_out_data_5 (
    .pad(out_data[5]),
    .c2p(out_data_c2p[5])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_out_data_6 (
    .pad(out_data[6]),
    .c2p(out_data_c2p[6])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_out_data_7 (
    .pad(out_data[7]),
    .c2p(out_data_c2p[7])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(spi_miso_c2p)
  );

  // supply pads, whose pins the floorplan connects globally
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_1 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_2 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_3 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_4 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_2 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_3 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_4 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_2 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_3 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_4 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_5 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_6 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_7 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_8 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_2 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_3 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_4 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_5 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_6 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_7 ();

  clownfish_core u_core (
    .core_clk(core_clk_p2c),
    .pix_clk(pix_clk_p2c),
    .spi_sclk(spi_sclk_p2c),
    .rst_n(rst_n_p2c),
    .test_mode(test_mode_p2c),
    .scan_en(scan_en_p2c),
    .pix_fval(pix_fval_p2c),
    .pix_lval(pix_lval_p2c),
    .pix_data(pix_data_p2c),
    .spi_cs_n(spi_cs_n_p2c),
    .spi_mosi(spi_mosi_p2c),
    .out_clk(out_clk_c2p),
    .out_valid(out_valid_c2p),
    .out_data(out_data_c2p),
    .spi_miso(spi_miso_c2p)
  );

endmodule
