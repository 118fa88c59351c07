source flow/common.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl

set out $::env(ECO_OUT)
source $::env(ECO_CONES)

read_db build/final/$design.odb
set ::clock_tree_built 1
read_constraints constraints/func_a.sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# The netlist writes brackets of a flat name plainly, the database escapes them.
proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# starting point
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
set touched {}

# boundary of the cones
# A boundary signal may be taken from its driver's net or from any net of the
# buffer tree behind it. The patch takes the one nearest to the cell that reads it.
foreach entry $eco_inputs {
  lassign $entry name kind owner pin
  if {$kind eq "instance"} {
    set net [[[find_instance $owner] findITerm $pin] getNet]
  } else {
    set net [[$block findBTerm $owner] getNet]
  }
  if {$net eq "NULL"} {
    error "boundary signal $name ($owner $pin) has no net"
  }
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && ![$inst isDoNotTouch]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend tree [$output getNet]
          }
        }
      }
    }
  }
  dict set boundary $name $tree
}

# patch cells and their nets
set patch_nets {}
foreach entry $eco_cells {
  lassign $entry name master origin connections
  set inst [odb::dbInst_create $block [find_master $master] $name]
  dict set patch_cells $name $inst
  foreach {pin signal} $connections {
    if {![dict exists $boundary $signal] && ![dict exists $patch_nets $signal]} {
      dict set patch_nets $signal [odb::dbNet_create $block $signal]
    }
  }
}
puts "eco: [dict size $patch_cells] patch cells, [dict size $patch_nets] new nets"

# The changed registers and the registers and ports of the boundary stay where
# they are. Each patch cell starts at the changed register and then moves to the
# mean of the pins it connects, with the nearest net of each boundary tree.
set anchors {}
foreach entry $eco_outputs {
  lassign $entry register pin signal
  lappend anchors [centre [find_instance $register]]
}
set x 0
set y 0
foreach anchor $anchors {
  set x [expr {$x + [lindex $anchor 0] / [llength $anchors]}]
  set y [expr {$y + [lindex $anchor 1] / [llength $anchors]}]
}
foreach name [dict keys $patch_cells] {
  dict set position $name [list $x $y]
}

proc net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  error "net [$net getName] has no driver"
}

proc nearest_net {signal point} {
  set best ""
  foreach net [dict get $::boundary $signal] {
    lassign [net_driver_point $net] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

for {set round 0} {$round < $patch_rounds} {incr round} {
  foreach entry $eco_cells {
    lassign $entry name master origin connections
    set points {}
    foreach {pin signal} $connections {
      if {[dict exists $boundary $signal]} {
        lappend points [net_driver_point [nearest_net $signal [dict get $position $name]]]
      }
      foreach other $eco_cells {
        lassign $other other_name - - other_connections
        if {$other_name eq $name} {
          continue
        }
        foreach {other_pin other_signal} $other_connections {
          if {$other_signal eq $signal} {
            lappend points [dict get $position $other_name]
            break
          }
        }
      }
      foreach output $eco_outputs {
        if {[lindex $output 2] eq $signal} {
          lappend points [centre [find_instance [lindex $output 0]]]
        }
      }
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0] / double([llength $points])}]
      set y [expr {$y + [lindex $point 1] / double([llength $points])}]
    }
    dict set position $name [list [expr {round($x)}] [expr {round($y)}]]
  }
}

foreach entry $eco_cells {
  lassign $entry name master origin connections
  set inst [dict get $patch_cells $name]
  foreach {pin signal} $connections {
    if {[dict exists $boundary $signal]} {
      set net [nearest_net $signal [dict get $position $name]]
      lappend touched $net
    } else {
      set net [dict get $patch_nets $signal]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    $iterm connect $net
  }
  lassign [dict get $position $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# changed registers take the patch, and logic left without a load goes
set removed {}
foreach entry $eco_outputs {
  lassign $entry register pin signal
  set iterm [[find_instance $register] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  if {[dict exists $patch_nets $signal]} {
    $iterm connect [dict get $patch_nets $signal]
  } else {
    set net [nearest_net $signal [centre [find_instance $register]]]
    $iterm connect $net
    lappend touched $net
  }
  set dead [list $old]
  while {[llength $dead]} {
    set net [lindex $dead 0]
    set dead [lrange $dead 1 end]
    set loads 0
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      } elseif {[$load isOutputSignal]} {
        set driver [$load getInst]
      }
    }
    if {$loads || [llength [$net getBTerms]]} {
      lappend touched $net
      continue
    }
    if {$driver ne "" && [[$driver getMaster] getType] eq "CORE" && ![$driver isDoNotTouch]
        && [$driver findITerm CLK] eq "NULL"} {
      set outputs_used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
          set outputs_used 1
        }
      }
      if {!$outputs_used} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend dead [$input getNet]
          }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $net
  }
}
set touched [lsort -unique $touched]
puts "eco: [llength $removed] cells removed: $removed"

