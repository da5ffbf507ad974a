source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/5_1_grt.odb

detailed_route -output_drc $out_dir/route_drc.rpt \
  -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

write_db $out_dir/5_route.odb
