# The numbers in these files are ps and fF. set_units only checks that: a session that read a
# macro's Liberty first would take them as ns and pF, and then warns here.
set_units -time ps -capacitance fF

# port clocks
# The clk_sys period is the speed grade: CLK_SYS_PS, in ps, from the session's environment, else
# the flow's setting clk_sys_ps. Each sign-off configuration and hand-off session sets CLK_SYS_PS
# for its grade (1000 for 1.0 GHz, 909 for 1.1 GHz), and the flow builds at its 909.
if {[info exists ::env(CLK_SYS_PS)]} {
  set clk_sys_period $::env(CLK_SYS_PS)
} elseif {[info exists ::clk_sys_ps]} {
  set clk_sys_period $::clk_sys_ps
} else {
  error "the clk_sys period is not set: CLK_SYS_PS in the environment, or the flow's clk_sys_ps"
}
if {![string is integer -strict $clk_sys_period]} {
  error "the clk_sys period '$clk_sys_period' is not a whole number of ps"
}
array set period [list clk_sys $clk_sys_period clk_otl 1431 pclk 10000 scan_clk 10000]
create_clock -name clk_sys -period $period(clk_sys) [get_ports clk_sys]
create_clock -name clk_otl -period $period(clk_otl) [get_ports clk_otl]
create_clock -name pclk -period $period(pclk) [get_ports pclk]
create_clock -name scan_clk -period $period(scan_clk) [get_ports scan_clk]

# mux outputs
set es_period $period($es_source)
# clk_es starts at the AO222 that ends the clock mux, and follows the input that the mode selects
create_generated_clock -name clk_es -source [get_ports $es_source] -master_clock $es_source -divide_by 1 [get_pins u_clk.u_es_sel.u_cell/Y]
# the APB clock starts at the AO222 of its test mux, which passes pclk or scan_clk
create_generated_clock -name apb_clk -source [get_ports $apb_source] -master_clock $apb_source -divide_by 1 [get_pins u_clk.u_apb_sel.u_cell/Y]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
