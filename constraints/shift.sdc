# scan shift, clk_es and the APB clock from scan_clk
set es_source scan_clk
set apb_source scan_clk
set scan_clock clk_es
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# test_mode selects scan_clk at both muxes in test
set_case_analysis 1 [get_ports test_mode]
# the chains shift, so every scan flop takes its SI input
set_case_analysis 1 [get_ports scan_en]

source [file join $here ports.sdc]
source [file join $here crossings.sdc]
