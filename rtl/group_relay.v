module group_relay #(
  parameter WIDTH = 1
) (
  input                  clk_g1,
  input                  clk_g2,
  input                  rst_n,
  input      [WIDTH-1:0] d,
  output reg [WIDTH-1:0] q_g1,
  output reg [WIDTH-1:0] q_g2
);

  always @(posedge clk_g1 or negedge rst_n) begin
    if (!rst_n) begin
      q_g1 <= {WIDTH{1'b0}};
    end else begin
      q_g1 <= d;
    end
  end

  always @(posedge clk_g2 or negedge rst_n) begin
    if (!rst_n) begin
      q_g2 <= {WIDTH{1'b0}};
    end else begin
      q_g2 <= q_g1;
    end
  end

endmodule
