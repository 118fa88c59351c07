source flow/common.tcl
source flow/settings/pdn.tcl

read_db build/floorplan/$design.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M9 straps
# The stacks from the rails to M9 keep one cut on M3 to M8, so that they take
# a single track of each layer under a strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $stack_columns -cut_pitch $v8_cut_pitch \
  -min_width_layers {M3 M4 M5 M6 M7 M8}

# macros
define_pdn_grid -name macros -macro -cells [list $bank_master $regfile_master] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $macro_cut_pitch -max_columns $macro_columns

pdngen -failed_via_report build/floorplan/$design.failed_vias.rpt

# M8 straps
# The grid builder will not stack vias through M8 straps of its own, so the
# M8 straps are drawn here, one on each rail of its own net, across the whole
# core and over the macros, so that current reaches the macros and the bumps
# over them sideways and not only along M9. A strap narrows or breaks where
# a stack of the other net lands on M8, and is joined to the M9 straps of its
# net at each crossing.
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set via89 [$tech findVia VIA89]
set core [$block getCoreArea]
set half_width [expr {round($m8_width * $dbu / 2.0)}]
set space [expr {round($m8_spacing * $dbu)}]
set min_band [expr {round($m8_min_band * $dbu)}]
set cut_pitch [expr {round($v8_cut_pitch * $dbu)}]
set cut_width [[$via89 getBBox] getDX]
set cut_space [expr {round(0.06 * $dbu)}]

proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL" || $via eq ""} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps($net_name) {}
  set pads($net_name) [dict create]
  set cuts($net_name) [dict create]
  set rails($net_name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set layers [via_layers $box]
        for {set bin [expr {[$box yMin] / 540}]} {$bin <= [$box yMax] / 540} {incr bin} {
          if {"M8" in $layers} {
            dict lappend pads($net_name) $bin $rect
          }
          if {[lindex $layers 1] eq "M9"} {
            dict lappend cuts($net_name) $bin $rect
          }
        }
      } elseif {[$box getTechLayer] eq $m9} {
        lappend straps($net_name) $rect
      } elseif {[[$box getTechLayer] getName] eq "M2"} {
        lappend rails($net_name) [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set rails($net_name) [lsort -integer -unique $rails($net_name)]
  set mesh($net_name) [odb::dbSWire_create $net ROUTED]
}

# the y bands of a strap from y1 to y2 left free by blocked y ranges
proc free_bands {y1 y2 blocked min_band} {
  set bands [list [list $y1 $y2]]
  foreach range $blocked {
    lassign $range b1 b2
    set next {}
    foreach band $bands {
      lassign $band a1 a2
      if {$b2 <= $a1 || $b1 >= $a2} {
        lappend next $band
        continue
      }
      if {$b1 - $a1 >= $min_band} { lappend next [list $a1 $b1] }
      if {$a2 - $b2 >= $min_band} { lappend next [list $b2 $a2] }
    }
    set bands $next
  }
  return $bands
}

proc find_root {name id} {
  upvar 1 $name group
  while {[lindex $group $id] != $id} {
    set id [lindex $group $id]
  }
  return $id
}

set m8_shapes 0
set m8_vias 0
foreach net_name {VDD VSS} {
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  foreach y $rails($net_name) {
    set y1 [expr {max($y - $half_width, [$core yMin])}]
    set y2 [expr {min($y + $half_width, [$core yMax])}]
    # blockages: pads of the other net near this strap, bloated by the spacing
    set blocks {}
    set edges [list [$core xMin] [$core xMax]]
    set near {}
    for {set bin [expr {($y1 - $space) / 540}]} {$bin <= ($y2 + $space) / 540} {incr bin} {
      if {[dict exists $pads($other) $bin]} {
        lappend near {*}[dict get $pads($other) $bin]
      }
    }
    foreach pad [lsort -unique $near] {
      lassign $pad px1 py1 px2 py2
      if {$py2 + $space <= $y1 || $py1 - $space >= $y2} {
        continue
      }
      lappend blocks [list [expr {$px1 - $space}] [expr {$py1 - $space}] [expr {$px2 + $space}] [expr {$py2 + $space}]]
      lappend edges [expr {max([$core xMin], $px1 - $space)}] [expr {min([$core xMax], $px2 + $space)}]
    }
    set edges [lsort -integer -unique $edges]
    # pieces: runs of x with the same free bands
    set pieces {}
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
      set x1 [lindex $edges $i]
      set x2 [lindex $edges [expr {$i + 1}]]
      if {$x1 < [$core xMin] || $x2 > [$core xMax]} {
        continue
      }
      set blocked {}
      foreach block $blocks {
        lassign $block bx1 by1 bx2 by2
        if {$bx1 < $x2 && $bx2 > $x1} {
          lappend blocked [list $by1 $by2]
        }
      }
      set bands [free_bands $y1 $y2 $blocked $min_band]
      if {[llength $pieces] && [lindex $pieces end 2] eq $bands && [lindex $pieces end 1] == $x1} {
        lset pieces end 1 $x2
      } else {
        lappend pieces [list $x1 $x2 $bands]
      }
    }
    # shapes of the strap, grouped where they touch
    set rects {}
    set group {}
    set previous {}
    foreach piece $pieces {
      lassign $piece x1 x2 bands
      set current {}
      foreach band $bands {
        lassign $band b1 b2
        set id [llength $rects]
        lappend rects [list $x1 $b1 $x2 $b2]
        lappend group $id
        lappend current $id
        foreach p $previous {
          lassign [lindex $rects $p] px1 pb1 px2 pb2
          if {$px2 == $x1 && $pb1 < $b2 && $pb2 > $b1} {
            set a [find_root group $p]
            set b [find_root group $id]
            lset group $a $b
          }
        }
      }
      set previous $current
    }
    set joined {}
    # cuts to the M9 straps of this net, where a piece with a band holds the whole strap width
    foreach strap $straps($net_name) {
      lassign $strap mx1 my1 mx2 my2
      if {$my1 > $y1 || $my2 < $y2} {
        continue
      }
      set band {}
      foreach piece $pieces {
        lassign $piece x1 x2 bands
        if {$x1 <= $mx1 && $x2 >= $mx2} {
          set band [lindex [lsort -integer -decreasing -index 1 [lmap b $bands {list [lindex $b 0] [expr {[lindex $b 1] - [lindex $b 0]}]}]] 0]
        }
      }
      if {$band eq ""} {
        continue
      }
      lassign $band b1 height
      foreach r [lsearch -all -exact [lmap rect $rects {expr {[lindex $rect 0] <= $mx1 && [lindex $rect 2] >= $mx2 && [lindex $rect 1] == $b1}}] 1] {
        lappend joined [find_root group $r]
      }
      set cy [expr {$b1 + $height / 2}]
      set n [expr {($mx2 - $mx1 - $cut_width) / $cut_pitch + 1}]
      set first [expr {($mx1 + $mx2) / 2 - ($n - 1) * $cut_pitch / 2}]
      set near {}
      for {set bin [expr {$cy / 540 - 1}]} {$bin <= $cy / 540 + 1} {incr bin} {
        if {![dict exists $cuts($net_name) $bin]} {
          continue
        }
        foreach cut [dict get $cuts($net_name) $bin] {
          lassign $cut cx1 cy1 cx2 cy2
          if {$cx2 >= $mx1 && $cx1 <= $mx2} { lappend near $cut }
        }
      }
      for {set i 0} {$i < $n} {incr i} {
        set cx [expr {$first + $i * $cut_pitch}]
        set clear 1
        foreach cut $near {
          lassign $cut cx1 cy1 cx2 cy2
          if {$cx + $cut_width / 2 + $cut_space > $cx1 && $cx - $cut_width / 2 - $cut_space < $cx2 &&
              $cy + $cut_width / 2 + $cut_space > $cy1 && $cy - $cut_width / 2 - $cut_space < $cy2} {
            set clear 0
            break
          }
        }
        if {$clear} {
          odb::dbSBox_create $mesh($net_name) $via89 $cx $cy STRIPE
          incr m8_vias
        }
      }
    }
    # only the groups that reach a strap of their net
    set id 0
    foreach rect $rects {
      if {[find_root group $id] in $joined} {
        odb::dbSBox_create $mesh($net_name) $m8 {*}$rect STRIPE
        incr m8_shapes
      }
      incr id
    }
  }
}
puts "pdn: $m8_shapes M8 shapes, $m8_vias V8 cuts"

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
set faults [supply_faults]
if {[llength $faults]} {
  error "[llength $faults] supply pins are not on their net, first [lindex $faults 0]"
}

write_db build/floorplan/$design.pdn.odb
write_def build/floorplan/$design.pdn.def
