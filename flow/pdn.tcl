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
  {*}[router_options add_pdn_connect {M3 M4 M5 M6 M7 M8}]

# macros
define_pdn_grid -name macros -macro -cells [list $bank_master $regfile_master] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $macro_cut_pitch -max_columns $macro_columns

pdngen -failed_via_report build/floorplan/$design.failed_vias.rpt

# macro stacks, V5
# The grid builder joins M5 to M6 in a macro stack by a single cut, where every other level
# has a row of cuts. That one cut carried most of the drop between a two-port macro's pins and
# the M9 strap over them, so it is replaced by one cut under each cut of the V6 row above.
set widened 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set v6_rows [dict create]
    set v5_singles {}
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set name [[$box getBlockVia] getName]
      lassign [$box getViaXY] x y
      if {[regexp {^via6_7_.*_1_(\d+)_(\d+)_\d+$} $name -> columns pitch] && $columns > 1} {
        dict set v6_rows "$x,$y" [list $columns $pitch]
      } elseif {[regexp {^via5_6_.*_1_1_\d+_\d+$} $name]} {
        lappend v5_singles [list $box [$box getBlockVia] $x $y]
      }
    }
    foreach single $v5_singles {
      lassign $single box via x y
      if {![dict exists $v6_rows "$x,$y"]} {
        continue
      }
      lassign [dict get $v6_rows "$x,$y"] columns pitch
      odb::dbSBox_destroy $box
      for {set i 0} {$i < $columns} {incr i} {
        odb::dbSBox_create $swire $via [expr {$x + round(($i - ($columns - 1) / 2.0) * $pitch)}] $y STRIPE
      }
      incr widened
    }
  }
}
puts "pdn: $widened macro stacks with a row of V5 cuts"
if {$widened == 0} {
  error "no macro stack has a single V5 cut to widen"
}

# M8 straps
# The grid builder will not stack vias through M8 straps of its own, so the
# M8 straps are drawn here, one on each rail of its own net, across the whole
# core and over the macros, so that current reaches the macros and the bumps
# over them sideways and not only along M9. A strap keeps its full width: it
# breaks clear of any M8 shape of the other net, and of a pad of its own net
# that it cannot cover whole. It is joined to the M9 straps of its net at each
# crossing.
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set via89 [$tech findVia VIA89]
set core [$block getCoreArea]
set cx_lo [$core xMin]
set cx_hi [$core xMax]
set half_width [expr {round($m8_width * $dbu / 2.0)}]
set sx [expr {round($m8_spacing * $dbu)}]
set sy [expr {round($m8_side_spacing * $dbu)}]
set step [expr {round($m8_min_step * $dbu)}]
set min_piece [expr {round($m8_min_piece * $dbu)}]
set cut_pitch [expr {round($v8_cut_pitch * $dbu)}]
set cut_width [[$via89 getBBox] getDX]
set cut_space [expr {round(0.06 * $dbu)}]
set cut_margin [expr {round(0.04 * $dbu)}]
set bin_h 540

# the M8 box of a via, or nothing
proc via_m8 {box} {
  set via [$box getTechVia]
  if {$via eq "NULL" || $via eq ""} {
    set via [$box getBlockVia]
  }
  set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  if {"M8" ni $layers} {
    return {}
  }
  lassign [$box getViaXY] x y
  set rect {}
  foreach b [$via getBoxes] {
    set l [$b getTechLayer]
    if {$l eq "NULL" || $l eq "" || [$l getName] ne "M8"} {
      continue
    }
    set r [list [expr {$x + [$b xMin]}] [expr {$y + [$b yMin]}] [expr {$x + [$b xMax]}] [expr {$y + [$b yMax]}]]
    if {$rect eq ""} {
      set rect $r
    } else {
      set rect [list [expr {min([lindex $rect 0], [lindex $r 0])}] [expr {min([lindex $rect 1], [lindex $r 1])}] \
        [expr {max([lindex $rect 2], [lindex $r 2])}] [expr {max([lindex $rect 3], [lindex $r 3])}]]
    }
  }
  return $rect
}

proc find_root {name id} {
  upvar 1 $name parent
  while {$parent($id) != $id} {
    set parent($id) $parent($parent($id))
    set id $parent($id)
  }
  return $id
}

# merge overlapping x intervals
proc merge_ranges {ranges} {
  set out {}
  foreach r [lsort -integer -index 0 $ranges] {
    lassign $r a b
    if {[llength $out] && $a <= [lindex $out end 1]} {
      lset out end 1 [expr {max($b, [lindex $out end 1])}]
    } else {
      lappend out [list $a $b]
    }
  }
  return $out
}

