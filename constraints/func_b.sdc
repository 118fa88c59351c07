# mode B, clk_es from clk_otl
set es_source clk_otl
set apb_source pclk
set scan_clock apb_clk
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# test_mode is a static mode pin, set before the first clock edge of a mode and held through it.
# Its only loads are the selects of the two AO222 clock muxes, so no mode times it: a path from it
# ends at the select of the clock that it chooses, which has no edge to time it against until it
# has settled. The integration notes require it to change only while clk_sys, clk_otl, pclk and
# scan_clk are stopped.
# test_mode is low in functional use, so the muxes pass clk_otl and pclk
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional use, so every scan flop takes its D input; shift times its tree
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]
source [file join $here crossings.sdc]
