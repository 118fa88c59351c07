# rails
set rail_width 0.018

# M9 straps
set m9_width 0.8
set m9_pitch 5.4
set m9_offset 1.35

# M8 straps
set m8_width 0.12
set m8_row_step 2
set v8_cut_pitch 0.114
set m8_macro_clearance 0.5

# via stacks
set stack_columns 2
set macro_cut_pitch 0.16
