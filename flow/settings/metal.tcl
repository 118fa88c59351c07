# the fix of release 1.2
# The irq register's AND3 takes alarm or aborted in place of alarm. Both
# registers have only an inverted output, so one spare NAND2 of those two
# outputs gives the OR, and no other cell changes.
set metal_register {u_regs.irq$_SDFF_PP0_}
set metal_spares {
  alarm_or_aborted NAND2x1 {
    A {u_cdc.u_alarm_sync.q$_DFF_P_ QN}
    B {u_regs.aborted$_SDFFE_PP0P_ QN}
  }
}

# The load is the input of the gate ahead of the register's D pin that the
# first source reaches through one inverter.
set metal_loads {
  alarm_or_aborted {u_cdc.u_alarm_sync.q$_DFF_P_ QN}
}

# routing of the changed nets
# New wiring goes on M2 and M3, with pin access on M1, so that the upper masks
# stay as they are. Kept wiring above M3 is left clear by a margin.
set metal_bottom_layer M2
set metal_guide_top_layer M3
set metal_top_layer M7
set metal_hole_margin 0.2
set metal_window_margin 10.0
set metal_iterations 64
