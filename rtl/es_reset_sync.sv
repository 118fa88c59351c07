module es_reset_sync (
  input  logic clk_es,
  input  logic apb_clk,
  input  logic es_rst_n,
  input  logic presetn,
  output logic por_n,
  output logic es_reset,
  output logic es_hs_reset,
  output logic p_reset,
  output logic p_hs_reset
);

  logic es_released;
  logic es_p_released;
  logic es_pending;
  logic es_hs_pending;
  logic p_released;
  logic p_es_released;

  // Each pin has a synchronizer of its own in each clock that it resets, so no gate of the two
  // pins reaches a clear, and every reset is taken from a register.

  // clk_es domain
  es_sync u_es (
    .clk(clk_es),
    .rst_n(es_rst_n),
    .d(1'b1),
    .q(es_released)
  );

  es_sync u_es_p (
    .clk(clk_es),
    .rst_n(presetn),
    .d(1'b1),
    .q(es_p_released)
  );

  // The synchronizers assert asynchronously. Two plain flops resample the assertion so that every
  // synchronous reset in the domain changes right after a clk_es edge, on the same edge for all.
  always_ff @(posedge clk_es) begin
    es_pending <= !es_released;
    es_reset <= es_pending;
    es_hs_pending <= !es_released || !es_p_released;
    es_hs_reset <= es_hs_pending;
  end

  // APB clock domain
  es_sync u_p (
    .clk(apb_clk),
    .rst_n(presetn),
    .d(1'b1),
    .q(p_released)
  );

  es_sync u_p_es (
    .clk(apb_clk),
    .rst_n(es_rst_n),
    .d(1'b1),
    .q(p_es_released)
  );

  // One plain flop resamples the assertion, so that every APB register, pslverr and prdata take a
  // reset right after the first APB clock edge that samples its pin low, the same edge for all.
  // The flop has a whole APB clock period to settle. On release it follows its synchronizer by one
  // edge, so an access that starts at the second edge that samples the pin high finds the
  // registers out of reset in its access phase.
  always_ff @(posedge apb_clk) begin
    p_reset <= !p_released;
    p_hs_reset <= !p_released || !p_es_released;
  end

  // power-on, from both pins sampled low together
  es_power_on u_por_sync (
    .clk(apb_clk),
    .es_rst_n(es_rst_n),
    .presetn(presetn),
    .por_n(por_n)
  );

endmodule
