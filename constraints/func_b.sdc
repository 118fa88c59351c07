# mode B, clk_es from clk_otl
set es_source clk_otl
set apb_source pclk
set scan_clock apb_clk
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# test_mode is low in functional use, so the muxes pass clk_otl and pclk
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional use, so every scan flop takes its D input
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]
source [file join $here crossings.sdc]
