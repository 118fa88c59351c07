# global placement
set place_density 0.62
set place_seed 1

# port buffers
set port_buffer BUFx2_ASAP7_75t_L
set clock_ports {clk_sys clk_otl pclk}

# clock-mux cells placed at the functional clock pins
set mux_ports {clk_sys clk_otl}
set mux_port_cells {u_clk.u_sys_gate.u_cell u_clk.u_otl_gate.u_cell u_clk.u_es_sel.u_cell}

# scan-enable tree, from the leaves up: group size and buffer of each level
set scan_enable_levels {40 BUFx6f_ASAP7_75t_L 16 BUFx12f_ASAP7_75t_L 48 BUFx16f_ASAP7_75t_L}
set scan_enable_aspect 1.5

# reports
set report_paths 20
