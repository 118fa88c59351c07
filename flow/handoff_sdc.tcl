source flow/common.tcl
set mode $::env(HANDOFF_MODE)

read_db build/final/$design.odb
read_spef build/final/$design.spef

# the tree is built, so port budgets are written against the clock's reference pin
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
write_sdc -no_timestamp build/handoff/${design}_$mode.sdc
