source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/top_timing.tcl
source $flow_dir/lib/scan_timing.tcl

set mode $::env(MODE)

# hold at FF after the setup repair at global route, which sizes and buffers
# on the slow corner alone
read_db $out_dir/5_1_grt.odb
read_corners FF
source $flow_dir/lib/rc.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
if {![grt::have_routes]} {
  error "grt hold $mode: 5_1_grt.odb holds no global routing guides"
}
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $sdc_dir/$mode.sdc
apply_derates
implementation_margins $mode
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  time_gated_scan_rows
}

report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/grt_hold_$mode.rpt
set figures [dict create]
dict set figures grt_hold_${mode}_FF_ps [format %.1f [sta::worst_slack -min]]
dict set figures grt_hold_${mode}_FF_tns_ps [format %.1f [sta::total_negative_slack -min]]
write_figures $out_dir/grt_hold_$mode.txt $figures
