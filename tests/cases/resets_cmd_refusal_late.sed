# CMD refused from the third pclk edge that samples es_rst_n low instead of the second
/^  logic        busy;$/a\
  logic        hs_reset_late;
s/^  assign busy = p_hs_reset || \(.*\)$/  assign busy = (p_hs_reset \&\& hs_reset_late) || \1\
  always_ff @(posedge apb_clk) hs_reset_late <= p_hs_reset;/
