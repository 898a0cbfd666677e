module pix_if (
  input             clk,
  input             input_clk,
  input             rst_n,
  input             pix_fval,
  input             pix_lval,
  input      [15:0] pix_data,
  input             write_hold,
  output reg [19:0] write_word,
  output reg        write_valid
);

  reg        fval_low;
  reg        lval_in;
  reg [15:0] data_in;
  reg        fval_low_last;
  reg        lval_last;
  reg        writing;

  wire frame_start;
  wire frame_end;
  wire line_end;
  wire event_seen;
  wire accept;

  // input registers beside the pads
  // frame valid is kept inverted, so that reset reads as a frame in progress and is never taken as a start
  // input_clk is the pixel clock in functional operation and G0 while shifting
  always @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      fval_low <= 1'b0;
      lval_in <= 1'b0;
      data_in <= 16'd0;
    end else begin
      fval_low <= !pix_fval;
      lval_in <= pix_lval;
      data_in <= pix_data;
    end
  end

  // edges
  assign frame_start = !fval_low & fval_low_last;
  assign frame_end = fval_low & !fval_low_last;
  assign line_end = !lval_in & lval_last;
  assign event_seen = frame_start | lval_in | line_end | frame_end;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fval_low_last <= 1'b0;
      lval_last <= 1'b0;
    end else begin
      fval_low_last <= fval_low;
      lval_last <= lval_in;
    end
  end

  // write enable, restarted by a frame start after each hold
  assign accept = !write_hold & (writing | frame_start);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
    end else begin
      writing <= accept;
    end
  end

  // fifo word
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_word <= 20'd0;
    end else begin
      write_valid <= accept & event_seen;
      write_word <= {frame_end, line_end, frame_start, lval_in, data_in};
    end
  end

endmodule
