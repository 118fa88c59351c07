source flow/common.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/settings/metal.tcl

set out $::env(METAL_OUT)
read_def $::env(METAL_START)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the layout"
  }
  return $inst
}

proc pin_net {owner pin} {
  set iterm [[find_instance $owner] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$owner/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# loads of the fix
# The gate ahead of the register reads the source through one inverter. Any
# other structure means the layout is not the one the fix was made for.
set register_input [[find_instance $metal_register] findITerm D]
set gate [[driver [$register_input getNet]] getInst]
set load_pins {}
foreach {signal source} $metal_loads {
  set source_net [pin_net {*}$source]
  set found ""
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set inverter [[driver [$iterm getNet]] getInst]
    if {![string match INV* [[$inverter getMaster] getName]]} {
      continue
    }
    if {[[$inverter findITerm A] getNet] eq $source_net} {
      set found $iterm
    }
  }
  if {$found eq ""} {
    error "no input of [$gate getName] reads [join $source /] through an inverter"
  }
  dict set load_pins $signal $found
  puts "metal: load [$gate getName]/[[$found getMTerm] getName] ([[$gate getMaster] getName]) takes $signal"
}

# spare cells
# A spare is free while its inputs are on its cluster's tie net and its output
# is open. The nearest free spare of each kind is taken, by the sum of its
# distances to the cells it will connect.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

set touched {}
set gaining {}
set used {}
foreach {signal cell connections} $metal_spares {
  set master ${cell}_ASAP7_75t_$spare_flavor
  set points {}
  foreach {pin source} $connections {
    lappend points [centre [find_instance [lindex $source 0]]]
  }
  if {[dict exists $load_pins $signal]} {
    lappend points [centre [[dict get $load_pins $signal] getInst]]
  }
  set best ""
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master
        || [dict exists $used [$inst getName]] || ![is_free $inst]} {
      continue
    }
    lassign [centre $inst] x y
    set distance 0
    foreach point $points {
      set distance [expr {$distance + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $master"
  }
  lappend used [$best getName] $signal
  puts [format "metal: spare %s (%s) serves %s, %.1f um of pin distance" [$best getName] $master $signal \
    [expr {double($best_distance) / $dbu}]]

  # rewiring
  foreach {pin source} $connections {
    set iterm [$best findITerm $pin]
    lappend touched [$iterm getNet]
    $iterm disconnect
    set net [pin_net {*}$source]
    $iterm connect $net
    lappend touched $net
    lappend gaining $net
  }
  set net [odb::dbNet_create $block $signal]
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lappend touched $net
  lappend gaining $net
  if {[dict exists $load_pins $signal]} {
    set iterm [dict get $load_pins $signal]
    lappend touched [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
}
set touched [lsort -unique $touched]

# The edited layout keeps every wire. The pins that each changed net keeps
# tell which of its branches still lead somewhere.
write_def $out/edited.def
# A net that only lost pins needs no new wiring and is held like the rest.
set listing [open $out/changed_nets.txt w]
foreach net $touched {
  puts $listing [list [$net getName] [expr {$net in $gaining ? "route" : "hold"}]]
}
close $listing
set listing [open $out/changed_pins.txt w]
foreach net $touched {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    puts $listing [list [$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
close $listing
set listing [open $out/used_spares.txt w]
foreach {name signal} $used {
  puts $listing [list $name [[[$block findInst $name] getMaster] getName] $signal]
}
close $listing
