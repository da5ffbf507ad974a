source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]

set corner $::env(CORNER)
set views $out_dir/views
file mkdir $views

read_db $::env(ODB)
read_timing $corner
source $flow_dir/lib/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# views from the routed tree and its parasitics, so that clock arrival
# through the transmit mux is in the arcs
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}
read_constraints $::env(SDC)
if {[info exists ::env(SPEF)]} {
  set_propagated_clock [all_clocks]
}

# core_clk at the slew that the top's trunk gives at the partition pins (the
# largest of the four on the routed top of release 1.0), because at an ideal
# edge the test mux behind the pin is 12.8 ps faster at SS and the top's tree
# was balanced that much early. A transition adds no delay of its own, as a
# driving cell would
if {$design eq "rtr_port"} {
  set_input_transition [dict get {SS 70.0 TT 60.6 FF 56.2} $corner] [get_ports core_clk]
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# the forwarded clock leaves as a clock, not as data of either edge
if {$design eq "rtr_port"} {
  exec python3 $flow_dir/lib/clock_output_arcs.py $views/${design}_$corner.lib tx_clk
}
