source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/top_timing.tcl

set mode $::env(MODE)
set corner $::env(CORNER)

# one mode and one corner a session, as sign-off times them
read_db $out_dir/6_final.odb
read_corners $corner
read_spef -corner $corner $out_dir/6_final.spef
set ::clock_tree_built 1
read_constraints $sdc_dir/$mode.sdc
apply_derates
set_propagated_clock [all_clocks]

set prefix $out_dir/final_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
report_clock_skew -setup -include_internal_latency -digits 1 > $prefix.skew.rpt

set figures [slack_figures]
if {[llength [get_clocks -quiet core_clk]] > 0} {
  lassign [core_clock_figures $corner] latency skew log
  dict set figures core_clk_insertion_ps $latency
  dict set figures core_clk_skew_ps $skew
  set handle [open $prefix.clock.rpt w]
  puts $handle $log
  close $handle
}
write_figures $prefix.txt $figures
