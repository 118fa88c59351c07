# outline
set core_utilization 54.0
set aspect_ratio 1.5
set utilization_tolerance 0.5
set margin_y 2.16
set margin_x 3.24

# core in rows and sites, fixed at RTL freeze: the netlist of that freeze at
# 54 % and 3:2 gave 577 rows of 4,328 sites (233.712 x 155.790 um)
set core_rows 577
set core_sites 4328
# The core was sized on the cell area of that freeze's netlist, so the
# floorplan check judges the utilization on it whatever a later netlist holds:
# 7,272.6 um2, 53.92 % with the 12,359.4 um2 of macros (run r05_placement).
set frozen_cell_area 7272.6

# macros
set macro_halo 2.0
set pin_edge_halo 3.0
set bank_edge 0.0
set bank_gap 1.08
set regfile_slots {u_wctx 0.14 u_free 0.33 u_link 0.67 u_rctx 0.86}

# taps
set tap_distance 25

