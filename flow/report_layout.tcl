# layout facts for the floorplan check
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set report [open build/place/$design.layout.rpt w]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_um {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

puts $report "die [box_um [$block getDieArea]]"
puts $report "core [box_um [$block getCoreArea]]"

# macros
set m4 [$tech findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set track_origin [lindex $m4_tracks 0]
set track_pitch [expr {[lindex $m4_tracks 1] - $track_origin}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set sum 0
  set count 0
  set off_track 0
  set clock_side none
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    incr sum $pin_x
    incr count
    if {($pin_y - $track_origin) % $track_pitch} {
      incr off_track
    }
    if {[string match *clk [[$iterm getMTerm] getName]]} {
      set clock_side [expr {$pin_y < $centre_y ? "south" : "north"}]
    }
  }
  set pin_side [expr {$sum / $count < $centre_x ? "west" : "east"}]
  puts $report "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [box_um $box]\
    pins $pin_side clock $clock_side off_track $off_track status [$inst getPlacementStatus]"

  set gap_x ""
  set gap_y ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] > [$box yMin] && [$row_box yMin] < [$box yMax]} {
      set gap [expr {max([$row_box xMin] - [$box xMax], [$box xMin] - [$row_box xMax])}]
      if {$gap_x eq "" || $gap < $gap_x} {
        set gap_x $gap
      }
    }
    if {[$row_box xMax] > [$box xMin] && [$row_box xMin] < [$box xMax]} {
      set gap [expr {max([$row_box yMin] - [$box yMax], [$box yMin] - [$row_box yMax])}]
      if {$gap_y eq "" || $gap < $gap_y} {
        set gap_y $gap
      }
    }
  }
  puts $report "macro_rows [$inst getName] [um $gap_x] [um $gap_y]"
}

# supplies
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set shapes {}
  foreach inst $macros {
    set macro_vias([$inst getName]) 0
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        foreach inst $macros {
          set macro_box [$inst getBBox]
          if {[$box xMin] >= [$macro_box xMin] && [$box xMax] <= [$macro_box xMax]
              && [$box yMin] >= [$macro_box yMin] && [$box yMax] <= [$macro_box yMax]} {
            incr macro_vias([$inst getName])
          }
        }
      } else {
        dict incr shapes "[[$box getTechLayer] getName] [$box getWireShapeType]"
      }
    }
  }
  dict for {shape count} $shapes {
    puts $report "supply $net_name $shape $count"
  }
  foreach inst $macros {
    puts $report "macro_supply [$inst getName] $net_name $macro_vias([$inst getName])"
  }
}
puts $report "supply_faults [llength [supply_faults]]"

# keep-outs
foreach blockage [$block getBlockages] {
  puts $report "blockage [box_um [$blockage getBBox]] density [format %.1f [$blockage getMaxDensity]]"
}

# pins
set die [$block getDieArea]
foreach term [$block getBTerms] {
  set side none
  set layer none
  foreach bpin [$term getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {[$pin_box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$pin_box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$pin_box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$pin_box yMax] >= [$die yMax]} {
        set side north
      }
      set position "[um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]"
    }
  }
  if {[$term getSigType] in {POWER GROUND}} {
    set side supply
  }
  puts $report "pin [$term getName] $side $layer $position"
}

# cells
set placed 0
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    incr placed
  } else {
    incr unplaced
  }
}
puts $report "cells placed $placed unplaced $unplaced"

# scan chains
set domain_of {}
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
foreach clock [lsort $clock_names] {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend domain_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
puts $report "scan_flops $scan_flops"

# Repairs may have put buffers between a flop and the next SI pin or the scan
# output, so the trace goes through buffers and inverters.
proc scan_fanout {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_fanout [$output getNet]]
        }
      }
    }
  }
  foreach term [$net getBTerms] {
    lappend found "port [$term getName]"
  }
  return $found
}

for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set changes 0
  set excluded 0
  set domain ""
  set end none
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next {}
    foreach item [scan_fanout $net] {
      if {[lindex $item 0] ne "port"} {
        lappend next $item
      } elseif {$end eq "none" || [string match scan_out* [lindex $item 1]]} {
        set end [lindex $item 1]
      }
    }
    if {[llength $next] != 1} {
      if {[llength $next] > 1} {
        set end fork
      }
      break
    }
    set inst [lindex $next 0]
    incr length
    set name [$inst getName]
    set flop_domain [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "unclocked"}]
    if {$domain ne "" && $flop_domain ne $domain} {
      incr changes
    }
    set domain $flop_domain
    foreach pattern $scan_exclude {
      if {[string match $pattern $name]} {
        incr excluded
      }
    }
    set net [[$inst findITerm QN] getNet]
  }
  puts $report "chain $chain length $length end $end domain_changes $changes excluded $excluded"
}

close $report
