source flow/common.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl

set out $::env(METAL_OUT)
read_def $out/spliced.def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints constraints/func_a.sdc

# checks
check_placement -verbose -report_file_name $out/check_placement.rpt
set faults [supply_faults]
if {[llength $faults]} {
  error "[llength $faults] supply pins are not on their net, first [lindex $faults 0]"
}
check_antennas -report_file $out/antenna.rpt
check_routing $out/drc_final.rpt
set channel [open $out/drc_final.rpt]
set markers [regexp -all {violation type:} [read $channel]]
close $channel
puts "metal: $markers routing markers"

# spares left, and those the fix used
set listing [open $::env(METAL_USED)]
set used {}
foreach line [split [read $listing] \n] {
  if {[llength $line]} {
    lappend used [lindex $line 0]
  }
}
close $listing
set listing [open $out/${design}_spares.txt w]
puts $listing "# spare cells left: cluster, instance, cell, x and y of the lower left corner in um"
set left 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match spare_*_tie $name]} {
    continue
  }
  if {$name in $used} {
    continue
  }
  $inst setDoNotTouch 1
  lassign [$inst getLocation] x y
  puts $listing [format "%2d %-24s %-22s %8.3f %8.3f" [scan [string range $name 6 7] %d] $name \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr left
}
close $listing
puts "metal: $left spare cells left, [llength $used] used"

# database, layout and netlist
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells $fill_cells $out/$design.v
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/$design.spef

set changes [open $out/changes.txt w]
puts $changes "spare cells used [llength $used]"
puts $changes "spare cells left $left"
puts $changes "routing markers $markers"
close $changes
