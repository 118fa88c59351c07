module es_clock_mux (
  input  logic clk_sys,
  input  logic clk_otl,
  input  logic scan_clk,
  input  logic pclk,
  input  logic test_mode,
  input  logic por_n,
  input  logic sel,
  output logic clk_es,
  output logic apb_clk,
  output logic sys_on,
  output logic otl_on
);

  logic sys_sel;
  logic sys_otl_on;
  logic sys_gated;
  logic otl_reset_n;
  logic otl_sel;
  logic otl_sys_on;
  logic otl_gated;
  logic functional;

  // clk_sys side
  // This half has no power-on reset. A power-on clears the select and the clk_otl half at once;
  // the clk_otl gate then closes at the end of the clk_otl high phase in progress, and this half
  // turns on only once its synchronizers have seen both, as in a clock switch, so the move to
  // clk_sys cuts no phase. From an unknown state the synchronizers settle on those known values
  // within three clk_sys edges.
  es_sync u_sys_sel (
    .clk(clk_sys),
    .rst_n(1'b1),
    .d(sel),
    .q(sys_sel)
  );

  es_sync u_sys_peer (
    .clk(clk_sys),
    .rst_n(1'b1),
    .d(otl_on),
    .q(sys_otl_on)
  );

  always_ff @(posedge clk_sys) begin
    sys_on <= !sys_sel && !sys_otl_on;
  end

  es_clock_gate u_sys_gate (
    .clk(clk_sys),
    .en(sys_on),
    .test_en(1'b0),
    .gclk(sys_gated)
  );

  // clk_otl side
  es_sync u_otl_por (
    .clk(clk_otl),
    .rst_n(por_n),
    .d(1'b1),
    .q(otl_reset_n)
  );

  es_sync u_otl_sel (
    .clk(clk_otl),
    .rst_n(otl_reset_n),
    .d(sel),
    .q(otl_sel)
  );

  es_sync #(
    .RESET_VALUE(1'b1)
  ) u_otl_peer (
    .clk(clk_otl),
    .rst_n(otl_reset_n),
    .d(sys_on),
    .q(otl_sys_on)
  );

  always_ff @(posedge clk_otl or negedge otl_reset_n) begin
    if (!otl_reset_n) begin
      otl_on <= 1'b0;
    end else begin
      otl_on <= otl_sel && !otl_sys_on;
    end
  end

  es_clock_gate u_otl_gate (
    .clk(clk_otl),
    .en(otl_on),
    .test_en(1'b0),
    .gclk(otl_gated)
  );

  // output selects
  assign functional = !test_mode;

  es_clock_sel u_es_sel (
    .clk_a(sys_gated),
    .en_a(functional),
    .clk_b(otl_gated),
    .en_b(functional),
    .clk_c(scan_clk),
    .en_c(test_mode),
    .clk_out(clk_es)
  );

  es_clock_sel u_apb_sel (
    .clk_a(pclk),
    .en_a(functional),
    .clk_b(1'b0),
    .en_b(1'b0),
    .clk_c(scan_clk),
    .en_c(test_mode),
    .clk_out(apb_clk)
  );

endmodule
