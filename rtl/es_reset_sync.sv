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

  logic both_released;
  logic es_released;
  logic es_pending;
  logic es_hs_released;
  logic es_hs_pending;
  logic p_released;
  logic p_hs_released;

  assign por_n = es_rst_n || presetn;
  assign both_released = es_rst_n && presetn;

  // clk_es domain
  es_sync u_es (
    .clk(clk_es),
    .rst_n(es_rst_n),
    .d(1'b1),
    .q(es_released)
  );

  es_sync u_es_hs (
    .clk(clk_es),
    .rst_n(both_released),
    .d(1'b1),
    .q(es_hs_released)
  );

  // The synchronizers assert asynchronously. Two plain flops resample the assertion so that every
  // synchronous reset in the domain changes right after a clk_es edge, on the same edge for all.
  always_ff @(posedge clk_es) begin
    es_pending <= !es_released;
    es_reset <= es_pending;
    es_hs_pending <= !es_hs_released;
    es_hs_reset <= es_hs_pending;
  end

  // apb domain, released at the second edge so that an access may start there
  es_sync u_p (
    .clk(apb_clk),
    .rst_n(presetn),
    .d(1'b1),
    .q(p_released)
  );

  es_sync u_p_hs (
    .clk(apb_clk),
    .rst_n(both_released),
    .d(1'b1),
    .q(p_hs_released)
  );

  assign p_reset = !p_released;
  assign p_hs_reset = !p_hs_released;

endmodule
