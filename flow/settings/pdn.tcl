# rails
set rail_width 0.018

# M9 straps
set m9_width 1.6
set m9_pitch 5.4
set m9_offset 1.35

# M8 straps, one on every rail of its own net, across the macros too
set m8_width 0.18
# a strap ends this far from a shape it does not take in
set m8_spacing 0.08
# and passes this far beside one
set m8_side_spacing 0.05
set m8_min_step 0.04
# pieces shorter than this are left out
set m8_min_piece 0.4
set v8_cut_pitch 0.114

# via stacks
set stack_columns 2
# four cuts at 0.2 keep the M5 to M7 pads of a macro stack at 0.632 um: M7.W.2
# allows 0.64, and M7.W.3 bars even multiples of 32 nm such as 0.512
set macro_cut_pitch 0.2
set macro_columns 4
