module es_power_on (
  input  logic clk,
  input  logic es_rst_n,
  input  logic presetn,
  output logic por_dp_n,
  output logic por_n
);

  logic es_high;
  logic p_high;
  logic both_low;
  logic low_before;
  logic on_now;
  logic power_on;
  logic power_on_d1;
  logic power_on_d2;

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

  // A power-on is both pins sampled low at two consecutive edges. Counting edge 1 as the first
  // edge that samples both low, power_on is 1 from edge 4 for as long as both stay low, and the
  // delayed copies follow it by one and two edges.
  assign on_now = both_low && low_before;

  always_ff @(posedge clk) begin
    low_before <= both_low;
    power_on <= on_now;
    power_on_d1 <= power_on;
    power_on_d2 <= power_on_d1;
  end

  // The power-on resets in two steps, each from one register, so that every load of a step takes
  // it together. por_dp_n resets the data path, both halves of the command handshake and the APB
  // registers at edges 4, 5 and 6; the pins hold their own resets after that. por_n resets the
  // clock mux, its synchronizers and both select registers from edge 6, when the data path has
  // taken its reset on the clock that it runs on, for as long as both pins are seen low and at
  // least that one edge. The mux is held still on clk_sys from edge 6, so the data path is
  // released on clk_sys, and neither end changes the clock.
  always_ff @(posedge clk) begin
    por_dp_n <= !((on_now || power_on || power_on_d1) && !power_on_d2);
    por_n <= !(power_on_d1 && (on_now || !power_on_d2));
  end

endmodule
