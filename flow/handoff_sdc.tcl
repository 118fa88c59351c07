source flow/common.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set mode $::env(HANDOFF_MODE)
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "build/final/$design.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/final/$design.spef"}]
set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]

read_db $layout
read_spef $spef

# the tree is built, so port budgets are written against the clock's reference pin
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set file $handoff/[expr {[info exists ::env(HANDOFF_NAME)] ? $::env(HANDOFF_NAME) : $design}]_$mode.sdc
write_sdc -no_timestamp $file

# The file holds ps and fF, and write_sdc leaves out set_units, which warns a
# session whose libraries set other units.
set channel [open $file]
set lines [split [read $channel] \n]
close $channel
set first [lsearch -not -regexp $lines {^#}]
set channel [open $file w]
puts -nonewline $channel [join [linsert $lines $first "set_units -time ps -capacitance fF"] \n]
close $channel

# Spare cells carry no logic, so a top-level optimization would sweep them
# away. Each spare left is kept by name.
if {[info exists ::env(HANDOFF_SPARES)]} {
  set listing [open $::env(HANDOFF_SPARES)]
  set spares {}
  foreach line [split [read $listing] \n] {
    if {[llength $line] && ![string match #* $line]} {
      set cell [lindex $line 1]
      if {[[ord::get_db_block] findInst $cell] eq "NULL"} {
        error "spare $cell is not in the layout"
      }
      lappend spares $cell
    }
  }
  close $listing
  set channel [open $file a]
  puts $channel "\n# spare cells left for metal fixes"
  foreach cell $spares {
    puts $channel "set_dont_touch \[get_cells $cell\]"
  }
  close $channel
}
