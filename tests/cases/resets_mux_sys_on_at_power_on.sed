# the clk_sys half of the clock mux set on at once by the power-on, as in release 3.1
/^  always_ff @(posedge clk_sys) begin$/{
N
s/^  always_ff @(posedge clk_sys) begin\n    sys_on <= !sys_sel \&\& !sys_otl_on;$/  always_ff @(posedge clk_sys or negedge por_n) begin\
    if (!por_n)\
      sys_on <= 1'b1;\
    else\
      sys_on <= !sys_sel \&\& !sys_otl_on;/
}
