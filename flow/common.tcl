source flow/settings/common.tcl
source tools/pnr_hooks.tcl
set_thread_count $threads
set kit $::env(PLATFORM_DIR)

# libraries
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/$bank_master.lef
read_lef $kit/lef/$regfile_master.lef

# the cell libraries go first, because the first one read sets the time unit (ps)
foreach vt $vt_flavors {
  set flavor [dict get {L LVT SL SLVT R RVT} $vt]
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${flavor}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $kit/lib/NLDM/$bank_master.lib
read_liberty $kit/lib/NLDM/$regfile_master.lib

# wire estimates
source $kit/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

proc read_constraints {file} {
  # an object query in the SDC that finds nothing is an error here, not a warning
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::unmatched_queries {}
  foreach query $queries {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [strict_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched_queries "QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename strict_$query $query
  }
  if {$status} {
    error "reading $file: $message"
  }
  if {[llength $::unmatched_queries]} {
    foreach query $::unmatched_queries {
      puts "unmatched constraint: $query"
    }
    error "[llength $::unmatched_queries] queries in $file match nothing"
  }
}

proc supply_faults {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $faults
}
