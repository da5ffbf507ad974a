source [file join [file dirname [info script]] .. flow lib libraries.tcl]
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
read_kit $corner
read_verilog $::env(NETLIST)
link_design rtr_port

# the top's drivers and loads at the partition pins, as in the mode constraints
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

read_spef $::env(SPEF)
report_parasitic_annotation

# no clock or case analysis, so every arc of the mux is written in any mode
write_sdf -corner default -divider . -digits 4 -no_timestamp $::env(SDF)
puts "sdf $corner: $::env(SDF)"
