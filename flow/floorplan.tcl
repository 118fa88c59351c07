source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl

read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# outline
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set core_target [expr {($std_area + $macro_area) * 100.0 / $core_utilization}]
set rows [expr {round(sqrt($core_target / $aspect_ratio) / $row_height)}]
set sites [expr {round($rows * $row_height * $aspect_ratio / $site_width)}]
puts [format "outline: %.1f %% of this netlist would give %d rows of %d sites" $core_utilization $rows $sites]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $kit/openRoad/make_tracks.tcl

# data banks
# Each pair faces its channel, A to the west turned R180 and B to the east
# mirrored MX, so the pins of both look into the channel and the clock,
# address and control pins come to the south end.
set banks [get_cells -filter "ref_name == $bank_master" *]
set bank_cell [[ord::get_db] findMaster $bank_master]
set bank_width [expr {double([$bank_cell getWidth]) / $dbu}]
set bank_height [expr {double([$bank_cell getHeight]) / $dbu}]
set channel [expr {($core_width - 2 * $bank_edge - 3 * $bank_gap - 8 * $bank_width) / 4.0}]

# place_macro moves a macro up by up to one M4 pitch to put its pins on the
# tracks, so the banks are asked for one pitch low to stay inside the core
set m4_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set bank_y [expr {$core_y1 - $bank_height - $m4_pitch}]
foreach bank $banks {
  set name [get_full_name $bank]
  if {![regexp {u_bank_([ab])} $name -> side] || ![regexp {(\d+)} $name -> pair]} {
    error "bank $name does not name its side and pair"
  }
  set pair_x [expr {$core_x0 + $bank_edge + $pair * (2 * $bank_width + $channel + $bank_gap)}]
  if {$side eq "a"} {
    place_macro -macro_name $name -location [list $pair_x $bank_y] -orientation R180
  } else {
    place_macro -macro_name $name -location [list [expr {$pair_x + $bank_width + $channel}] $bank_y] -orientation MX
  }
}
set bank_y [expr {double([[[$block findInst [get_full_name [lindex $banks 0]]] getBBox] yMin]) / $dbu}]

# two-port macros
# They stand on the south edge with their control pins to the north, the
# write side's turned to face east and the read side's to face west.
set regfiles [get_cells -filter "ref_name == $regfile_master" *]
foreach regfile $regfiles {
  set name [get_full_name $regfile]
  set slot ""
  foreach {pattern fraction} $regfile_slots {
    if {[string match "*$pattern*" $name]} {
      set slot $fraction
    }
  }
  if {$slot eq ""} {
    error "two-port macro $name has no slot"
  }
  set width [expr {double([[[ord::get_db] findMaster $regfile_master] getWidth]) / $dbu}]
  set x [expr {$core_x0 + $slot * $core_width - $width / 2.0}]
  set orientation [expr {$slot < 0.5 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $core_y0] -orientation $orientation
}

# rows, halos and taps
# The halo is wider on the pin edges, so that the routes of the 267 pins of a
# bank or the 210 of a two-port macro have room to leave the edge.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $pin_edge_halo \
  -halo_width_y $macro_halo

# pins
# The data buses keep to the edges below the banks, and the rest to the middle
# of the south edge, with clk_sys and clk_otl on adjacent tracks at the centre.
# The placer chose the tracks for release 1.0's netlist, and the top takes
# each release in place of the last one, so every pin stands where release
# 1.2 had it, from a table of that layout.
source flow/settings/pins.tcl
set placed {}
foreach {name layer x y width height} $pin_table {
  if {[llength [get_ports -quiet $name]] != 1} {
    error "pin $name of the table is no port of the netlist"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
    -force_to_die_boundary
  lappend placed $name
}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed} {
    error "port [get_full_name $port] has no place in the pin table"
  }
}
puts "pins: [llength $placed] placed from the table"

# scan flops
source flow/scan_swap.tcl

# summary
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, channel %.3f um" \
  $core_width $core_height $die_width $die_height $channel]
puts [format "utilization: %.2f %% (cells %.1f um2, macros %.1f um2)" \
  [expr {100.0 * ($std_area + $macro_area) / ($core_width * $core_height)}] $std_area $macro_area]

# figures for the floorplan check
set report [open build/floorplan/$design.outline.rpt w]
puts $report [format "netlist_cell_area %.3f" $std_area]
puts $report [format "netlist_macro_area %.3f" $macro_area]
puts $report [format "channel_width %.3f" $channel]
close $report

write_db build/floorplan/$design.odb
write_def build/floorplan/$design.def
