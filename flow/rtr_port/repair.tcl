set mode $::env(MODE)
set corner $::env(CORNER)
source [file join [file dirname [info script]] setup.tcl]

# one corner a session, because with both loaded the forwarded clock's latency
# mixes them and phytx hold reads 240 ps worse than at either corner
read_db $::env(INPUT_ODB)
read_timing $corner
source $flow_dir/lib/rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# constraints only now, since port delays count from the built tree's mean arrival
set ::clock_tree_built 1
read_constraints $sdc_dir/$mode.sdc
apply_derates
set_propagated_clock [all_clocks]

# in shift, hold scan_en at the scan flops alone and refer scan_in to the mean
# arrival of every register, gated ones included, as sign-off does, because
# OpenSTA passes no clock through a gate with SE at 1 and would leave the FIFO
# rows behind the gates without hold repair
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"]] {
    if {[string match */SE [get_full_name $pin]]} {
      lappend scan_enables $pin
    }
  }
  set_case_analysis 1 $scan_enables
  set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 -add_delay [get_ports scan_in*]
}
estimate_parasitics -placement
report_corner_slacks "$mode $corner before"

# setup at the slow corner, hold at both
if {$corner eq "SS"} {
  repair_design
  if {$mode ne "shift"} {
    repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $max_utilization
  }
}
# free the delay cells for hold repair alone, because each phyrx input needs
# about 250 ps at SS (its budget counts from rx_clk at the pin) and would
# otherwise take eight or more buffers
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization -max_buffer_percent 40
set_dont_use [get_lib_cells $hold_cells]

detailed_placement
check_legal
estimate_parasitics -placement
report_corner_slacks "$mode $corner"
write_db $::env(OUTPUT_ODB)
