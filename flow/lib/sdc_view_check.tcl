source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]

set output $::env(OUTPUT)

read_db $::env(ODB)
read_timing SS
read_spef $::env(SPEF)

# a fresh session without the project's constraints or the arrival helper
sta::redirect_string_begin
set failed [catch {read_sdc $output} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
  puts "SDC VIEW FAIL $output: $message"
  exit 1
}
set warnings [lsearch -all -inline -regexp -nocase [split $log "\n"] {warning|error}]
if {[llength $warnings] > 0} {
  puts "SDC VIEW FAIL $output: [llength $warnings] warning lines on reading it back, the first: [lindex $warnings 0]"
  exit 1
}

set figures [dict create \
  clocks [lsort [lmap clock [all_clocks] {get_name $clock}]] \
  setup_ps [format %.2f [sta::worst_slack -max]] \
  hold_ps [format %.2f [sta::worst_slack -min]] \
  tns_ps [format %.2f [sta::total_negative_slack -max]]]

set handle [open $output.figures]
set written [dict create]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign [split $line "\t"] key value
  dict set written $key $value
}
close $handle

set differences {}
dict for {key value} $figures {
  if {![dict exists $written $key]} {
    lappend differences "$key missing from $output.figures"
  } elseif {[dict get $written $key] ne $value} {
    lappend differences "$key [dict get $written $key] written, $value read back"
  }
}
if {[llength $differences] > 0} {
  puts "SDC VIEW FAIL $output: [join $differences {; }]"
  exit 1
}
puts "SDC VIEW PASS $output: clocks [dict get $figures clocks], setup [dict get $figures setup_ps] ps, hold [dict get $figures hold_ps] ps"
