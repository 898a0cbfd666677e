module reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output rst_n_sync
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // the tester drives reset directly in test mode
  assign rst_n_sync = test_mode ? rst_n : second_stage;

endmodule
