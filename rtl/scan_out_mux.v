module scan_out_mux (
  input  functional,
  input  scan_tail,
  input  test_mode,
  output y
);

  (* keep *)
  sg13g2_mux2_2 u_mux (
    .A0(functional),
    .A1(scan_tail),
    .S(test_mode),
    .X(y)
  );

endmodule
