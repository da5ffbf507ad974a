source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/marker_reroute.tcl

read_db $out_dir/5_1_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTE_ITERATIONS caps the router's passes for a first, knowingly unclean route
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set route_iterations $::env(ROUTE_ITERATIONS)
}
set violations [route_counted $out_dir/route_drc.rpt $route_iterations]
puts "route: $violations violations after the router's passes"
write_db $out_dir/5_2_route.odb
if {$violations > 0} {
  set violations [reroute_marker_nets $out_dir/route_drc.rpt $marker_rounds $marker_route_iterations route]
  write_db $out_dir/5_2_route.odb
}

check_antennas -report_file $out_dir/antenna_route.rpt

# fillers after routing, since they carry only the rails
set fillers {}
foreach cell $filler_cells {
  foreach flavour {R L SL} {
    lappend fillers [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $fillers
connect_supplies
check_legal
write_db $out_dir/5_route.odb

write_figures $out_dir/route.txt [dict merge [utilization_figures [core_area_um2]] [dict create router_violations $violations]]
