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
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $macro_cut_pitch

pdngen -failed_via_report build/floorplan/$design.failed_vias.rpt

# M8 straps
# The grid builder will not stack vias through M8 straps of its own, so the
# M8 straps are drawn here, in the gaps between the rails where no stack lands,
# and joined to the M9 straps of their net at each crossing. They stop short
# of the macros, whose M4 stacks land on M8 too.
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set via89 [$tech findVia VIA89]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set half_width [expr {round($m8_width * $dbu / 2.0)}]
set clearance [expr {round($m8_macro_clearance * $dbu)}]
set cut_pitch [expr {round($v8_cut_pitch * $dbu)}]
set cut_width [[$via89 getBBox] getDX]

set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps($net_name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set mesh($net_name) [odb::dbSWire_create $net ROUTED]
}

set gaps [expr {([$core yMax] - [$core yMin]) / $row_height}]
set m8_straps 0
set m8_vias 0
for {set gap 0} {$gap < $gaps} {incr gap $m8_row_step} {
  set net_name [expr {($gap / $m8_row_step) % 2 ? "VSS" : "VDD"}]
  set y [expr {[$core yMin] + $gap * $row_height + $row_height / 2}]
  set y1 [expr {$y - $half_width}]
  set y2 [expr {$y + $half_width}]
  set spans [list [list [$core xMin] [$core xMax]]]
  foreach keepout $keepouts {
    lassign $keepout kx1 ky1 kx2 ky2
    if {$ky2 <= $y1 || $ky1 >= $y2} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span sx1 sx2
      if {$kx1 > $sx1} {
        lappend cut [list $sx1 [expr {min($sx2, $kx1)}]]
      }
      if {$kx2 < $sx2} {
        lappend cut [list [expr {max($sx1, $kx2)}] $sx2]
      }
    }
    set spans $cut
  }
  foreach span $spans {
    lassign $span x1 x2
    if {$x2 - $x1 < $dbu} {
      continue
    }
    odb::dbSBox_create $mesh($net_name) $m8 $x1 $y1 $x2 $y2 STRIPE
    incr m8_straps
    foreach strap $straps($net_name) {
      lassign $strap mx1 my1 mx2 my2
      if {$mx1 < $x1 || $mx2 > $x2 || $my1 > $y1 || $my2 < $y2} {
        continue
      }
      set cuts [expr {($mx2 - $mx1 - $cut_width) / $cut_pitch + 1}]
      set first [expr {($mx1 + $mx2) / 2 - ($cuts - 1) * $cut_pitch / 2}]
      for {set i 0} {$i < $cuts} {incr i} {
        odb::dbSBox_create $mesh($net_name) $via89 [expr {$first + $i * $cut_pitch}] $y STRIPE
        incr m8_vias
      }
    }
  }
}
puts "pdn: $m8_straps M8 straps, $m8_vias V8 cuts"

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
