source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/2_pdn.odb
read_corners {SS FF}
read_constraints $sdc_dir/fast.sdc
apply_derates
source $flow_dir/lib/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# wirelength placement for the chain order
global_placement -density $place_density
write_db $out_dir/3_1_global.odb

scan_stitch $scan_chains 10.0 $out_dir/scan_chains.txt
write_db $out_dir/3_2_scan.odb

# ports buffered, then slew, capacitance and fanout repaired. The case on
# scan_en is lifted for both, because buffer_ports skips an input under a
# case and scan_en switches in shift, and its 5,500 loads would stay on one
# net that the router struggles with
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
write_db $out_dir/3_4_repair.odb

# setup on ideal clocks, where the fast corner adds nothing but sizes
repair_timing -setup -setup_margin $place_setup_margin -max_utilization $max_utilization
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $out_dir/3_5_timing.odb

# spares
set spare_masters {INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R}
place_spares $spare_masters 6

detailed_placement
optimize_mirroring
check_legal
write_db $out_dir/3_place.odb

write_figures $out_dir/place.txt [utilization_figures [core_area_um2]]
