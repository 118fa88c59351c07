# scan swap
# Every plain flop outside the clock mux and the synchronizers is rebuilt as
# its scan twin, because the twin has more pins and cannot be swapped in place.
# SE goes to scan_en now, SI stays open until the stitch.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_term [$block findBTerm scan_en]
set scan_en_net [$scan_en_term getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en_net
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(\w+?)(_ASAP7_75t_\w+)$} $master_name -> base flavor]} {
    continue
  }
  if {![string match {*DFF*} $base] && ![string match {SDF*} $base]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded || ![dict exists $scan_map $base]} {
    dict incr kept $master_name
    continue
  }
  set twin [$db findMaster "[dict get $scan_map $base]$flavor"]
  if {$twin eq "NULL"} {
    error "no scan twin [dict get $scan_map $base]$flavor for $name"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_en_net
  incr swapped
}

puts "scan swap: $swapped flops swapped"
dict for {master count} $kept {
  puts "scan swap: $count $master left as they are"
}
