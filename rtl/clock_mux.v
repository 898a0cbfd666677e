module clock_mux (
  input  a0,
  input  a1,
  input  select,
  output y
);

  (* keep *)
  sg13g2_mux2_2 u_mux (
    .A0(a0),
    .A1(a1),
    .S(select),
    .X(y)
  );

endmodule
