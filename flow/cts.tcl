source flow/common.tcl
source flow/settings/cts.tcl

# fast corner for hold
# The macros have one view for every corner, so both scenes share it.
set slow_libraries [lmap library [get_libs *] {get_name $library}]
foreach vt $vt_flavors {
  set flavor [dict get {L LVT SL SLVT R RVT} $vt]
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${flavor}_FF_nldm_*.lib*]] 0]
  }
}
set fast_libraries [lrange [lmap library [get_libs *] {get_name $library}] [llength $slow_libraries] end]
define_scene slow -liberty $slow_libraries
define_scene fast -liberty [concat $fast_libraries $bank_master $regfile_master]

read_db build/place/$design.odb
read_constraints $::env(SDC)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# macro clock pins
# The tree builder gives the macros a tree of their own, far ahead of the
# registers. Their clock pins are taken off the net here and put back on the
# register tree below.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend macro_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "[expr {[llength $macro_pins] / 2}] macro clock pins taken off their nets"

# tree
set es_root [get_net -of_objects [get_pins u_clk.u_es_sel.u_cell/Y]]
set apb_root [get_net -of_objects [get_pins u_clk.u_apb_sel.u_cell/Y]]
clock_tree_synthesis -clk_nets [list [get_full_name $es_root] [get_full_name $apb_root]] \
  -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr $clock_ndr \
  -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew
report_cts -out_file build/cts/$design.cts.rpt

# macro clock pins onto the register tree
# Each pin gets a buffer of its own beside the leaf buffer nearest to it, fed
# from that leaf's input, so the macro sits one level above nothing else and
# the wire to it loads no register branch.
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK"} {
      lappend leaves $inst {*}[center [$inst getBBox]]
      break
    }
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {iterm old_net} $macro_pins {
  lassign [center [$iterm getBBox]] pin_x pin_y
  set best ""
  foreach {leaf x y} $leaves {
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm A] getNet]
  lassign [center [$best getBBox]] x y
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [sta::db_to_sta_pin $iterm] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name macro_clock -net_name macro_clock
}
detailed_placement

# timing after the tree
# Port budgets count from the mean arrival at the port registers, which only
# exists once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_latency -digits 1 > build/cts/$design.latency.rpt
report_worst_slack -max -digits 1 > build/cts/$design.slack_tree.rpt
report_tns -max -digits 1 >> build/cts/$design.slack_tree.rpt
report_worst_slack -min -digits 1 >> build/cts/$design.slack_tree.rpt
report_tns -min -digits 1 >> build/cts/$design.slack_tree.rpt

# setup and hold repair
repair_timing -setup -setup_margin $setup_margin
# The delay cells are barred for the data paths and freed for hold alone, as
# they give the scan chains' delay in less area than buffers.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose -report_file_name build/cts/$design.check_placement.rpt
global_connect
set faults [supply_faults]
if {[llength $faults]} {
  error "[llength $faults] supply pins are not on their net, first [lindex $faults 0]"
}

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1 > build/cts/$design.slack.rpt
report_tns -max -digits 1 >> build/cts/$design.slack.rpt
report_worst_slack -min -digits 1 >> build/cts/$design.slack.rpt
report_tns -min -digits 1 >> build/cts/$design.slack.rpt
foreach scene {slow fast} {
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end -digits 1 >> build/cts/$design.slack.rpt
}
report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > build/cts/$design.setup.rpt
report_checks -path_delay min -group_path_count $report_paths -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > build/cts/$design.hold.rpt
report_clock_skew -digits 1 > build/cts/$design.skew.rpt
report_cell_usage -verbose > build/cts/$design.cells.rpt
report_design_area

write_db build/cts/$design.odb
write_def build/cts/$design.def
