module trace_port (
  input             clk,
  input             rst_n,

  input             access_request,
  input             access_write,
  input      [8:0]  access_address,
  input      [31:0] access_wdata,
  output reg        access_done,
  output reg [31:0] access_rdata,

  output reg        sram_enable,
  output reg        sram_write,
  output reg [8:0]  sram_addr,
  output reg [31:0] sram_wdata,
  input      [31:0] sram_rdata
);

  reg read_issued;

  // macro pins
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_addr <= 9'd0;
      sram_wdata <= 32'd0;
    end else begin
      sram_enable <= access_request;
      if (access_request) begin
        sram_write <= access_write;
        sram_addr <= access_address;
        sram_wdata <= access_wdata;
      end
    end
  end

  // read data beside the macro
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      access_done <= 1'b0;
      access_rdata <= 32'd0;
    end else begin
      read_issued <= sram_enable & ~sram_write;
      access_done <= read_issued;
      if (read_issued) begin
        access_rdata <= sram_rdata;
      end
    end
  end

endmodule
