source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/marker_reroute.tcl

# ROUTE_ITERATIONS caps the router's passes for a first, knowingly unclean route
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set route_iterations $::env(ROUTE_ITERATIONS)
}

# The passes take over two hours here, so their database is kept with the
# stage's key (STAGE_KEY, set by make) and its marker report. A run of the same
# stage after a stop then starts at the marker rounds; any change of the
# stage's inputs changes the key, and the passes run again.
set checkpoint $out_dir/5_2_passes
set resumed 0
if {[info exists ::env(STAGE_KEY)] && ![info exists ::env(ROUTE_ITERATIONS)] && [file exists $checkpoint.key]} {
  set handle [open $checkpoint.key]
  lassign [split [string trim [read $handle]] "\n"] saved_key saved_count
  close $handle
  if {$saved_key eq $::env(STAGE_KEY) && [file exists $checkpoint.odb] && [file exists $checkpoint.rpt]} {
    read_db $checkpoint.odb
    set_routing_layers -signal $signal_layers -clock $clock_layers
    file copy -force $checkpoint.rpt $out_dir/route_drc.rpt
    set violations $saved_count
    set resumed 1
    puts "route: passes resumed from $checkpoint.odb, $violations violations after them"
  }
}
# nets that a round's stop on DRT-1231 named, unwired with the first round's
set access_file $out_dir/route_access.txt
if {!$resumed} {
  file delete -force $checkpoint.key $access_file
  read_db $out_dir/5_1_grt.odb
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set violations [route_counted $out_dir/route_drc.rpt $route_iterations]
  puts "route: $violations violations after the router's passes"
  write_db $checkpoint.odb
  if {[file exists $out_dir/route_drc.rpt]} {
    file copy -force $out_dir/route_drc.rpt $checkpoint.rpt
  } else {
    set handle [open $checkpoint.rpt w]
    close $handle
  }
  if {[info exists ::env(STAGE_KEY)]} {
    set handle [open $checkpoint.key w]
    puts $handle $::env(STAGE_KEY)
    puts $handle $violations
    close $handle
  }
}
write_db $out_dir/5_2_route.odb
set access {}
if {[file exists $access_file]} {
  set handle [open $access_file]
  set access [lsort -unique [split [string trim [read $handle]] \n]]
  close $handle
  puts "route: [llength $access] nets rerouted after a stop on DRT-1231: [join $access {, }]"
}
if {$violations > 0 || [llength $access] > 0} {
  set violations [reroute_marker_nets $out_dir/route_drc.rpt $marker_rounds $marker_route_iterations route $access_file $access]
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
