source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/top_timing.tcl
source $flow_dir/lib/scan_timing.tcl
source [file join [file dirname [info script]] hold_guard.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
# the session's name in file names and figures: the mode, or again_MODE for
# the repair after a full reroute
set label $mode
if {[info exists ::env(LABEL)]} {
  set label $::env(LABEL)
}

# hold at FF after the setup repair at global route, which sizes and buffers
# on the slow corner alone, then fast mode at SS judged in a session of its own
read_db $::env(INPUT_ODB)
read_corners $corner
source $flow_dir/lib/rc.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# This OpenROAD can stop the incremental route after the repair with GRT-0183
# (heap underflow in 3D maze routing) on a net that the repair made, and a full
# route in the same session then fails too. The repaired placement is written
# with a mark instead, and a session of its own routes it from the start.
set reroute [expr {[info exists ::env(REROUTE)] && $::env(REROUTE)}]
if {$reroute} {
  global_route -allow_congestion -congestion_report_file $out_dir/congestion_hold_$label.rpt
} else {
  global_route -start_incremental
  if {![grt::have_routes]} {
    error "grt hold $mode $corner: [file tail $::env(INPUT_ODB)] holds no global routing guides"
  }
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

# after a full reroute, fast mode at SS writes the setup slacks and the hold
# cells for the next round
if {$corner eq "SS" && [info exists ::env(SLACKS)]} {
  write_setup_slacks $::env(SLACKS)
  write_costly_hold_cells $out_dir/costly_hold_$::env(SLACKS).txt
  exit
}

# fast mode at SS judged only, with FIGURES naming the file for the ECO's result
if {$corner eq "SS"} {
  set figures_path $out_dir/grt_hold_${mode}_SS.txt
  if {[info exists ::env(FIGURES)]} {
    set figures_path $::env(FIGURES)
  }
  judge_hold_guard "hold guard [file tail $::env(INPUT_ODB)]" $figures_path
  exit
}

set figures [dict create]
if {$reroute} {
  dict set figures grt_hold_${label}_rerouted 1
} else {
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/grt_hold_${label}_before.rpt
  dict set figures grt_hold_${label}_FF_before_ps [format %.1f [sta::worst_slack -min]]
  dict set figures grt_hold_${label}_FF_before_tns_ps [format %.1f [sta::total_negative_slack -min]]

  # the phy nets take no hold cell, as in the repair after the tree
  set phy_nets [get_nets {phyrx_* phytx_* rx_clk_* tx_clk_*}]
  set_dont_touch $phy_nets
  if {[info exists ::env(REMOVE_HOLD)] && $::env(REMOVE_HOLD) ne ""} {
    remove_hold_cells $::env(REMOVE_HOLD)
  }
  unset_dont_use [get_lib_cells $hold_cells]
  guarded_hold_repair $hold_margin -max_buffer_percent 10
  set_dont_use [get_lib_cells $hold_cells]
  detailed_placement -max_displacement {2000 400}
  # congestion is allowed, as in the ECO, because the incremental route on the
  # guides read back from the database reported it (GRT-0116) although global
  # route itself ended without overflow
  set stopped [catch {global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion_hold_$label.rpt} message]
  unset_dont_touch $phy_nets
  if {$stopped} {
    if {![string match "*GRT-0183*" $message]} {
      error $message
    }
    puts "grt hold $label: incremental route stopped ($message), the repaired placement goes to a full route"
    check_legal
    write_db $::env(OUTPUT_ODB)
    write_figures $out_dir/grt_hold_$label.txt $figures
    set handle [open $::env(OUTPUT_ODB).reroute w]
    close $handle
    exit
  }
}
check_legal
write_db $::env(OUTPUT_ODB)

estimate_parasitics -global_routing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/grt_hold_$label.rpt
set hold [sta::worst_slack -min]
dict set figures grt_hold_${label}_FF_ps [format %.1f $hold]
dict set figures grt_hold_${label}_FF_tns_ps [format %.1f [sta::total_negative_slack -min]]
if {$reroute} {
  set handle [open $out_dir/grt_hold_$label.txt]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign [split $line "\t"] key value
    if {![dict exists $figures $key]} {
      dict set figures $key $value
    }
  }
  close $handle
}
write_figures $out_dir/grt_hold_$label.txt $figures
# a session routed from the start is repaired again in the next round, when
# one follows
set repair_follows [expr {[info exists ::env(REPAIR_FOLLOWS)] && $::env(REPAIR_FOLLOWS)}]
if {$hold < 0.0 && !($reroute && $repair_follows)} {
  error [format "grt hold %s: hold at FF %.1f ps after repair, below 0 before the detailed route" $label $hold]
}
