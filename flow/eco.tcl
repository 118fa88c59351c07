source flow/common.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl

# modes and corners
# Hold is repaired in every mode, at the fast corner too. The macros have one
# view for every corner.
set slow_libraries [lmap library [get_libs *] {get_name $library}]
foreach vt $vt_flavors {
  set flavor [dict get {L LVT SL SLVT R RVT} $vt]
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${flavor}_FF_nldm_*.lib*]] 0]
  }
}
set fast_libraries [concat [lrange [lmap library [get_libs *] {get_name $library}] [llength $slow_libraries] end] \
  $bank_master $regfile_master]
read_db build/route/$design.odb
set ::clock_tree_built 1
foreach mode $timing_modes {
  set_mode $mode
  read_constraints constraints/$mode.sdc
  define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
  define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
}
set_mode [lindex $timing_modes 0]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef build/route/$design.spef

proc report_stage {file} {
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  foreach mode $::timing_modes {
    foreach corner {slow fast} {
      report_checks -path_delay max -scenes ${mode}_$corner -group_path_count 1 -format end -digits 1 >> $file
      report_checks -path_delay min -scenes ${mode}_$corner -group_path_count 1 -format end -digits 1 >> $file
    }
  }
}
report_stage build/route/$design.eco_before.rpt

# A layout that meets setup, meets hold by the margin in every mode and
# corner, has no slew or capacitance over its limit by the margin and no
# routing violation passes through unchanged.
check_routing build/route/$design.eco_drc_before.rpt
set markers [regexp -all {violation type:} [read [set channel [open build/route/$design.eco_drc_before.rpt]]]]
close $channel
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $markers routing markers, $electrical slew and capacitance violations"
if {[worst_slack -max] >= 0 && [worst_slack -min] >= $eco_hold_margin && $markers == 0 && $electrical == 0} {
  puts "eco: nothing to repair"
  write_db build/route/$design.eco.odb
  file copy -force build/route/$design.eco_before.rpt build/route/$design.eco_slack.rpt
  exit
}

# repair on the routed layout
# Only new and resized cells may move, so the cells that stay as they were
# are locked around legalization and freed again after it.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
repair_timing -setup -setup_margin 0
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file build/route/$design.eco_congestion.rpt
detailed_route -output_drc build/route/$design.eco_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
filler_placement $fill_cells
global_connect

write_db build/route/$design.eco.odb
write_def build/route/$design.eco.def

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef build/route/$design.eco.spef
read_spef build/route/$design.eco.spef
report_stage build/route/$design.eco_slack.rpt
