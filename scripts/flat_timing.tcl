set report $::env(REPORT)
source [file join [file dirname [info script]] flat_load.tcl]

# ideal clocks on placed databases, which have no tree
set clocks ideal
if {$::env(PROPAGATED) eq "1"} {
  set_propagated_clock [all_clocks]
  set clocks propagated
}

# results
set setup [worst_slack -max]
set hold [worst_slack -min]
set handle [open $report w]
puts $handle "flat timing of drammen_rtr, mode $mode, corner $corner, parasitics $parasitics, clocks $clocks"
puts $handle "top netlist $::env(TOP_NETLIST)"
puts $handle "partition netlist $::env(PORT_NETLIST)"
close $handle
report_tns -max >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 >> $report
puts [format "FLAT %s %s setup %.1f hold %.1f parasitics %s clocks %s" $mode $corner $setup $hold $parasitics $clocks]
