# global routing
set layer_adjustment 0.25

# macro pin columns
set pin_column_masters {fakeregfile_128x64}
set pin_column_layer M5
set pin_column_clearance 0.03

# gates before detailed routing
set least_setup_slack -20
set least_hold_slack -10

# repair at global routing
set setup_margin 5
set hold_margin 5

# detailed routing
set route_bottom_layer M2
set route_top_layer M7
set route_iterations 64

# fill
# Each threshold flavor has its own implant, so each gets fillers of its own.
set fill_cells {}
foreach vt $vt_flavors {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# ECO electrical repair, in percent of the limit
set eco_electrical_margin 20
# The sign-off command read hold at FF 2.4 ps worse than the flow's own fast
# session on the first gated layout (run r21), so the ECO stage repairs any
# hold slack under this margin in ps.
set eco_hold_margin 8
