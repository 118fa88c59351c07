source flow/common.tcl
source flow/settings/scan.tcl
source flow/settings/place.tcl

read_db build/floorplan/$design.pdn.odb
read_constraints $::env(SDC)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
global_placement -timing_driven -density $place_density {*}[router_options global_placement $place_seed]

# scan chains
# The constraints are read again on the stitched netlist, because their scan
# port exceptions apply only once scan_in reaches a flop.
source flow/scan_stitch.tcl
read_constraints $::env(SDC)

# port buffers
# Every port that meets logic gets a buffer of its own. The resizer leaves
# out clocks and inputs under case analysis, which get theirs here, but for
# the three functional clocks, whose branches to the mux stay direct.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
set port_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell $port_buffer -net [timing_net $net] \
      -buffer_name port_buffer_$port_count -net_name port_net_$port_count
    incr port_count
  }
}
puts "port buffers: $port_count inputs under case analysis buffered apart"

# repair and legalize
estimate_parasitics -placement
repair_design {*}[router_options repair_design]
global_connect
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1 > build/place/$design.slack_legalized.rpt
report_tns -max -digits 1 >> build/place/$design.slack_legalized.rpt
report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 >> build/place/$design.slack_legalized.rpt

# setup repair
# Long wires across the core, such as write queue forwarding into the east
# edge registers, get their repeaters here rather than after the clock tree.
repair_timing -setup
global_connect
detailed_placement
check_placement -verbose -report_file_name build/place/$design.check_placement.rpt

# checks
check_setup -verbose > build/place/$design.check_setup.rpt
if {[file size build/place/$design.check_setup.rpt] > 0} {
  error "the constraints leave gaps, see build/place/$design.check_setup.rpt"
}
set faults [supply_faults]
if {[llength $faults]} {
  error "[llength $faults] supply pins are not on their net, first [lindex $faults 0]"
}

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1 > build/place/$design.slack.rpt
report_tns -max -digits 1 >> build/place/$design.slack.rpt
report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > build/place/$design.setup.rpt
report_design_area
report_cell_usage -verbose > build/place/$design.cells.rpt

write_db build/place/$design.odb
write_def build/place/$design.def
write_verilog build/place/$design.v
source flow/report_layout.tcl

# congestion
global_route -allow_congestion -verbose -congestion_report_file build/place/$design.congestion.rpt
