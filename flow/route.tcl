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
read_db build/cts/$design.odb
set ::clock_tree_built 1
foreach mode $timing_modes {
  set_mode $mode
  read_constraints constraints/$mode.sdc
  define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
  define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
}
set_mode [lindex $timing_modes 0]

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
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# macro pin columns
# The register files' supply stripes on M4 end 24 nm from their signal pins,
# so a via dropped onto a pin from an M5 track breaks the M4 end-of-line and
# corner rules. M5 is blocked over each pin column and the pins are reached
# along M4 instead.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set clearance [expr {round($pin_column_clearance * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $pin_column_masters} {
    continue
  }
  set left ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {$left eq ""} {
      lassign [list [$box xMin] [$box xMax]] left right
    }
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
  }
  set macro [$inst getBBox]
  odb::dbObstruction_create $block [$tech findLayer $pin_column_layer] \
    [expr {$left - $clearance}] [$macro yMin] [expr {$right + $clearance}] [$macro yMax]
}

# global routing
set start [clock seconds]
if {[catch {global_route -congestion_report_file build/route/$design.congestion.rpt -verbose} message]} {
  write_db build/route/$design.grt_failed.odb
  error "global routing left overflow, see build/route/$design.congestion.rpt: $message"
}
puts "global routing took [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
report_stage build/route/$design.slack_grt.rpt

# repair on global routes
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/route/$design.congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
report_stage build/route/$design.slack_repair.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > build/route/$design.setup_grt.rpt
write_db build/route/$design.grt.odb

# Detailed routing takes most of the stage, so it starts only on a layout
# whose timing the router can still close.
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup < $least_setup_slack || $hold < $least_hold_slack} {
  error "setup slack $setup ps and hold slack $hold ps at global routing, see build/route/$design.setup_grt.rpt"
}

# antennas
check_antennas -report_file build/route/$design.antenna_grt.rpt

# detailed routing
set start [clock seconds]
detailed_route -output_drc build/route/$design.drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
puts "detailed routing took [expr {[clock seconds] - $start}] s"
check_antennas -report_file build/route/$design.antenna.rpt

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name build/route/$design.check_placement.rpt

write_db build/route/$design.odb
write_def build/route/$design.def

# extracted timing
# Extraction keeps its result despite shorts left by the router, which the
# final stage does not accept.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules {*}[router_options extract_parasitics]
write_spef build/route/$design.spef
read_spef build/route/$design.spef
report_stage build/route/$design.slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > build/route/$design.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > build/route/$design.hold.rpt
