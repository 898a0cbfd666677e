module frag_port (
  input             clk,
  input             rst_n,
  input             datapath_reset,
  input             scan_en,
  input             owner_assigner,

  input             merge_access_request,
  input             merge_access_write,
  input      [8:0]  merge_access_address,
  input      [63:0] merge_access_wdata,
  output            merge_access_done,
  output     [63:0] merge_access_rdata,
  output            merge_busy,

  input             assign_access_request,
  input             assign_access_write,
  input      [8:0]  assign_access_address,
  input      [63:0] assign_access_wdata,
  output            assign_access_done,
  output     [63:0] assign_access_rdata,
  output            assign_busy,

  output reg        sram_enable,
  output reg        sram_write,
  output reg [8:0]  sram_addr,
  output reg [63:0] sram_wdata,
  input      [63:0] sram_rdata
);

  reg         reading;
  reg         output_cycle;
  reg  [63:0] read_data;
  reg         access_done;

  wire        take;
  wire        take_clock;
  wire        read_clock;
  wire        access_request;
  wire        access_write;
  wire [8:0]  access_address;
  wire [63:0] access_wdata;

  // client select
  assign access_request = owner_assigner ? assign_access_request : merge_access_request;
  assign access_write = owner_assigner ? assign_access_write : merge_access_write;
  assign access_address = owner_assigner ? assign_access_address : merge_access_address;
  assign access_wdata = owner_assigner ? assign_access_wdata : merge_access_wdata;

  assign merge_access_done = access_done & ~owner_assigner;
  assign merge_access_rdata = read_data;
  assign merge_busy = reading | owner_assigner;

  assign assign_access_done = access_done & owner_assigner;
  assign assign_access_rdata = read_data;
  assign assign_busy = reading | ~owner_assigner;

  assign take = !reading & access_request;

  // address and data pins load only when a request is taken
  clock_gate u_take_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(take_clock)
  );

  always @(posedge take_clock or negedge rst_n) begin
    if (!rst_n) begin
      sram_addr <= 9'd0;
      sram_wdata <= 64'd0;
    end else begin
      sram_addr <= access_address;
      sram_wdata <= access_wdata;
    end
  end

  // read data, registered beside the macro in the cycle after the read
  clock_gate u_read_gate (
    .clk(clk),
    .enable(reading & output_cycle),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 64'd0;
    end else begin
      read_data <= sram_rdata;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      output_cycle <= 1'b0;
      access_done <= 1'b0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else if (datapath_reset) begin
      reading <= 1'b0;
      output_cycle <= 1'b0;
      access_done <= 1'b0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      access_done <= 1'b0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;

      if (reading) begin
        output_cycle <= 1'b1;
        if (output_cycle) begin
          access_done <= 1'b1;
          reading <= 1'b0;
          output_cycle <= 1'b0;
        end
      end else if (access_request) begin
        sram_enable <= 1'b1;
        sram_write <= access_write;
        if (access_write) begin
          access_done <= 1'b1;
        end else begin
          reading <= 1'b1;
        end
      end
    end
  end

endmodule
