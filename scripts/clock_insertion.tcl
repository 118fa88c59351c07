# Run in the router with INSERTION_MODE set, it writes that mode's arrivals at
# every clk_es sink. Run in tclsh on the reports of both modes, it writes the
# table and exits with 1 on a missed limit, 2 on a report it can't read.
# The router side counts the clk_es registers and macro clock pins apart from
# the tree walk and puts that count in the report's closing line; it fails, and
# the tclsh side fails on its report (exit 2), when the walk found other sinks.

set limit_insertion 350.0
set limit_difference 25.0
set limit_skew 80.0

set modes {func_a clk_sys func_b clk_otl}

# measure one mode
# The walk goes down from the mux output through buffers, inverters and hold
# cells, and through every clock gate (a master named ICG*) from its CLK pin on
# to the net of its GCLK pin, so that a flop behind a gate is a sink with its
# own insertion delay. The gate's CLK pin is no sink. Every other input that
# the walk meets is one.
set gates_walked 0
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name ne "CLK"} {
        error "the clock tree reaches the clock gate [$inst getName] at $pin_name, not at CLK"
      }
      incr ::gates_walked
      set gclk [$inst findITerm GCLK]
      if {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
        lappend sinks {*}[tree_sinks [$gclk getNet]]
      }
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The sinks that the walk must find, counted apart from it by the timer: the
# clock pin of every register that clk_es clocks, less the clock gates (which
# the timer counts among its registers as latches), and every clock pin of
# each macro that clk_es clocks (a bank has clk, a register file wclk and
# rclk). Returns a dict of the full pin names with their kind, and the numbers
# of registers, gates, macros and macro clock pins.
proc expected_sinks {} {
  set expected {}
  set registers 0
  set gates 0
  set macros 0
  set macro_pins 0
  foreach pin [all_registers -clock clk_es -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      incr gates
    } elseif {[[$inst getMaster] isBlock]} {
      incr macros
      foreach macro_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $macro_pin is_clock]
            && "clk_es" in [lmap clock [get_property $macro_pin clocks] {get_name $clock}]} {
          dict set expected [get_full_name $macro_pin] macro
          incr macro_pins
        }
      }
    } else {
      dict set expected [get_full_name $pin] register
      incr registers
    }
  }
  return [list $expected $registers $gates $macros $macro_pins]
}

# read one report
proc read_report {file mode} {
  if {![file readable $file]} {
    error "no report $file"
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {![regexp {^mode (\S+) source (\S+) clock clk_es} [lindex $lines 0] -> found source]} {
    error "$file: no header line"
  }
  if {$found ne $mode || $source ne [dict get $::modes $mode]} {
    error "$file: mode $found from $source where $mode from [dict get $::modes $mode] is wanted"
  }
  if {![regexp {^sinks (\d+) expected (\d+) unmatched (\d+)$} [lindex $lines end] -> count expected unmatched]} {
    error "$file: no closing count with the expected count, the report was cut short or is of an old form"
  }
  if {$count != $expected || $unmatched != 0} {
    error "$file: the tree walk found $count sinks where $expected registers and macro clock pins\
      of clk_es are counted apart from it, sinks in one count only: $unmatched"
  }
  set rows {}
  foreach line [lrange $lines 1 end-1] {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]]
        || ![string is double -strict [lindex $line 4]] || [lindex $line 1] ni {register macro}} {
      error "$file: can't read the line '$line'"
    }
    lassign $line pin kind master late early
    if {[dict exists $rows $pin]} {
      error "$file: $pin is listed twice"
    }
    dict set rows $pin [list $kind $master $late $early]
  }
  if {[dict size $rows] != $count || $count == 0} {
    error "$file: [dict size $rows] sinks where the count says $count"
  }
  return $rows
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# the run that writes the table, named by RUN, with the commit and whether
# the work tree held changes
proc run_line {} {
  set run unnamed
  if {[info exists ::env(RUN)] && $::env(RUN) ne ""} {
    set run $::env(RUN)
  }
  if {[catch {exec git rev-parse --short HEAD} commit]} {
    set commit unknown
  }
  if {[catch {exec git status --porcelain} changes]} {
    set tree unknown
  } else {
    set tree [expr {$changes eq "" ? "clean" : "dirty"}]
  }
  return "run $run, commit $commit, work tree $tree"
}

