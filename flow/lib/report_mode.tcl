set mode $::env(MODE)
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]

set corner SS
set report_dir $out_dir
set name timing_$mode
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  set report_dir $::env(REPORT_DIR)
  set name timing_${mode}_$corner
}
file mkdir $report_dir

read_db $::env(ODB)
read_timing $corner
source $flow_dir/lib/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# routed timing on extracted parasitics, port delays counted from the tree
set routed [info exists ::env(SPEF)]
if {$routed} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}
read_constraints $sdc_dir/$mode.sdc
apply_derates
if {$routed} {
  set_propagated_clock [all_clocks]
}

report_timing_classes $mode $report_dir/$name.tsv
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/$name.rpt
report_tns > $report_dir/${name}_tns.rpt
report_worst_slack -max >> $report_dir/${name}_tns.rpt
if {$routed} {
  report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/${name}_hold.rpt
  report_tns -min >> $report_dir/${name}_tns.rpt
  report_worst_slack -min >> $report_dir/${name}_tns.rpt
  report_clock_skew -setup -digits 1 > $report_dir/${name}_skew.rpt
  report_clock_latency -include_internal_latency -digits 1 >> $report_dir/${name}_skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${name}_electrical.rpt
}
