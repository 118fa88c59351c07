# asynchronous resets
# both resets are asynchronous, bounded by their 4.0 ns outside plus 1.0 ns to the synchronizers
set_max_delay 5000 -ignore_clock_latency -from [get_ports {es_rst_n presetn}]
# each domain synchronizes the release, and the assertion may come at any time
set_false_path -hold -from [get_ports {es_rst_n presetn}]

# clock mux select and enables
# CTRL.CLK_SEL and the power-on register go from the APB clock into the synchronizers of both mux halves
set_max_delay $period(clk_sys) -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks {clk_sys clk_otl}]
# the mux synchronizers take CTRL.CLK_SEL and the power-on reset at any time
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks {clk_sys clk_otl}]
# the clk_otl half sees the clk_sys enable through its peer synchronizer
set_max_delay $period(clk_sys) -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks clk_otl]
# the clk_otl peer synchronizer takes the clk_sys enable at any time
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_otl]
# the clk_sys half sees the clk_otl enable through its peer synchronizer
set_max_delay $period(clk_sys) -ignore_clock_latency -from [get_clocks clk_otl] -to [get_clocks clk_sys]
# the clk_sys peer synchronizer takes the clk_otl enable at any time
set_false_path -hold -from [get_clocks clk_otl] -to [get_clocks clk_sys]
# both enables reach STATUS through synchronizers on the APB clock
set_max_delay $period(clk_sys) -ignore_clock_latency -from [get_clocks {clk_sys clk_otl}] -to [get_clocks apb_clk]
# the STATUS synchronizers take the mux enables at any time
set_false_path -hold -from [get_clocks {clk_sys clk_otl}] -to [get_clocks apb_clk]

# command handshake and status, asynchronous unless scan_clk drives both sides
if {$es_source ne $apb_source} {
  # request and held command word into clk_es, bounded by one clk_es period
  set_max_delay $es_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk_es]
  # the request synchronizer and the command registers it enables take the APB side at any time
  set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk_es]
  # acknowledge, result, READY and ALARM into the APB clock, bounded by one clk_es period
  set_max_delay $es_period -ignore_clock_latency -from [get_clocks clk_es] -to [get_clocks apb_clk]
  # the APB-side synchronizers and the result register they enable take clk_es data at any time
  set_false_path -hold -from [get_clocks clk_es] -to [get_clocks apb_clk]
}

# scan pins in functional use
# The layout stitches the chains, so these bounds start once scan_in reaches a flop.
set chain_heads [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]
if {$es_source ne "scan_clk" && [llength $chain_heads]} {
  # scan_en holds every scan flop on D, so scan_in is idle and gets only its 4.0 ns plus 1.0 ns
  set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in[*]]
  # scan_in is idle while scan_en is low
  set_false_path -hold -from [get_ports scan_in[*]]
  # scan_out repeats the last flop of each chain, which nothing reads in functional use
  set_max_delay 5000 -ignore_clock_latency -to [get_ports scan_out[*]]
  # scan_out is idle while scan_en is low
  set_false_path -hold -to [get_ports scan_out[*]]
}