# judge both modes
proc check {file_a file_b table} {
  global limit_insertion limit_difference limit_skew
  set rows_a [read_report $file_a func_a]
  set rows_b [read_report $file_b func_b]
  set missing {}
  foreach pin [dict keys $rows_a] {
    if {![dict exists $rows_b $pin]} {
      lappend missing $pin
    }
  }
  foreach pin [dict keys $rows_b] {
    if {![dict exists $rows_a $pin]} {
      lappend missing $pin
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] sinks are in one mode only, first [lindex $missing 0]"
  }

  set rows {}
  foreach pin [dict keys $rows_a] {
    lassign [dict get $rows_a $pin] kind master late_a early_a
    set late_b [lindex [dict get $rows_b $pin] 2]
    lappend rows [list $pin $kind $late_a $late_b [expr {$late_b - $late_a}]]
  }

  set failures {}
  set summary {}
  foreach {mode column} {func_a 2 func_b 3} {
    set all [lmap row $rows {lindex $row $column}]
    set registers [lmap row $rows {if {[lindex $row 1] ne "register"} continue; lindex $row $column}]
    set macros [lmap row $rows {if {[lindex $row 1] ne "macro"} continue; lindex $row $column}]
    set worst [tcl::mathfunc::max {*}$all]
    set skew [spread $all]
    lappend summary [format "%-7s insertion %6.1f to %6.1f ps, skew %5.1f ps (registers %5.1f ps)" \
      $mode [tcl::mathfunc::min {*}$all] $worst $skew [spread $registers]]
    if {[llength $macros]} {
      lappend summary [format "%-7s macro clock pins %5.1f ps ahead of the mean register (%5.1f to %5.1f ps)" \
        $mode [expr {[mean $registers] - [mean $macros]}] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
    if {$worst > $limit_insertion} {
      lappend failures [format "%s insertion %.1f ps over %.1f ps" $mode $worst $limit_insertion]
    }
    if {$skew > $limit_skew} {
      lappend failures [format "%s skew %.1f ps over %.1f ps" $mode $skew $limit_skew]
    }
  }
  set differences [lmap row $rows {expr {abs([lindex $row 4])}}]
  set largest [tcl::mathfunc::max {*}$differences]
  lappend summary [format "modes   differ by %.1f to %.1f ps at a sink (func_b less func_a, mean %.1f ps)" \
    [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 4}]] [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 4}]] \
    [mean [lmap row $rows {lindex $row 4}]]]
  if {$largest > $limit_difference} {
    lappend failures [format "mode difference %.1f ps over %.1f ps" $largest $limit_difference]
  }
  lappend summary [format "limits  insertion %.0f ps, mode difference %.0f ps, skew %.0f ps" \
    $limit_insertion $limit_difference $limit_skew]

  set count_line [format "clk_es sinks: %d (%d registers, %d macro clock pins), as many as counted apart from\
    the tree walk; late arrival at SS with derates, ps" [llength $rows] \
    [llength [lmap row $rows {if {[lindex $row 1] ne "register"} continue; set row}]] \
    [llength [lmap row $rows {if {[lindex $row 1] ne "macro"} continue; set row}]]]
  set header [format "%-60s %-8s %9s %9s %9s" sink kind func_a func_b difference]
  set channel [open $table w]
  puts $channel [run_line]
  puts $channel $count_line
  puts $channel [join $summary \n]
  puts $channel ""
  puts $channel $header
  foreach row [lsort -real -decreasing -index 2 $rows] {
    puts $channel [format "%-60s %-8s %9.1f %9.1f %9.1f" {*}$row]
  }
  close $channel

  puts $count_line
  puts [join $summary \n]
  puts "\nlatest sinks"
  puts $header
  foreach row [lrange [lsort -real -decreasing -index 3 [lsort -real -decreasing -index 2 $rows]] 0 4] {
    puts [format "%-60s %-8s %9.1f %9.1f %9.1f" {*}$row]
  }
  puts "\nlargest mode differences"
  puts $header
  foreach row [lrange [lsort -real -decreasing -command {apply {{a b} {
      expr {abs([lindex $a 4]) < abs([lindex $b 4]) ? -1 : abs([lindex $a 4]) > abs([lindex $b 4])}}}} $rows] 0 4] {
    puts [format "%-60s %-8s %9.1f %9.1f %9.1f" {*}$row]
  }
  puts "\nearliest sinks"
  puts $header
  foreach row [lrange [lsort -real -increasing -index 2 $rows] 0 4] {
    puts [format "%-60s %-8s %9.1f %9.1f %9.1f" {*}$row]
  }
  return $failures
}

