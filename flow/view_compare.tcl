# Run in the router with COMPARE_SIDE set to flat, it times the routed layout
# in one mode and corner and picks the ports. With COMPARE_SIDE set to model,
# it times the same ports through that mode and corner's timing model. Run in
# tclsh on the result folder, it writes the table.

set groups {
  west {wr_*}
  east {rq_*}
  apb {paddr[*] psel penable pwrite pwdata[*]}
}
set read_outputs {rd_*}
set modes {func_a func_b shift}
set corners {slow typical fast}

proc value {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# One path of a text report. The setup is counted from the capture edge at the
# clock port and the clock-to-output from the launch edge there, so that the
# flat figures leave out the port budgets and their reference pins.
proc path_figures {text} {
  regexp -line {^Startpoint: (\S+)} $text -> start
  set split [string first "data arrival time" $text]
  set launch [string range $text 0 $split]
  set capture [string range $text $split end]
  set edge_line {^\s*\S+\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)}
  set figures [dict create start $start]
  regexp -line $edge_line $launch -> time
  dict set figures launch_edge $time
  foreach {-> time pin direction} [regexp -all -inline -line {^\s*\S+\s+(-?[\d.]+) [\^v] (\S+) \((in|out)\)} $launch] {
    if {$direction eq "out"} {
      dict set figures output $pin
      dict set figures output_arrival $time
    } elseif {$pin eq $start} {
      dict set figures input_arrival $time
    } elseif {![dict exists $figures clock_port]} {
      dict set figures clock_port $pin
    }
  }
  if {[regexp -line $edge_line $capture -> time]} {
    dict set figures capture_edge $time
  }
  regexp -line {^\s*(-?[\d.]+)\s+slack} $capture -> slack
  dict set figures slack $slack
  return $figures
}

proc worst_path {args} {
  with_output_to_variable text {report_checks -path_delay max -format full_clock_expanded -digits 2 {*}$args}
  if {![regexp {Startpoint:} $text]} {
    error "no path [join $args]"
  }
  return [path_figures $text]
}

proc port_time {port kind} {
  if {$kind eq "setup"} {
    set figures [worst_path -from [get_ports $port] -to [all_registers -data_pins]]
    return [expr {[dict get $figures capture_edge] - [dict get $figures input_arrival] - [dict get $figures slack]}]
  }
  set figures [worst_path -to [get_ports $port]]
  return [expr {[dict get $figures output_arrival] - [dict get $figures launch_edge]}]
}

