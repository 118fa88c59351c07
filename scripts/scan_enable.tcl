# Run in the router with LAYOUT, SPEF and REPORT set. It times the scan_en tree
# in shift at SS on the extracted layout and writes the latest arrival at a
# scan-enable pin, the slack there and the worst slew in the tree. It stops
# with an error when a scan flop's SE pin is not on the tree.
source flow/common.tcl

read_db $::env(LAYOUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints constraints/shift.sdc

# tree below the port, through buffers and inverters
proc tree_pins {net} {
  set loads {}
  set inner {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      lappend inner $iterm
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [tree_pins [$output getNet]] more_loads more_inner
          lappend loads {*}$more_loads
          lappend inner {*}$more_inner
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  list $loads $inner
}

set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
lassign [tree_pins $port_net] loads inner

# every scan flop on the tree
set scan_flops 0
set off_tree {}
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {$se eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  incr scan_flops
  if {$se ni $loads} {
    lappend off_tree [$inst getName]
  }
}
if {$scan_flops == 0 || [llength $off_tree]} {
  error "[llength $off_tree] of $scan_flops scan flops have SE off the scan_en tree, first [lindex $off_tree 0]"
}

# arrival and slew
set worst_arrival ""
set worst_pin ""
foreach iterm $loads {
  set pin [timing_pin $iterm]
  set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
  if {$worst_pin eq "" || $arrival > $worst_arrival} {
    set worst_arrival $arrival
    set worst_pin [get_full_name $pin]
  }
}
set worst_slew 0.0
set slew_pin ""
foreach iterm [concat $loads $inner] {
  set pin [timing_pin $iterm]
  set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set slew_pin [get_full_name $pin]
  }
}
set buffers [llength $inner]
set port_arrival [get_property [get_ports scan_en] arrival_max_rise]

set channel [open $::env(REPORT) w]
puts $channel "scan_en tree in shift at SS, extracted, ps"
puts $channel [format "scan flops %d, tree cells %d" $scan_flops $buffers]
puts $channel [format "latest arrival %.1f ps at %s, %.1f ps after the port" $worst_arrival $worst_pin [expr {$worst_arrival - $port_arrival}]]
puts $channel [format "worst slew %.1f ps at %s" $worst_slew $slew_pin]
close $channel
report_checks -from [get_ports scan_en] -path_delay max -fields {slew capacitance fanout} -digits 1 >> $::env(REPORT)
report_checks -from [get_ports scan_en] -path_delay min -fields {slew capacitance fanout} -digits 1 >> $::env(REPORT)