if {[info exists ::env(INSERTION_MODE)]} {
  set mode $::env(INSERTION_MODE)
  source flow/common.tcl
  read_db $::env(LAYOUT)
  set ::clock_tree_built 1
  read_constraints constraints/$mode.sdc
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted"
  } else {
    source flow/settings/cts.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "placement"
  }

  set source [dict get $modes $mode]
  set root [[sta::sta_to_db_pin [get_pins u_clk.u_es_sel.u_cell/Y]] getNet]
  set walked [tree_sinks $root]
  lassign [expected_sinks] expected registers gates macros macro_pins
  set count [llength $walked]
  set names {}
  set extra {}
  foreach iterm $walked {
    set name [get_full_name [timing_pin $iterm]]
    dict set names $name 1
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
  }
  set missed [lmap name [dict keys $expected] {if {[dict exists $names $name]} continue; set name}]
  set unmatched [expr {[llength $extra] + [llength $missed]}]

  set report [open $::env(REPORT) w]
  puts $report "mode $mode source $source clock clk_es parasitics $parasitics gates $::gates_walked"
  foreach iterm $walked {
    set inst [$iterm getInst]
    set pin [timing_pin $iterm]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $report [format "%s %s %s %.2f %.2f" [get_full_name $pin] $kind [[$inst getMaster] getName] $late $early]
  }
  puts $report "sinks $count expected [dict size $expected] unmatched $unmatched"
  close $report
  puts "$mode: $count sinks of clk_es from $source, through $::gates_walked clock gates, written to $::env(REPORT)"
  puts "$mode: counted apart from the walk, $registers registers and $macro_pins clock pins of $macros macros,\
    [dict size $expected] sinks ($gates clock gates clocked by clk_es are not counted)"
  if {$count != [dict size $expected] || $unmatched} {
    set first {}
    if {[llength $extra]} {
      lappend first "first found by the walk only [lindex $extra 0]"
    }
    if {[llength $missed]} {
      lappend first "first missed by the walk [lindex $missed 0]"
    }
    error "the tree walk found $count sinks where [dict size $expected] are counted apart from it\
      ($registers registers and $macro_pins macro clock pins), [llength $extra] found by the walk only,\
      [llength $missed] missed by it[expr {[llength $first] ? ", [join $first {, }]" : ""}]"
  }
} else {
  if {[llength $argv] != 3} {
    puts stderr "usage: tclsh scripts/clock_insertion.tcl FUNC_A.rpt FUNC_B.rpt TABLE.txt"
    exit 2
  }
  if {[catch {check {*}$argv} failures]} {
    puts stderr "clock insertion: $failures"
    exit 2
  }
  if {[llength $failures]} {
    puts "\nFAIL [join $failures {; }]"
    exit 1
  }
  puts "\nPASS insertion, mode difference and skew"
}
