source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]

set mode $::env(MODE)
set output $::env(OUTPUT)
file mkdir [file dirname $output]

read_db $::env(ODB)
read_timing SS
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]

# port delays go out against the reference pins that the arrival helper
# chose at SS, so the file stands without the helper
write_sdc -no_timestamp -digits 4 $output

# figures that the read-back session must reproduce
write_figures $output.figures [dict create \
  clocks [lsort [lmap clock [all_clocks] {get_name $clock}]] \
  setup_ps [format %.2f [sta::worst_slack -max]] \
  hold_ps [format %.2f [sta::worst_slack -min]] \
  tns_ps [format %.2f [sta::total_negative_slack -max]]]
