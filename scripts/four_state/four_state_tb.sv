`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD = 8.6956;
  localparam real PIXEL_PERIOD = 10.0;
  localparam real SPI_PERIOD = 40.0;
  localparam int RESET_CYCLES = 32;
  localparam int RUN_CYCLES = 400;

  reg        core_clk = 1'b0;
  reg        pix_clk = 1'b0;
  reg        spi_sclk = 1'b0;
  reg        rst_n = 1'b1;
  reg        test_mode = 1'b0;
  reg        scan_en = 1'b0;
  reg        pix_fval = 1'b0;
  reg        pix_lval = 1'b0;
  reg [15:0] pix_data = 16'd0;
  reg        spi_cs_n = 1'b1;
  reg        spi_mosi = 1'b0;
  wire       out_clk;
  wire       out_valid;
  wire [7:0] out_data;
  wire       spi_miso;

  clownfish dut (
    .core_clk(core_clk),
    .pix_clk(pix_clk),
    .spi_sclk(spi_sclk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .pix_fval(pix_fval),
    .pix_lval(pix_lval),
    .pix_data(pix_data),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_data(out_data),
    .spi_miso(spi_miso)
  );

  // every clock runs, at its own phase, through reset and after it
  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.7;
    forever #(PIXEL_PERIOD / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    #6.1;
    forever #(SPI_PERIOD / 2.0) spi_sclk = ~spi_sclk;
  end

  wire [10:0] outputs = {out_clk, out_valid, out_data, spi_miso};

  bit  checking = 1'b0;
  bit  in_reset = 1'b0;
  int  errors = 0;
  int  checks = 0;
  int  out_clk_changes = 0;

  task automatic check_outputs(input string when);
    if (checking) begin
      checks++;
      if ((^outputs) === 1'bx) begin
        errors++;
        if (errors <= 20) begin
          $display("FOUR-STATE ERROR at %0.3f ns (%s): out_clk %b out_valid %b out_data %b spi_miso %b",
            $realtime, when, out_clk, out_valid, out_data, spi_miso);
        end
      end else if (in_reset && outputs !== 11'd0) begin
        errors++;
        if (errors <= 20) begin
          $display("FOUR-STATE ERROR at %0.3f ns (%s): outputs not low in reset, out_clk %b out_valid %b out_data %h spi_miso %b",
            $realtime, when, out_clk, out_valid, out_data, spi_miso);
        end
      end else if (spi_miso !== 1'b0) begin
        errors++;
        if (errors <= 20) begin
          $display("FOUR-STATE ERROR at %0.3f ns (%s): spi_miso high while spi_cs_n is high", $realtime, when);
        end
      end
    end
  endtask

  // an output that stays unknown never changes, so each clock edge samples as well
  always @(outputs) begin
    check_outputs("output change");
  end

  always @(posedge core_clk or negedge core_clk) begin
    check_outputs("core_clk edge");
  end

  always @(posedge pix_clk or posedge spi_sclk) begin
    check_outputs("pix_clk or spi_sclk edge");
  end

  always @(out_clk) begin
    if (checking && !in_reset) begin
      out_clk_changes++;
    end
  end

  initial begin
    // registers hold X until rst_n falls, so out_clk must still be unknown
    #19.0;
    $display("four-state: before reset out_clk %b out_valid %b out_data %b spi_miso %b", out_clk, out_valid, out_data, spi_miso);
    if (out_clk !== 1'bx) begin
      errors++;
      $display("FOUR-STATE ERROR: out_clk is %b before reset, so the registers did not start unknown", out_clk);
    end
    #1.0;
    rst_n = 1'b0;
    in_reset = 1'b1;
    #1.0;
    checking = 1'b1;
    check_outputs("reset asserted");
    repeat (RESET_CYCLES) @(posedge core_clk);

    // release away from every clock edge
    #2.9;
    rst_n = 1'b1;
    in_reset = 1'b0;
    $display("FIGURE reset_release_ns %0.3f", $realtime);
    repeat (RUN_CYCLES) @(posedge core_clk);
    #1.0;
    check_outputs("end");

    $display("four-state: %0d samples of out_clk, out_valid, out_data and spi_miso, %0d with X or Z or not low in reset",
      checks, errors);
    $display("four-state: out_clk changed %0d times in %0d core cycles after release", out_clk_changes, RUN_CYCLES);
    if (out_clk_changes < RUN_CYCLES - 8) begin
      errors++;
      $display("FOUR-STATE ERROR: out_clk does not toggle after reset");
    end
    if (errors != 0) begin
      $fatal(1, "FOUR-STATE FAIL: %0d errors", errors);
    end
    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
