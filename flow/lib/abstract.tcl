source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]

set corner $::env(CORNER)
set views $out_dir/views
file mkdir $views

read_db $::env(ODB)
read_timing $corner
read_constraints $::env(SDC)
source $flow_dir/lib/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
