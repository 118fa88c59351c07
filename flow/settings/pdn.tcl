# rails
set rail_width 0.018

# M9 straps
set m9_width 1.6
set m9_pitch 5.4
set m9_offset 1.35

# M8 straps, one on every rail of its own net, across the macros too
set m8_width 0.18
set m8_spacing 0.08
set m8_min_band 0.08
set v8_cut_pitch 0.114

# via stacks
set stack_columns 2
# four cuts at 0.2 keep the M5 to M7 pads of a macro stack at 0.632 um: M7.W.2
# allows 0.64, and M7.W.3 bars even multiples of 32 nm such as 0.512
set macro_cut_pitch 0.2
set macro_columns 4
