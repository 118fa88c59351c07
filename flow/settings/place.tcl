# global placement
set place_density 0.62
set place_seed 1

# port buffers
set port_buffer BUFx2_ASAP7_75t_L
set clock_ports {clk_sys clk_otl pclk}

# reports
set report_paths 20
