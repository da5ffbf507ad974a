set mode $::env(MODE)
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]

read_db $::env(ODB)
read_timing SS
read_constraints $sdc_dir/$mode.sdc
apply_derates
source $flow_dir/lib/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

report_timing_classes $mode $out_dir/timing_$mode.tsv
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/timing_$mode.rpt
report_tns > $out_dir/timing_${mode}_tns.rpt
report_worst_slack -max >> $out_dir/timing_${mode}_tns.rpt
