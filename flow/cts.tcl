source flow/common.tcl
source flow/settings/cts.tcl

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
read_db build/place/$design.odb

proc read_modes {} {
  foreach mode $::timing_modes {
    set_mode $mode
    read_constraints constraints/$mode.sdc
  }
  set_mode [lindex $::timing_modes 0]
}
read_modes
foreach mode $timing_modes {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
  define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
}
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
      lappend macro_pins $iterm
      $iterm disconnect
    }
  }
}
puts "[llength $macro_pins] macro clock pins taken off their nets"

# tree
# Only the two mux outputs get a tree. The port branches up to the AO222s stay
# as they are, so the two modes differ by nothing but their own cells.
set es_root [get_nets -of_objects [get_pins u_clk.u_es_sel.u_cell/Y]]
set apb_root [get_nets -of_objects [get_pins u_clk.u_apb_sel.u_cell/Y]]

# The register clock gates each drive a net of their own. Built in one call
# with the roots, their subtrees came on top of a tree balanced for the
# free-running flops, and the write-queue flops were 170 ps late. Their
# subtrees are built first, so that the tree from the roots then counts the
# time behind each gate and hangs the gate that much earlier.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clk.* [$inst getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "[llength $gated_nets] gated clock nets"
clock_tree_synthesis -clk_nets $gated_nets \
  -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr $clock_ndr \
  -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew -sink_clustering_max_diameter $clock_cluster_diameter
clock_tree_synthesis -clk_nets [list [get_full_name $es_root] [get_full_name $apb_root]] \
  -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr $clock_ndr \
  -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew -sink_clustering_max_diameter $clock_cluster_diameter
report_cts -out_file build/cts/$design.cts.rpt

# macro clock pins onto the register tree
# Each pin gets a buffer of its own, placed beside the leaf buffer nearest to
# it and fed from that leaf's input. The macro is then as deep as the
# registers, and its long wire and 25 fF pin load no register branch.
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# Only leaves of the free-running clk_es tree that drive registers qualify.
# One behind a register clock gate or on the APB tree would gate or skew the
# macro, and one that feeds gates stands far up the tree.
proc tree_root {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return [tree_root [[$inst findITerm A] getNet]]
      }
    }
  }
  return [$net getName]
}
set es_root_name [get_full_name $es_root]
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} {
    continue
  }
  if {[tree_root [[$inst findITerm A] getNet]] ne $es_root_name} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
      lappend leaves $inst {*}[center [$inst getBBox]]
      break
    }
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach iterm $macro_pins {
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
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [timing_pin $iterm] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name macro_clock -net_name macro_clock
}
detailed_placement

# APB tree delayed to clk_es
# In shift both trees hang on scan_clk, and APB registers hand data to clk_es
# registers (the command word, and chains that change domain). The APB root
# is delayed until both trees are equally deep below their AO222, so those
# paths need no hold cells. In the functional modes the two are asynchronous.
proc tree_depth {clock root} {
  set pins [all_registers -clock $clock -clock_pins]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins] - [get_property [get_pins $root] arrival_max_rise]}
}
lassign [center [[sta::sta_to_db_inst [get_cells u_clk.u_apb_sel.u_cell]] getBBox]] x y
for {set count 0} {$count < $apb_delay_limit} {incr count} {
  estimate_parasitics -placement
  set gap [expr {[tree_depth clk_es u_clk.u_es_sel.u_cell/Y] - [tree_depth apb_clk u_clk.u_apb_sel.u_cell/Y]}]
  if {$gap < $apb_delay_tolerance} {
    break
  }
  insert_buffer -buffer_cell $apb_delay_cell -net [get_nets -of_objects [get_pins u_clk.u_apb_sel.u_cell/Y]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name apb_delay -net_name apb_delay
}
puts [format "APB tree delayed by %d cells, %.1f ps less deep than clk_es" $count $gap]
detailed_placement

# mux register branches
# The flops of the clock mux are clocked by clk_sys and clk_otl ahead of the
# AO222s, five on clk_sys and seven on clk_otl, and get a buffer of their own
# so that each lies behind a tree, while the ICGs stay on the direct branch of
# the port.
set mux_registers {}
foreach inst [$block getInsts] {
  if {[string match u_clk.* [$inst getName]] && [[$inst getMaster] isSequential]
      && ![string match ICG* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend mux_registers [$clock_net getName] [timing_pin [$inst findITerm CLK]]
  }
}
set branch 0
dict for {net_name loads} $mux_registers {
  insert_buffer -buffer_cell $mux_register_buffer -load_pins $loads \
    -buffer_name mux_registers_$branch -net_name mux_registers_$branch
  puts "[llength $loads] clock-mux registers on $net_name behind a buffer of their own"
  incr branch
}
detailed_placement

# timing after the tree
# Port budgets count from the mean arrival at the port registers, which only
# exists once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_modes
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

# timing
estimate_parasitics -placement
report_worst_slack -max -digits 1 > build/cts/$design.slack.rpt
report_tns -max -digits 1 >> build/cts/$design.slack.rpt
report_worst_slack -min -digits 1 >> build/cts/$design.slack.rpt
report_tns -min -digits 1 >> build/cts/$design.slack.rpt
foreach mode $timing_modes {
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes ${mode}_$corner -group_path_count 1 -format end -digits 1 \
      >> build/cts/$design.slack.rpt
  }
}
report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > build/cts/$design.setup.rpt
report_checks -path_delay min -group_path_count $report_paths -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > build/cts/$design.hold.rpt
report_clock_skew -digits 1 > build/cts/$design.skew.rpt
report_cell_usage -verbose > build/cts/$design.cells.rpt
report_design_area

# The spare flops are kept from optimization only now, because the tree
# builder stops on a marked flop.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "$spare_flops spare flops kept from optimization"

write_db build/cts/$design.odb
write_def build/cts/$design.def
