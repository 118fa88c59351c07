source flow/common.tcl
source flow/settings/route.tcl

read_db build/route/$design.eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)

# checks
check_placement -verbose -report_file_name build/final/$design.check_placement.rpt
set faults [supply_faults]
if {[llength $faults]} {
  error "[llength $faults] supply pins are not on their net, first [lindex $faults 0]"
}
check_antennas -report_file build/final/$design.antenna.rpt
check_routing build/final/$design.drc.rpt
set channel [open build/final/$design.drc.rpt]
set markers [regexp -all {violation type:} [read $channel]]
close $channel

# The pin column obstructions only guided the router and are not part of the
# layout handed on.
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $pin_column_layer} {
    odb::dbObstruction_destroy $obstruction
  }
}

# spare listing for the hand-off
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set listing [open build/final/${design}_spares.txt w]
puts $listing "# spare cells: cluster, instance, cell, x and y of the lower left corner in um"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    lassign [$inst getLocation] x y
    puts $listing [format "%2d %-24s %-22s %8.3f %8.3f" [scan $cluster %d] [$inst getName] \
      [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $listing

# database, layout and netlist
write_db build/final/$design.odb
write_def build/final/$design.def
write_verilog -remove_cells $fill_cells build/final/$design.v

# extracted timing at the slow corner
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef build/final/$design.spef
read_spef build/final/$design.spef
set channel [open build/final/$design.slack.rpt w]
puts $channel "slow corner only, func_a (hold at the fast corner: $design.fast.rpt)"
close $channel
report_worst_slack -max -digits 1 >> build/final/$design.slack.rpt
report_tns -max -digits 1 >> build/final/$design.slack.rpt
report_worst_slack -min -digits 1 >> build/final/$design.slack.rpt
report_tns -min -digits 1 >> build/final/$design.slack.rpt
set channel [open build/final/$design.slack.rpt a]
puts $channel "routing violations $markers"
close $channel
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > build/final/$design.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > build/final/$design.hold.rpt
report_clock_latency -digits 1 > build/final/$design.latency.rpt
report_cell_usage -verbose > build/final/$design.cells.rpt
report_design_area
