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

# clock gates and spare clusters
source flow/gate_place.tcl
source flow/spares.tcl

# clock mux at its pins
# Left to global placement, the ICGs of the clock mux landed up to 54 um west
# of the clk_sys and clk_otl pins, and the wire out to them and back to the
# AO222 put 34 ps on every clk_es sink. The ICGs and the clk_es AO222 are moved
# to the middle of the two pins, at the core's south edge, and legalization
# finds them free sites there.
set block [ord::get_db_block]
set port_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in $mux_ports} {
    set box [$bterm getBBox]
    lappend port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {[llength $port_x] != [llength $mux_ports]} {
  error "found [llength $port_x] of the mux clock pins $mux_ports"
}
set mux_x [expr {round([tcl::mathop::+ {*}$port_x] / double([llength $port_x]))}]
set mux_y [[$block getCoreArea] yMin]
foreach name $mux_port_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no clock-mux cell $name"
  }
  $inst setLocation $mux_x $mux_y
}
puts "clock mux: [llength $mux_port_cells] cells moved to the clk_sys and clk_otl pins"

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

# scan-enable tree
# Left to the resizer, scan_en became a chain of about 240 buffers, 18 deep and
# 1.4 ns long. It gets a tree here instead: a buffer over each group of nearby
# scan-enable pins, then a buffer over each group of nearby leaf buffers, until
# the port buffer drives one root buffer.
proc spatial_groups {iterms size} {
  set items {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend items [list $iterm $x $y]
  }
  set count [llength $items]
  set group_count [expr {int(ceil(double($count) / $size))}]
  set columns [expr {max(1, int(round(sqrt($group_count * $::scan_enable_aspect))))}]
  set per_column [expr {int(ceil(double($count) / $columns))}]
  set groups {}
  set by_x [lsort -integer -index 1 $items]
  for {set first 0} {$first < $count} {incr first $per_column} {
    set column [lsort -integer -index 2 [lrange $by_x $first [expr {$first + $per_column - 1}]]]
    set column_groups [expr {int(ceil(double([llength $column]) / $size))}]
    set per_group [expr {int(ceil(double([llength $column]) / $column_groups))}]
    for {set start 0} {$start < [llength $column]} {incr start $per_group} {
      lappend groups [lrange $column $start [expr {$start + $per_group - 1}]]
    }
  }
  return $groups
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "scan_en has [llength $port_loads] loads where its port buffer alone is expected"
}
set scan_enable_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]

# Timing-driven global placement has buffered the net already, so those
# buffers go first.
proc buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lappend found [$inst getName] {*}[buffers_below [[$inst findITerm Y] getNet]]
  }
  return $found
}
set old_buffers [buffers_below $scan_enable_net]
if {[llength $old_buffers]} {
  remove_buffers {*}$old_buffers
}
puts "scan_en: [llength $old_buffers] buffers from global placement removed"
set level 0
foreach {size cell} $scan_enable_levels {
  set loads {}
  foreach iterm [$scan_enable_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set index 0
  foreach group [spatial_groups $loads $size] {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]
    insert_buffer -buffer_cell $cell -load_pins [lmap item $group {timing_pin [lindex $item 0]}] \
      -location $location -buffer_name scan_enable_${level}_$index -net_name scan_enable_${level}_$index
    incr index
  }
  puts "scan_en tree level $level: $index buffers $cell over groups of up to $size"
  incr level
}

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
# The spare flops' clock pins are tied low until a metal fix uses them, so
# they are the only unclocked register pins allowed.
check_setup -verbose > build/place/$design.check_setup.rpt
set channel [open build/place/$design.check_setup.rpt]
set gaps {}
foreach line [split [read $channel] \n] {
  if {$line eq "" || [regexp {^\s+spare_\d+_\d+_dffhqnx1/CLK$} $line]
      || [regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
    continue
  }
  lappend gaps $line
}
close $channel
if {[llength $gaps]} {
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