# spare cluster sites
set core [$block getCoreArea]
set bin [expr {round($spare_bin * $dbu)}]
set halo [expr {round($spare_macro_halo * $dbu)}]
set margin [expr {round($spare_edge_margin * $dbu)}]
set columns [expr {([$core xMax] - [$core xMin]) / $bin}]
set rows [expr {([$core yMax] - [$core yMin]) / $bin}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set cell_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set key [expr {($x - [$core xMin]) / $bin}],[expr {($y - [$core yMin]) / $bin}]
  dict incr cell_area $key [expr {[$master getWidth] * [$master getHeight]}]
}
set candidates {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x0 [expr {[$core xMin] + $column * $bin}]
    set y0 [expr {[$core yMin] + $row * $bin}]
    set x1 [expr {$x0 + $bin}]
    set y1 [expr {$y0 + $bin}]
    if {$x0 < [$core xMin] + $margin || $y0 < [$core yMin] + $margin
        || $x1 > [$core xMax] - $margin || $y1 > [$core yMax] - $margin} {
      continue
    }
    set blocked 0
    foreach box $macro_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }
    set area 0
    if {[dict exists $cell_area $column,$row]} {
      set area [dict get $cell_area $column,$row]
    }
    set density [expr {double($area) / ($bin * $bin)}]
    if {$density >= $spare_min_density} {
      lappend candidates [list $density [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
}
if {[llength $candidates] < $spare_clusters} {
  error "only [llength $candidates] bins can take a spare cluster"
}

proc spacing {point chosen} {
  set nearest ""
  foreach other $chosen {
    set distance [expr {hypot([lindex $point 1] - [lindex $other 1], [lindex $point 2] - [lindex $other 2])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

set sites {}
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  if {[llength $sites] == $spare_dense_clusters} {
    break
  }
  if {![llength $sites] || [spacing $candidate $sites] >= $spare_dense_spacing * $dbu} {
    lappend sites $candidate
  }
}
while {[llength $sites] < $spare_clusters} {
  set best ""
  foreach candidate $candidates {
    set distance [spacing $candidate $sites]
    if {$best eq "" || $distance > $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  lappend sites $best
}

# spare cells
# Inputs are tied low by a tie cell of their own cluster, outputs stay open,
# and every spare is kept from optimization.
set spares {}
set cluster 0
foreach site $sites {
  lassign $site density x y
  set tie [odb::dbInst_create $block [find_master ${spare_tie}_ASAP7_75t_$spare_flavor] [format spare_%02d_tie $cluster]]
  set tie_net [odb::dbNet_create $block [format spare_%02d_low $cluster]]
  [$tie findITerm L] connect $tie_net
  lappend spares [list $cluster $density $tie]
  set index 0
  foreach {cell count} $spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [find_master ${cell}_ASAP7_75t_$spare_flavor] \
        [format spare_%02d_%02d_%s $cluster $index [string tolower $cell]]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend spares [list $cluster $density $inst]
      incr index
    }
  }
  foreach entry [lrange $spares end-$index end] {
    set inst [lindex $entry 2]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  lappend touched $tie_net
  incr cluster
}
puts "eco: [llength $spares] spare cells in $cluster clusters"

# legalization
# Cells that were in the start database are locked, so only patch and spare
# cells move into the free sites.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $out/check_placement.rpt
global_connect

# routing of the changed nets
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# macro pin columns, as in routing
set clearance [expr {round($pin_column_clearance * $dbu)}]
set column_obstructions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $pin_column_masters} {
    continue
  }
  set left ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {$left eq ""} {
      lassign [list [$box xMin] [$box xMax]] left right
    }
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
  }
  set macro [$inst getBBox]
  lappend column_obstructions [odb::dbObstruction_create $block [$tech findLayer $pin_column_layer] \
    [expr {$left - $clearance}] [$macro yMin] [expr {$right + $clearance}] [$macro yMax]]
}

set start [clock seconds]
detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
puts "eco: detailed routing took [expr {[clock seconds] - $start}] s"
foreach obstruction $column_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# fill and checks
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $out/check_placement_fill.rpt
set faults [supply_faults]
if {[llength $faults]} {
  error "[llength $faults] supply pins are not on their net, first [lindex $faults 0]"
}
check_antennas -report_file $out/antenna.rpt
check_routing $out/drc_final.rpt
set channel [open $out/drc_final.rpt]
set markers [regexp -all {violation type:} [read $channel]]
close $channel
puts "eco: $markers routing markers"

# spare listing for the hand-off
set listing [open $out/${design}_spares.txt w]
puts $listing "# spare cells: cluster, bin density, instance, cell, x and y of the lower left corner in um"
foreach entry $spares {
  lassign $entry number density inst
  lassign [$inst getLocation] x y
  puts $listing [format "%2d %.2f %-24s %-22s %8.3f %8.3f" $number $density [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $listing

# database, layout and netlist
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells $fill_cells $out/$design.v
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/$design.spef

# what changed
set changes [open $out/changes.txt w]
puts $changes "patch cells [dict size $patch_cells]"
puts $changes "removed cells [llength $removed] $removed"
puts $changes "spare cells [expr {[llength $spares] - $cluster}] and $cluster tie cells in $cluster clusters"
puts $changes "rerouted nets [llength [lsort -unique $touched]]"
puts $changes "routing markers $markers"
foreach net [lsort -unique $touched] {
  puts $changes "net [$net getName]"
}
close $changes