# M8 shapes of each net, merged where they touch, as bounding boxes in y bins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps($net_name) {}
  set rails($net_name) {}
  set cuts($net_name) [dict create]
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set r [via_m8 $box]
        if {$r ne ""} {
          lappend shapes $r
        }
        set via [$box getTechVia]
        if {$via eq "NULL" || $via eq ""} { set via [$box getBlockVia] }
        if {[[$via getTopLayer] getName] eq "M9"} {
          set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          for {set bin [expr {[$box yMin] / $bin_h}]} {$bin <= [$box yMax] / $bin_h} {incr bin} {
            dict lappend cuts($net_name) $bin $rect
          }
        }
      } elseif {[$box getTechLayer] eq $m8} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[$box getTechLayer] eq $m9} {
        lappend straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[[$box getTechLayer] getName] eq "M2"} {
        lappend rails($net_name) [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set rails($net_name) [lsort -integer -unique $rails($net_name)]
  # union of touching shapes
  array unset parent
  array unset grid
  set n [llength $shapes]
  for {set i 0} {$i < $n} {incr i} {
    set parent($i) $i
    lassign [lindex $shapes $i] x1 y1 x2 y2
    for {set gx [expr {$x1 / 1000}]} {$gx <= $x2 / 1000} {incr gx} {
      for {set gy [expr {$y1 / $bin_h}]} {$gy <= $y2 / $bin_h} {incr gy} {
        if {[info exists grid($gx,$gy)]} {
          foreach j $grid($gx,$gy) {
            lassign [lindex $shapes $j] a1 b1 a2 b2
            if {$a1 <= $x2 && $a2 >= $x1 && $b1 <= $y2 && $b2 >= $y1} {
              set ra [find_root parent $i]
              set rb [find_root parent $j]
              if {$ra != $rb} { set parent($ra) $rb }
            }
          }
        }
        lappend grid($gx,$gy) $i
      }
    }
  }
  array unset boxes
  for {set i 0} {$i < $n} {incr i} {
    set r [find_root parent $i]
    lassign [lindex $shapes $i] x1 y1 x2 y2
    if {[info exists boxes($r)]} {
      lassign $boxes($r) a1 b1 a2 b2
      set boxes($r) [list [expr {min($a1, $x1)}] [expr {min($b1, $y1)}] [expr {max($a2, $x2)}] [expr {max($b2, $y2)}]]
    } else {
      set boxes($r) [list $x1 $y1 $x2 $y2]
    }
  }
  set pads($net_name) [dict create]
  foreach r [array names boxes] {
    lassign $boxes($r) x1 y1 x2 y2
    for {set bin [expr {$y1 / $bin_h}]} {$bin <= $y2 / $bin_h} {incr bin} {
      dict lappend pads($net_name) $bin $boxes($r)
    }
  }
  set mesh($net_name) [odb::dbSWire_create $net ROUTED]
}

# shapes of a net whose y range comes within gap of y1..y2
proc near_pads {name net_name y1 y2 gap} {
  upvar 1 $name pads
  set near {}
  for {set bin [expr {($y1 - $gap) / $::bin_h}]} {$bin <= ($y2 + $gap) / $::bin_h} {incr bin} {
    if {[dict exists $pads($net_name) $bin]} {
      foreach p [dict get $pads($net_name) $bin] {
        lassign $p px1 py1 px2 py2
        if {$py2 + $gap > $y1 && $py1 - $gap < $y2} {
          lappend near $p
        }
      }
    }
  }
  return [lsort -unique $near]
}

proc boxes_clash {a b gx gy} {
  lassign $a a1 b1 a2 b2
  lassign $b c1 d1 c2 d2
  return [expr {$a1 - $gx < $c2 && $a2 + $gx > $c1 && $b1 - $gy < $d2 && $b2 + $gy > $d1}]
}

# first pass: where a strap takes in a pad of its own net that sticks out of
# it, it widens over the pad's length to cover it, by at least the min step
foreach net_name {VDD VSS} {
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set ext($net_name) [dict create]
  set ext_bins($net_name) [dict create]
  foreach y $rails($net_name) {
    set y1 [expr {max($y - $half_width, [$core yMin])}]
    set y2 [expr {min($y + $half_width, [$core yMax])}]
    set list {}
    foreach p [near_pads pads $net_name $y1 $y2 $sy] {
      lassign $p px1 py1 px2 py2
      if {$py1 >= $y1 && $py2 <= $y2} {
        continue
      }
      set eb [expr {$py1 < $y1 ? min($py1, $y1 - $step) : $y1}]
      set et [expr {$py2 > $y2 ? max($py2, $y2 + $step) : $y2}]
      set e [list $px1 $eb $px2 $et]
      set ok 1
      foreach q [near_pads pads $other $eb $et $sy] {
        if {[boxes_clash $e $q $sx $sy]} { set ok 0; break }
      }
      lappend list [list $p $e $ok]
    }
    dict set ext($net_name) $y $list
  }
}
# extensions of the two nets that come too near each other are both given up
foreach net_name {VDD VSS} {
  foreach y [dict keys $ext($net_name)] {
    foreach item [dict get $ext($net_name) $y] {
      lassign $item p e ok
      if {$ok} {
        lassign $e ex1 ey1 ex2 ey2
        for {set bin [expr {$ey1 / $bin_h}]} {$bin <= $ey2 / $bin_h} {incr bin} {
          dict lappend ext_bins($net_name) $bin $e
        }
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  foreach y [dict keys $ext($net_name)] {
    set list {}
    foreach item [dict get $ext($net_name) $y] {
      lassign $item p e ok
      if {$ok} {
        lassign $e ex1 ey1 ex2 ey2
        foreach q [near_pads ext_bins $other $ey1 $ey2 $sy] {
          if {[boxes_clash $e $q $sx $sy]} { set ok 0; break }
        }
      }
      lappend list [list $p $e $ok]
    }
    dict set ext2($net_name) $y $list
  }
}

# second pass: the strap pieces
set m8_shapes 0
set m8_vias 0
set m8_dropped 0
foreach net_name {VDD VSS} {
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  foreach y $rails($net_name) {
    set y1 [expr {max($y - $half_width, [$core yMin])}]
    set y2 [expr {min($y + $half_width, [$core yMax])}]
    # blocks: shapes of the other net, its kept extensions, and own pads the strap gives up
    set blocks {}
    foreach q [near_pads pads $other $y1 $y2 $sy] {
      lappend blocks [list [expr {[lindex $q 0] - $sx}] [expr {[lindex $q 2] + $sx}]]
    }
    foreach q [near_pads ext_bins $other $y1 $y2 $sy] {
      lappend blocks [list [expr {[lindex $q 0] - $sx}] [expr {[lindex $q 2] + $sx}]]
    }
    # own items: pads inside the strap and extensions, which a piece must hold whole or stay clear of
    set items {}
    foreach p [near_pads pads $net_name $y1 $y2 $sy] {
      lassign $p px1 py1 px2 py2
      if {$py1 >= $y1 && $py2 <= $y2} {
        lappend items [list $px1 $px2 {}]
      }
    }
    foreach item [dict get $ext2($net_name) $y] {
      lassign $item p e ok
      if {$ok} {
        lappend items [list [lindex $e 0] [lindex $e 2] $e]
      } else {
        lappend blocks [list [expr {[lindex $p 0] - $sx}] [expr {[lindex $p 2] + $sx}]]
      }
    }
    set blocks [merge_ranges $blocks]
    # grow blocks until no piece end falls near an own item
    set changed 1
    while {$changed} {
      set changed 0
      foreach item $items {
        lassign $item ix1 ix2
        set a [expr {$ix1 - $sx}]
        set b [expr {$ix2 + $sx}]
        foreach blk $blocks {
          lassign $blk b1 b2
          if {$b1 < $b && $b2 > $a && ($b1 > $a || $b2 < $b)} {
            lappend blocks [list $a $b]
            set blocks [merge_ranges $blocks]
            set changed 1
            break
          }
        }
      }
    }
    # pieces between the blocks
    set pieces {}
    set x $cx_lo
    foreach blk $blocks {
      lassign $blk b1 b2
      if {$b1 > $x} {
        lappend pieces [list $x [expr {min($b1, $cx_hi)}]]
      }
      set x [expr {max($x, $b2)}]
    }
    if {$x < $cx_hi} {
      lappend pieces [list $x $cx_hi]
    }
    # cuts to the M9 straps of this net, on the middle of the strap
    set cy [expr {($y1 + $y2) / 2}]
    foreach piece $pieces {
      lassign $piece x1 x2
      if {$x2 - $x1 < $min_piece} {
        incr m8_dropped
        continue
      }
      set near {}
      for {set bin [expr {$cy / $bin_h - 1}]} {$bin <= $cy / $bin_h + 1} {incr bin} {
        if {[dict exists $cuts($net_name) $bin]} {
          foreach cut [dict get $cuts($net_name) $bin] {
            lassign $cut cx1 cy1 cx2 cy2
            if {$cx2 >= $x1 && $cx1 <= $x2} { lappend near $cut }
          }
        }
      }
      set placed {}
      foreach strap $straps($net_name) {
        lassign $strap mx1 my1 mx2 my2
        if {$my1 > $y1 || $my2 < $y2} {
          continue
        }
        set lo [expr {max($mx1 + $cut_margin, $x1 + $cut_margin) + $cut_width / 2}]
        set hi [expr {min($mx2 - $cut_margin, $x2 - $cut_margin) - $cut_width / 2}]
        if {$hi < $lo} {
          continue
        }
        set n [expr {($hi - $lo) / $cut_pitch + 1}]
        set first [expr {($lo + $hi) / 2 - ($n - 1) * $cut_pitch / 2}]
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
            lappend placed $cx
          }
        }
      }
      # a piece that reaches no strap of its net is left out
      if {![llength $placed]} {
        incr m8_dropped
        continue
      }
      foreach cx $placed {
        odb::dbSBox_create $mesh($net_name) $via89 $cx $cy STRIPE
        incr m8_vias
      }
      odb::dbSBox_create $mesh($net_name) $m8 $x1 $y1 $x2 $y2 STRIPE
      incr m8_shapes
      foreach item $items {
        lassign $item ix1 ix2 e
        if {$e ne "" && $ix1 >= $x1 && $ix2 <= $x2} {
          odb::dbSBox_create $mesh($net_name) $m8 {*}$e STRIPE
          incr m8_shapes
        }
      }
    }
  }
}
puts "pdn: $m8_dropped M8 pieces left out"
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
