source flow/settings/common.tcl
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads
set kit $::env(PLATFORM_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "build/final/$design.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/final/$design.spef"}]
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]

# one corner a session
# With several corners loaded, a view takes the slow corner's clock-to-output
# at the fast one too.
foreach vt $vt_flavors {
  set flavor [dict get {L LVT SL SLVT R RVT} $vt]
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${flavor}_${process}_nldm_*.lib*]] 0]
  }
}
read_liberty $kit/lib/NLDM/$bank_master.lib
read_liberty $kit/lib/NLDM/$regfile_master.lib
read_db $layout
read_spef $spef

# The constraints are read from copies without set_driving_cell, because the
# model would count the slow library's input driver into every arc, clock ports
# too, at every corner. The SPEF is read again after them, since a load set
# after it is timed wrongly until then.
set ::clock_tree_built 1
read_sdc $views/constraints/$mode.sdc
read_spef $spef

# the library name carries the speed grade where it is not the 1.0 GHz one
set library [expr {[info exists ::env(VIEW_LIBRARY)] ? $::env(VIEW_LIBRARY) : $design}]
write_timing_model -library_name ${library}_${mode}_$corner $views/${design}_${mode}_$corner.lib

# the abstract, once
if {$mode eq "func_a" && $corner eq "slow" && [info exists ::env(VIEW_ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
