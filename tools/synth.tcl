source flow/settings/common.tcl
set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set kit $::env(PLATFORM_DIR)
set_thread_count $threads

# libraries, cells first because the first one read sets ps and fF
foreach vt $vt_flavors {
  set flavor [dict get {L LVT SL SLVT R RVT} $vt]
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${flavor}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $kit/lib/NLDM/$bank_master.lib
read_liberty $kit/lib/NLDM/$regfile_master.lib

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/$bank_master.lef
read_lef $kit/lef/$regfile_master.lef
flow_source $kit/setRC.tcl

# Scan flops are swapped in after the floorplan, so every flop must have an SDFH twin, and
# the only clock gates are those that the RTL instantiates.
set_dont_use [concat $dont_use SDF* ICG*]

# registers stay one to one with the RTL, for the rtl and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {es_rst_n presetn}

# The units stay modules only to count their cells; logic still moves across their borders.
# The clock mux is flattened, so that the constraints find its cells under their netlist names.
set_keep_hierarchy -all -across
set_keep_hierarchy -as_named {u_clk.u_es_sel.u_cell u_clk.u_apb_sel.u_cell}

read_rtl -top $design -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff constraints/func_a.sdc

# clock mux and clock gate cells of the wrappers
set_dont_touch [get_cells -hierarchical *u_cell]

synthesize -stages $out/stages
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells_by_module.txt
write_netlist -flat -paths $out/$design.v
write_register_record -flat $out/registers.tsv

# cells by unit and threshold
set netlist [open $out/$design.v]
set text [read $netlist]
close $netlist
set total 0
set slvt 0
array set unit {}
foreach {line master name} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+\\?(\S+)\s*\(} $text] {
  set top [lindex [split $name .] 0]
  if {$top eq $name} {
    set top (top)
  }
  regsub {\[\d+\]$} $top {} top
  incr unit($top)
  incr total
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set report [open $out/cells_by_unit.txt w]
foreach name [lsort [array names unit]] {
  puts $report [format "%-12s %7d" $name $unit($name)]
}
puts $report [format "%-12s %7d" total $total]
puts $report [format "%-12s %7d  %.1f %%" slvt $slvt [expr {100.0 * $slvt / $total}]]
close $report
