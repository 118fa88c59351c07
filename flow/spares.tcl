# spare clusters
# Sourced by the placement stage after global placement, so that the bins are
# judged on the placed logic and the spares are legalized with it.
source flow/settings/spares.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc spare_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# bins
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
  lassign [spare_centre $inst] x y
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

# cluster sites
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
# Inputs are tied low by a tie cell of their own cluster and outputs stay
# open. Every spare but the flop is kept from optimization here. A flop with
# that mark stops the tree builder, so the clock-tree stage marks it.
set spare_count 0
set cluster 0
foreach site $sites {
  lassign $site density x y
  set tie [odb::dbInst_create $block [spare_master ${spare_tie}_ASAP7_75t_$spare_flavor] [format spare_%02d_tie $cluster]]
  set tie_net [odb::dbNet_create $block [format spare_%02d_low $cluster]]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  set index 0
  foreach {cell count} $spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [spare_master ${cell}_ASAP7_75t_$spare_flavor] \
        [format spare_%02d_%02d_%s $cluster $index [string tolower $cell]]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
      incr index
      incr spare_count
    }
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr cluster
}
puts "spares: $spare_count spare cells and $cluster tie cells in $cluster clusters"
