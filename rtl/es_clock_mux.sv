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

  logic sys_reset_n;
  logic sys_sel;
  logic sys_otl_on;
  logic sys_gated;
  logic otl_reset_n;
  logic otl_sel;
  logic otl_sys_on;
  logic otl_gated;
  logic functional;

  // clk_sys side
  es_sync u_sys_por (
    .clk(clk_sys),
    .rst_n(por_n),
    .d(1'b1),
    .q(sys_reset_n)
  );

  es_sync u_sys_sel (
    .clk(clk_sys),
    .rst_n(sys_reset_n),
    .d(sel),
    .q(sys_sel)
  );

  es_sync u_sys_peer (
    .clk(clk_sys),
    .rst_n(sys_reset_n),
    .d(otl_on),
    .q(sys_otl_on)
  );

  // on at power-on, so that clk_es runs on clk_sys through a power-on reset
  always_ff @(posedge clk_sys or negedge sys_reset_n) begin
    if (!sys_reset_n) begin
      sys_on <= 1'b1;
    end else begin
      sys_on <= !sys_sel && !sys_otl_on;
    end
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
