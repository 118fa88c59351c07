# modes
set timing_modes {func_a func_b shift}

# tree cells
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_wire_layer M5
set clock_ndr full

# balance
set clock_max_skew 40
set clock_sink_slew 60
# A leaf cluster spread over 45 um left one write-data flop 45 ps behind its
# leaf on the routed layout, so clusters are held to 30 um.
set clock_cluster_diameter 30

# macro clock pins
set macro_clock_pins {clk wclk rclk}
set macro_clock_buffer BUFx16f_ASAP7_75t_SL

# clock-mux register branches
set mux_register_buffer BUFx2_ASAP7_75t_SL

# APB tree
set apb_delay_cell BUFx2_ASAP7_75t_SL
set apb_delay_limit 16
set apb_delay_tolerance 10

# repair
set setup_margin 10
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set report_paths 20
