module centroid_div (
  input             clk,
  input             rst_n,
  input             datapath_reset,
  input             start,
  input      [23:0] numerator,
  input      [13:0] divisor,
  output reg        busy,
  output reg        done,
  output     [10:0] quotient,
  output            inexact
);

  reg [13:0] remainder;
  reg [10:0] shift;
  reg [3:0]  steps;

  wire [14:0] trial;
  wire [14:0] difference;
  wire        fits;

  // restoring division, one quotient bit a cycle
  // the caller keeps numerator and divisor steady while busy and guarantees numerator < divisor * 2048
  assign trial = busy ? {remainder, shift[10]} : {1'b0, numerator[23:10]};
  // trial stays below twice the divisor, so 15 bits hold the signed difference
  assign difference = trial - {1'b0, divisor};
  assign fits = !difference[14];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= 14'd0;
      shift <= 11'd0;
      steps <= 4'd0;
      busy <= 1'b0;
      done <= 1'b0;
    end else if (datapath_reset) begin
      steps <= 4'd0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy & (steps == 4'd1);
      if (busy | start) begin
        remainder <= fits ? difference[13:0] : trial[13:0];
      end
      if (busy) begin
        shift <= {shift[9:0], fits};
        steps <= steps - 4'd1;
        busy <= steps != 4'd1;
      end else if (start) begin
        shift <= {numerator[9:0], fits};
        steps <= 4'd10;
        busy <= 1'b1;
      end
    end
  end

  assign quotient = shift;
  assign inexact = remainder != 14'd0;

endmodule
