module spi_slave (
  input             clk,
  input             send_clk,
  input             rst_n,
  input             test_mode,
  input             scan_en,
  input             spi_cs_n,
  input             spi_mosi,
  output            spi_miso,
  output reg        write_toggle,
  output reg [6:0]  write_address,
  output reg [15:0] write_data,
  input             write_ack,
  output     [6:0]  read_address,
  input      [15:0] read_data,
  output reg        write_lost
);

  localparam STATUS_CLEAR = 7'h0f;
  localparam LAST_EDGE = 5'd24;

  wire        shift_rst_n;
  wire        mosi;
  wire        ack_sync;
  wire        read_turnaround;
  wire        write_complete;
  wire        write_pending;
  wire [6:0]  complete_address;
  wire [15:0] complete_data;

  reg  [4:0]  edge_count;
  reg  [22:0] shift_in;
  reg  [14:0] shift_out;
  reg         miso_bit;

  // chip select high resets the shift logic, except in test mode where the tester owns reset
  assign shift_rst_n = rst_n & (test_mode | ~spi_cs_n);

  // While shifting the receive registers are three stagger steps after the pad, and no hold delay there
  // could also meet capture setup, where the groups are aligned. The input is blocked while shifting, when
  // only the scan inputs count.
  assign mosi = spi_mosi & ~(test_mode & scan_en);

  // shift logic
  always @(posedge clk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      edge_count <= 5'd0;
      shift_in <= 23'd0;
    end else begin
      shift_in <= {shift_in[21:0], mosi};
      if (edge_count != LAST_EDGE) begin
        edge_count <= edge_count + 5'd1;
      end
    end
  end

  // read data, launched on the rising edge
  // send_clk is spi_sclk like clk in functional operation. While shifting it is g0, beside the output pads,
  // and clk is g3, beside the register file.
  assign read_address = shift_in[6:0];
  assign read_turnaround = (edge_count == 5'd8);

  always @(posedge send_clk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      miso_bit <= 1'b0;
      shift_out <= 15'd0;
    end else if (read_turnaround) begin
      miso_bit <= shift_in[7] & read_data[15];
      shift_out <= shift_in[7] ? read_data[14:0] : 15'd0;
    end else begin
      miso_bit <= shift_out[14];
      shift_out <= {shift_out[13:0], 1'b0};
    end
  end

  assign spi_miso = miso_bit & ~test_mode;

  // completed write, held until the core acknowledges
  synchronizer #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(write_ack),
    .q(ack_sync)
  );

  assign write_complete = (edge_count == 5'd23) & ~shift_in[22];
  assign write_pending = write_toggle ^ ack_sync;
  assign complete_address = shift_in[21:15];
  assign complete_data = {shift_in[14:0], mosi};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle <= 1'b0;
      write_address <= 7'd0;
      write_data <= 16'd0;
    end else if (write_complete & ~write_pending) begin
      write_toggle <= ~write_toggle;
      write_address <= complete_address;
      write_data <= complete_data;
    end
  end

  // lost write flag, cleared by its own status clear bit
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_lost <= 1'b0;
    end else if (write_complete & write_pending) begin
      write_lost <= 1'b1;
    end else if (write_complete & (complete_address == STATUS_CLEAR) & complete_data[9]) begin
      write_lost <= 1'b0;
    end
  end

endmodule
