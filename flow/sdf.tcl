source flow/settings/common.tcl
source tools/pnr_hooks.tcl
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads
set kit $::env(PLATFORM_DIR)
set corner $::env(SDF_CORNER)
set process [dict get {slow SS fast FF} $corner]
set sdf $::env(SDF)

# one corner a session
# With several corners loaded, delays of one corner reach the other's arcs.
foreach vt $vt_flavors {
  set flavor [dict get {L LVT SL SLVT R RVT} $vt]
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${flavor}_${process}_nldm_*.lib*]] 0]
  }
}
read_liberty $kit/lib/NLDM/$bank_master.lib
read_liberty $kit/lib/NLDM/$regfile_master.lib
read_db $::env(LAYOUT)
read_spef $::env(SPEF)

# The constraints are read as they are. With one corner loaded the input driver
# is that corner's buffer, and the SDF takes its slew but not its delay. The
# SPEF is read again after them, since a load set after it is timed wrongly
# until then.
set ::clock_tree_built 1
read_sdc constraints/func_a.sdc
read_spef $::env(SPEF)

# Arcs from the scan and test pins are constant in this mode and are written
# too, so that no cell keeps a zero delay.
write_sdf -digits 1 {*}[router_options write_sdf] $sdf
report_clock_latency -digits 1

# leaf probe
# The register nearest the mean arrival of clk_es gives the testbench its
# reference edge. A flop behind a register clock gate sees only its group's
# loads and would stall the testbench, so only free-running flops qualify.
proc behind_gate {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master] && ![string match u_clk.* [[$iterm getInst] getName]]} {
      return 1
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [behind_gate [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  return 0
}
set pins [all_registers -clock clk_es -clock_pins]
set sum 0.0
foreach pin $pins {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$sum / [llength $pins]}]
set reference ""
foreach pin $pins {
  set distance [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
  if {($reference eq "" || $distance < $best) && ![behind_gate [[sta::sta_to_db_pin $pin] getNet]]} {
    set reference $pin
    set best $distance
  }
}
if {$reference eq ""} {
  error "no free-running clk_es register for the leaf probe"
}
set channel [open [file rootname $sdf].leaf w]
puts $channel [get_full_name $reference]
close $channel
