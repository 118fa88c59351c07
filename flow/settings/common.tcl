# design
set design eutin_es
set threads 8

# speed grade: the clk_sys period in ps, which the constraints take where the session's
# environment sets no CLK_SYS_PS. The flow builds and repairs at the 1.1 GHz grade.
set clk_sys_ps 909

# cells
set vt_flavors {L SL}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICGx*DC_*}
set bank_master fakeram_256x128
set regfile_master fakeregfile_128x64

# layers
set signal_layers M2-M7
set clock_layers M5-M7
set power_layers {M8 M9}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
