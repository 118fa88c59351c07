source flow/settings/common.tcl
set_thread_count $threads
set kit $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

foreach vt $vt_flavors {
  set flavor [dict get {L LVT SL SLVT R RVT} $vt]
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${flavor}_${process}_nldm_*.lib*]] 0]
  }
}
read_liberty $kit/lib/NLDM/$bank_master.lib
read_liberty $kit/lib/NLDM/$regfile_master.lib
read_db build/final/$design.odb
read_spef build/final/$design.spef

# constraints without the input driver
# The model would otherwise count the driving cell of the slow library into
# every arc from a port, clock ports too, at every corner.
file mkdir build/views/constraints
foreach file [glob constraints/*.sdc] {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set channel [open build/views/constraints/[file tail $file] w]
  puts $channel [join [lsearch -all -inline -not $lines {set_driving_cell *}] \n]
  close $channel
}
set ::clock_tree_built 1
read_sdc build/views/constraints/func_a.sdc
read_spef build/final/$design.spef

write_timing_model -library_name ${design}_$corner build/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/views/$design.lef
}
