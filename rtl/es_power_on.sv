module es_power_on (
  input  logic clk,
  input  logic es_rst_n,
  input  logic presetn,
  output logic por_n
);

  logic es_high;
  logic p_high;
  logic both_low;
  logic low_before;

  // Plain synchronizers with no clear, so that a pin counts as low only at the edges that
  // sample it low, and an overlap of the two pins is seen as long as it lasts, no longer.
  es_sync u_es (
    .clk(clk),
    .rst_n(1'b1),
    .d(es_rst_n),
    .q(es_high)
  );

  es_sync u_p (
    .clk(clk),
    .rst_n(1'b1),
    .d(presetn),
    .q(p_high)
  );

  assign both_low = !es_high && !p_high;

  // A power-on is both pins sampled low at two consecutive edges. One register holds it, so
  // every load takes it together: the clk_otl half of the clock mux and both select registers.
  always_ff @(posedge clk) begin
    low_before <= both_low;
    por_n <= !(both_low && low_before);
  end

endmodule
