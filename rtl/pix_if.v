module pix_if (
  input             clk,
  input             input_clk,
  input             relay1_clk,
  input             relay2_clk,
  input             rst_n,
  input             pad_rst_n,
  input             pix_fval,
  input             pix_lval,
  input      [15:0] pix_data,
  input             write_hold,
  output reg [19:0] write_word,
  output reg        write_valid
);

  reg        fval_low_pad;
  reg        lval_pad;
  reg [15:0] data_pad;
  reg        fval_low_relay1;
  reg        lval_relay1;
  reg [15:0] data_relay1;
  reg        fval_low;
  reg        lval_in;
  reg [15:0] data_in;
  reg        fval_low_last;
  reg        lval_last;
  reg        writing;
  reg [1:0]  hold_last;

  wire frame_start;
  wire frame_end;
  wire line_end;
  wire event_seen;
  wire accept;

  // input registers beside the pads
  // Frame valid is kept inverted, so that reset reads as a frame in progress and is never taken as a start.
  // These registers leave reset with rst_n itself, ahead of the relays, so that their sample at the release
  // edge is real and a frame that rises just after it is seen to start. Their first sample may be taken
  // too close to the release, but the relays are still in reset then.
  // input_clk is the pixel clock in functional operation and G0 while shifting
  always @(posedge input_clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      fval_low_pad <= 1'b0;
      lval_pad <= 1'b0;
      data_pad <= 16'd0;
    end else begin
      fval_low_pad <= !pix_fval;
      lval_pad <= pix_lval;
      data_pad <= pix_data;
    end
  end

  // relay stages
  // While shifting they are on G1 and G2, so that the pixel bits cross one group step at a time on the
  // way to the pixel domain in G3.
  always @(posedge relay1_clk or negedge rst_n) begin
    if (!rst_n) begin
      fval_low_relay1 <= 1'b0;
      lval_relay1 <= 1'b0;
      data_relay1 <= 16'd0;
    end else begin
      fval_low_relay1 <= fval_low_pad;
      lval_relay1 <= lval_pad;
      data_relay1 <= data_pad;
    end
  end

  always @(posedge relay2_clk or negedge rst_n) begin
    if (!rst_n) begin
      fval_low <= 1'b0;
      lval_in <= 1'b0;
      data_in <= 16'd0;
    end else begin
      fval_low <= fval_low_relay1;
      lval_in <= lval_relay1;
      data_in <= data_relay1;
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
  // The hold is kept for the two relay stages after write_hold falls, so that a frame whose start reached
  // the pads during the hold is not taken.
  assign accept = !write_hold & (hold_last == 2'd0) & (writing | frame_start);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      hold_last <= 2'b11;
    end else begin
      writing <= accept;
      hold_last <= {hold_last[0], write_hold};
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
