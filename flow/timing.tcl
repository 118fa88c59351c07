source flow/settings/common.tcl
source flow/settings/cts.tcl
set_thread_count $threads
set kit $::env(PLATFORM_DIR)
set corner $::env(TIMING_CORNER)
set process [dict get {slow SS fast FF} $corner]
set report $::env(TIMING_REPORT)

# one corner a session
# With both corners loaded, clock latency up to the mux mixes them, and hold at
# the fast corner reads about 20 ps better than sign-off's.
foreach vt $vt_flavors {
  set flavor [dict get {L LVT SL SLVT R RVT} $vt]
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${flavor}_${process}_nldm_*.lib*]] 0]
  }
}
read_liberty $kit/lib/NLDM/$bank_master.lib
read_liberty $kit/lib/NLDM/$regfile_master.lib
set libraries [lmap library [get_libs *] {get_name $library}]
read_db $::env(TIMING_LAYOUT)
set ::clock_tree_built 1
foreach mode $timing_modes {
  set_mode $mode
  read_sdc constraints/$mode.sdc
  define_scene $mode -mode $mode -liberty $libraries
}
read_spef $::env(TIMING_SPEF)

# worst paths by mode
set channel [open $report w]
puts $channel "corner $corner"
foreach mode $timing_modes {
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $mode -sort_by_slack] 0]
    if {$path eq ""} {
      error "no $check path in $mode at the $corner corner"
    }
    puts $channel [format "%-6s %-5s %8.1f ps  %s" $mode $check [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}

close $channel
foreach mode $timing_modes {
  report_checks -path_delay max -scenes $mode -digits 1 >> $report.paths
  report_checks -path_delay min -scenes $mode -digits 1 >> $report.paths
}
