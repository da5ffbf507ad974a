source [file join [file dirname [info script]] .. flow $::env(LEVEL) setup.tcl]
set_thread_count $::env(THREADS)

read_db $::env(ODB)

# physical cells carry no function and have no simulation model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
puts "netlist: $::env(NETLIST)"

# placement estimates written as SPEF, so figures from it are estimates
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  # the partition's timing model is left out, since wires need no cell views
  foreach lib [liberty_files SS] {
    read_liberty $lib
  }
  source $flow_dir/lib/rc.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement -spef_file $::env(SPEF)
  puts "estimated parasitics: $::env(SPEF)"
}
