# scan shift, clk_es and the APB clock from scan_clk
set es_source scan_clk
set apb_source scan_clk
set scan_clock clk_es
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# test_mode is a static mode pin, set before the first clock edge of a mode and held through it.
# Its only loads are the selects of the two AO222 clock muxes, so no mode times it: a path from it
# ends at the select of the clock that it chooses, which has no edge to time it against until it
# has settled. The integration notes require it to change only while clk_sys, clk_otl, pclk and
# scan_clk are stopped.
# test_mode selects scan_clk at both muxes in test
set_case_analysis 1 [get_ports test_mode]
# scan_en is not held constant here. It is a signal with its 4.0 ns budget against clk_es (ports.sdc),
# so its buffer tree to every scan-enable pin is timed at the 10 ns of scan_clk, and every scan flop
# has both its D (capture) and SI (shift) paths timed.

source [file join $here ports.sdc]
source [file join $here crossings.sdc]