if {[info exists ::env(COMPARE_SIDE)]} {
  source flow/settings/common.tcl
  set_thread_count [value THREADS $threads]
  set mode $::env(COMPARE_MODE)
  set corner [value COMPARE_CORNER slow]
  set views [value VIEW_DIR build/views]
  set results [value COMPARE_DIR $views/compare]
  file mkdir $results
  set flat_file $results/flat_${mode}_$corner.txt

  if {$::env(COMPARE_SIDE) eq "flat"} {
    set kit $::env(PLATFORM_DIR)
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach vt $vt_flavors {
      set flavor [dict get {L LVT SL SLVT R RVT} $vt]
      foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${flavor}_${process}_nldm_*.lib*]] 0]
      }
    }
    read_liberty $kit/lib/NLDM/$bank_master.lib
    read_liberty $kit/lib/NLDM/$regfile_master.lib
    read_db [value LAYOUT build/final/$design.odb]
    set spef [value SPEF build/final/$design.spef]
    read_spef $spef

    # the constraints that the model was written from
    set ::clock_tree_built 1
    read_sdc $views/constraints/$mode.sdc
    read_spef $spef

    # worst port of each group
    set picks {}
    dict for {group pattern} $groups {
      set figures [worst_path -from [get_ports $pattern] -to [all_registers -data_pins]]
      lappend picks [list $group [dict get $figures start] [dict get $figures clock_port] setup]
    }
    set figures [worst_path -to [get_ports $read_outputs]]
    lappend picks [list read [dict get $figures output] [dict get $figures clock_port] clock_to_output]

    set flat [lmap pick $picks {port_time [lindex $pick 1] [lindex $pick 3]}]

    # without uncertainty, then without derates too
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    set certain [lmap pick $picks {port_time [lindex $pick 1] [lindex $pick 3]}]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    foreach master [list $bank_master $regfile_master] {
      set_timing_derate -early -cell_delay 1.0 [get_lib_cells */$master]
      set_timing_derate -late -cell_delay 1.0 [get_lib_cells */$master]
    }
    set bare [lmap pick $picks {port_time [lindex $pick 1] [lindex $pick 3]}]

    set channel [open $flat_file w]
    foreach clock {clk_sys clk_otl pclk scan_clk} {
      puts $channel "period $clock [get_property [get_clocks $clock] period]"
    }
    foreach pick $picks time $flat certain_time $certain bare_time $bare {
      puts $channel [format "%s %s %s %s %.2f %.2f %.2f" {*}$pick $time $certain_time $bare_time]
    }
    close $channel
  } else {
    # the model as a block in a wrapper with the same ports
    set channel [open [value COMPARE_NETLIST build/final/$design.v]]
    set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?\w+;} [read $channel]]
    close $channel
    set names [lmap line $declarations {string trimright [lindex $line end] \;}]
    set wrapper $results/wrapper.v
    set channel [open $wrapper w]
    puts $channel "module ${design}_top ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $design block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_liberty $views/${design}_${mode}_$corner.lib
    read_verilog $wrapper
    link_design ${design}_top

    # Clocks are propagated from the ports. As ideal clocks, the model's clock
    # tree path would be taken off its arcs.
    set channel [open $flat_file]
    set flat [split [string trim [read $channel]] \n]
    close $channel
    foreach line $flat {
      if {[lindex $line 0] eq "period"} {
        create_clock -name [lindex $line 1] -period [lindex $line 2] [get_ports [lindex $line 1]]
      }
    }
    set_propagated_clock [all_clocks]
    set_load 10 [all_outputs]

    set channel [open $results/model_${mode}_$corner.txt w]
    foreach line $flat {
      lassign $line group port clock kind
      if {$kind eq "setup"} {
        set_input_delay 0 -clock $clock [get_ports $port]
      } elseif {$kind eq "clock_to_output"} {
        set_output_delay 0 -clock $clock [get_ports $port]
      } else {
        continue
      }
      puts $channel [format "%s %s %s %s %.2f" $group $port $clock $kind [port_time $port $kind]]
    }
    close $channel
  }
} else {
  if {[llength $argv] != 2} {
    puts stderr "usage: tclsh flow/view_compare.tcl RESULTS TABLE"
    exit 2
  }
  lassign $argv results table
  set rows {}
  foreach corner $corners {
    foreach mode $modes {
      set flat_file $results/flat_${mode}_$corner.txt
      set model_file $results/model_${mode}_$corner.txt
      foreach file [list $flat_file $model_file] {
        if {![file exists $file]} {
          puts stderr "view compare: $file is missing"
          exit 1
        }
      }
      set channel [open $model_file]
      set model {}
      foreach line [split [string trim [read $channel]] \n] {
        dict set model [lindex $line 1] [lindex $line 4]
      }
      close $channel
      set channel [open $flat_file]
      foreach line [split [string trim [read $channel]] \n] {
        if {[lindex $line 0] eq "period"} {
          continue
        }
        lassign $line group port clock kind flat certain bare
        if {![dict exists $model $port]} {
          puts stderr "view compare: $port of $mode at $corner has no model figure"
          exit 1
        }
        set modelled [dict get $model $port]
        lappend rows [format "%-6s %-7s %-5s %-15s %-8s %-15s %8.1f %8.1f %8.1f %8.1f %8.1f" \
          $mode $corner $group $port $clock $kind $flat $certain $bare $modelled [expr {$modelled - $flat}]]
      }
      close $channel
    }
  }
  if {![llength $rows]} {
    puts stderr "view compare: no results in $results"
    exit 1
  }
  set header [format "%-6s %-7s %-5s %-15s %-8s %-15s %8s %8s %8s %8s %8s" \
    mode corner group port clock figure flat certain bare model model-flat]
  set text [join [list \
    "Worst port of each group in ps. The setup counts from the capture edge at the clock port, the clock-to-output from the launch edge there." \
    "flat is the routed layout with its SPEF and the mode's constraints, certain the same without clock uncertainty, bare without derates too." \
    "" $header {*}$rows] \n]
  set channel [open $table w]
  puts $channel $text
  close $channel
  puts $text
}
