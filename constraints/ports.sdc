source /opt/signoff/sdc.tcl

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the port registers. Before the clock tree that is
# the ideal edge; once ::clock_tree_built is set, the helper names a register nearest the mean.
set es_outside [at_mean_arrival clk_es]
set apb_outside [at_mean_arrival apb_clk]
set scan_outside [at_mean_arrival $scan_clock]

# west edge, demapper write bus
set_input_delay {*}$es_outside -max [expr {0.45 * $es_period}] [get_ports wr_*]
set_input_delay {*}$es_outside -min 0 [get_ports wr_*]

# east edge, mapper requests and read data
set_input_delay {*}$es_outside -max [expr {0.40 * $es_period}] [get_ports rq_*]
set_input_delay {*}$es_outside -min 0 [get_ports rq_*]
set_output_delay {*}$es_outside -max [expr {0.55 * $es_period}] [get_ports rd_*]
set_output_delay {*}$es_outside -min 0 [get_ports rd_*]

# south edge, APB, alarm interrupt and resets
set_input_delay {*}$apb_outside -max 4000 [get_ports {paddr[*] psel penable pwrite pwdata[*] presetn es_rst_n}]
set_input_delay {*}$apb_outside -min 0 [get_ports {paddr[*] psel penable pwrite pwdata[*] presetn es_rst_n}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$apb_outside -min 0 [get_ports {prdata[*] pready pslverr irq}]

# south edge, test and scan pins
set_input_delay {*}$scan_outside -max 4000 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$scan_outside -max 4000 [get_ports scan_out[*]]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out[*]]
