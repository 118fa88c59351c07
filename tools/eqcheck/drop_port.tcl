# Turns an output of the first module of a flat netlist into an inner wire.
lassign $argv port source target
set channel [open $source]
set text [read $channel]
close $channel

# port list
set head [string first ";" $text]
set ports [string range $text 0 $head]
set body [string range $text [expr {$head + 1}] end]
regsub -all "(\[(,\])\\s*$port\\s*(?=\[,)\])" $ports {\1} ports
regsub -all {,\s*,} $ports {,} ports
regsub {\(\s*,} $ports {(} ports
regsub {,\s*\)} $ports {)} ports

# declaration
if {![regsub "\\moutput(\\s\[^;\]*?)\\m$port\\s*;" $body "wire\\1$port;" body]} {
  error "$source has no output $port"
}

set channel [open $target w]
puts -nonewline $channel $ports$body
close $channel
