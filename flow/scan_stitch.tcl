# scan stitch
# Each chain takes a strip of the core, cut at equal flop counts from west to
# east, and runs up and down an even number of columns in it, so that it both
# starts and ends at the south edge near its ports. Flops of the smaller clock
# domains close the chain whose strip lies nearest to them, one domain change
# per chain at most.
set block [ord::get_db_block]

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

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      error "scan flop $name is on the exclusion list"
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set domain [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "unclocked"}]
  dict lappend flops $domain [list $inst $x $y]
}

set domains [lsort -command {apply {{a b} {
  expr {[llength [dict get $::flops $b]] - [llength [dict get $::flops $a]]}
}}} [dict keys $flops]]
set main [lindex $domains 0]
foreach domain $domains {
  puts "scan stitch: [llength [dict get $flops $domain]] flops on {$domain}"
}
set total 0
dict for {domain members} $flops {
  incr total [llength $members]
}

proc serpentine {members columns} {
  set members [lsort -integer -index 1 $members]
  set count [llength $members]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 2 [lrange $members $first $last]]
  }
  return $order
}

# strips of the main domain
set core [$block getCoreArea]
set strip_width [expr {([$core xMax] - [$core xMin]) / $scan_chains}]
set tail {}
foreach domain [lrange $domains 1 end] {
  set sum 0
  foreach flop [dict get $flops $domain] {
    incr sum [lindex $flop 1]
  }
  set centre [expr {$sum / [llength [dict get $flops $domain]]}]
  set chain [expr {min($scan_chains - 1, max(0, ($centre - [$core xMin]) / $strip_width))}]
  dict lappend tail $chain {*}[serpentine [dict get $flops $domain] 2]
}

set main_flops [lsort -integer -index 1 [dict get $flops $main]]
set column_width [expr {round($scan_column * [$block getDbUnitsPerMicron])}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {($chain + 1) * $total / $scan_chains - $chain * $total / $scan_chains}]
  set extra [expr {[dict exists $tail $chain] ? [llength [dict get $tail $chain]] : 0}]
  set members [lrange $main_flops $start [expr {$start + $length - $extra - 1}]]
  incr start [expr {$length - $extra}]
  set span [expr {[lindex $members end 1] - [lindex $members 0 1]}]
  set columns [expr {max(2, 2 * round($span / (2.0 * $column_width)))}]
  set order [serpentine $members $columns]
  if {$extra} {
    lappend order {*}[dict get $tail $chain]
  }

  lappend chains $order
}

# A chain ends on a register with a synchronous reset (named *SDFF* by
# synthesis), so that scan_out is known after reset in functional mode. A
# chain of data registers alone trades its last register for the nearest
# reset register of another chain, which keeps the lengths equal.
proc resettable {flop} {
  string match {*SDFF*} [[lindex $flop 0] getName]
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set index [expr {[llength $order] - 1}]
  while {$index >= 0 && ![resettable [lindex $order $index]]} {
    incr index -1
  }
  if {$index < 0} {
    set last [lindex $order end]
    set best ""
    for {set donor 0} {$donor < $scan_chains} {incr donor} {
      if {$donor == $chain} {
        continue
      }
      set donor_order [lindex $chains $donor]
      set main_length [expr {[llength $donor_order] - ([dict exists $tail $donor] ? [llength [dict get $tail $donor]] : 0)}]
      for {set position 0} {$position < $main_length - 1} {incr position} {
        set flop [lindex $donor_order $position]
        if {![resettable $flop]} {
          continue
        }
        set distance [expr {abs([lindex $flop 1] - [lindex $last 1]) + abs([lindex $flop 2] - [lindex $last 2])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $donor $position]
        }
      }
    }
    if {$best eq ""} {
      error "scan stitch: no register with a reset to end chain $chain on"
    }
    lassign $best distance donor position
    set donor_order [lindex $chains $donor]
    set flop [lindex $donor_order $position]
    lset chains $donor [lreplace $donor_order $position $position $last]
    set order [lreplace $order end end $flop]
    set index [expr {[llength $order] - 1}]
    puts "scan stitch: chain $chain takes [[lindex $flop 0] getName] from chain $donor to end on"
  }
  lset chains $chain [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# connect
set chain 0
foreach order $chains {
  set term [$block findBTerm "scan_in\[$chain\]"]
  set previous [$term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $term connect $previous
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low. Once the chain takes the port over, the tie and
  # the buffers behind it drive nothing and are removed.
  set term [$block findBTerm "scan_out\[$chain\]"]
  set net [$term getNet]
  $term disconnect
  $term connect $previous
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || ($driver ne "" && ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]])} {
      break
    }
    set next NULL
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
  puts "scan stitch: chain $chain, [llength $order] flops"
  incr chain
}
