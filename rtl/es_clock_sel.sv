module es_clock_sel (
  input  logic clk_a,
  input  logic en_a,
  input  logic clk_b,
  input  logic en_b,
  input  logic clk_c,
  input  logic en_c,
  output logic clk_out
);

  AO222x2_ASAP7_75t_SL u_cell (
    .A1(clk_a),
    .A2(en_a),
    .B1(clk_b),
    .B2(en_b),
    .C1(clk_c),
    .C2(en_c),
    .Y(clk_out)
  );

endmodule
