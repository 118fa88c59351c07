source flow/settings/common.tcl
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "build/final/$design.odb"}]
set chain_file $::env(SCAN_ORDER)
read_db $layout
set block [ord::get_db_block]

# The scan inputs and scan outputs that a net reaches through buffers and
# inverters, each with its polarity.
proc scan_loads {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set turn [expr {[string match INV* $master] ? 1 - $inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] $turn]
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}

# trace each chain from its scan input
set indices {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend indices $index
  }
}
set chains {}
set seen {}
foreach chain [lsort -integer $indices] {
  set port "scan_in\[$chain\]"
  set net [[$block findBTerm $port] getNet]
  set order {}
  set inverted 0
  while 1 {
    set loads [scan_loads $net $inverted]
    if {[llength $loads] != 1} {
      error "chain $chain: [llength $loads] scan loads after [expr {[llength $order] ? [[lindex $order end 0] getName] : $port}]"
    }
    lassign [lindex $loads 0] kind target inverted
    if {$kind eq "port"} {
      set end $target
      break
    }
    set name [$target getName]
    if {[dict exists $seen $name]} {
      error "chain $chain: $name is reached twice"
    }
    dict set seen $name $chain
    lappend order [list $target $inverted]
    set outputs [lmap iterm [$target getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set iterm
    }]
    if {[llength $outputs] != 1} {
      error "chain $chain: $name drives [llength $outputs] nets"
    }
    set output [lindex $outputs 0]
    if {[[$output getMTerm] getName] eq "QN"} {
      set inverted [expr {1 - $inverted}]
    }
    set net [$output getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    error "chain $chain: scan_in\[$chain\] reaches $end"
  }
  lappend chains [list $port $end $order $inverted]
  puts "scan order: chain $chain, [llength $order] flops, $port to $end"
}
if {[dict size $seen] != $scan_flops} {
  error "[expr {$scan_flops - [dict size $seen]}] of $scan_flops scan flops are on no chain"
}

# The polarity is that of the scan input at the flop's SI pin, against the
# chain's scan input.
set channel [open $chain_file w]
puts $channel "$design scan chains: [llength $chains], $scan_flops flops, traced in the routed database $layout"
puts $channel "each chain lists its flops from scan_in to scan_out: position, instance, cell, polarity at SI"
foreach chain $chains {
  lassign $chain port end order inverted
  puts $channel ""
  puts $channel "chain $port $end length [llength $order] scan_out [expr {$inverted ? "inverted" : "true"}]"
  set position 0
  foreach flop $order {
    lassign $flop inst inverted
    puts $channel [format "%d %s %s %s" [incr position] [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
      [expr {$inverted ? "inverted" : "true"}]]
  }
}
close $channel
