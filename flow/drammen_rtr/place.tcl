source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/2_pdn.odb
read_timing SS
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

global_placement -incremental -timing_driven -routability_driven -density $place_density
write_db $out_dir/3_3_timing.odb

# Ports buffered, then slew, capacitance and fanout repaired. The phy ports
# run straight to the partitions' own port buffers, so they get none here.
estimate_parasitics -placement
set phy_nets [get_nets {phyrx_* phytx_* rx_clk_* tx_clk_*}]
set_dont_touch $phy_nets
buffer_ports -inputs -outputs

# scan_en is held by case analysis in every mode, so repair would leave its
# 4,700 loads on the port. The case is lifted for the repair of slew and
# capacitance alone.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
write_db $out_dir/3_4_repair.odb

repair_timing -setup -repair_tns 100
unset_dont_touch $phy_nets
write_db $out_dir/3_5_timing_repair.odb

# spares
set spare_masters {INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R}
place_spares $spare_masters 8

move_out_of_keepouts $keepouts
detailed_placement
optimize_mirroring
check_legal
write_db $out_dir/3_place.odb

write_figures $out_dir/place.txt [utilization_figures [core_area_um2]]
