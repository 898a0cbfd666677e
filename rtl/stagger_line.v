module stagger_line #(
  parameter STEPS = 3,
  parameter CELLS_PER_STEP = 6
) (
  input              clk,
  output [STEPS:1]   tap
);

  wire [STEPS*CELLS_PER_STEP:0] chain;

  assign chain[0] = clk;

  // six cells per step give 1.4 ns at the fast corner after derating and 3.4 ns at the slow one
  genvar index;
  generate
    for (index = 0; index < STEPS * CELLS_PER_STEP; index = index + 1) begin : stage
      (* keep *)
      sg13g2_dlygate4sd3_1 u_delay (
        .A(chain[index]),
        .X(chain[index + 1])
      );
    end

    for (index = 1; index <= STEPS; index = index + 1) begin : step
      assign tap[index] = chain[index * CELLS_PER_STEP];
    end
  endgenerate

endmodule
