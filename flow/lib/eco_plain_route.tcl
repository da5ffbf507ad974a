# plain route of an ECO: the nets that the repairs touched lose their wires,
# and the router sees every other wire as its own, so it may move them. A
# crowded top needs that where held wires leave a rerouted net no legal path.
# The router judges the result itself, and its last markers are left for
# sign-off as those of the first route are. The partition runs it last, on
# the nets that its check rounds could not clear, and checks it once more
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source $flow_dir/lib/marker_reroute.tcl
set eco_dir $out_dir/eco

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

# the nets that the repairs touched, or those that a level names, and any
# net added after a stop on pin access
set touched {}
set pattern [expr {[info exists ::env(ECO_NETS)] ? $::env(ECO_NETS) : "touched_*.txt"}]
foreach path [lsort -unique [glob -nocomplain [file join $eco_dir $pattern] [file join $eco_dir touched_access.txt]]] {
  set file [open $path]
  lappend touched {*}[split [string trim [read $file]] \n]
  close $file
}
set touched [lsort -unique $touched]

set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
puts "eco route (plain): [llength $touched] nets touched, $destroyed wires destroyed, $unwired nets to route"

set_routing_layers -signal $signal_layers -clock $clock_layers
# the router can stop on a pin left without an access point, on a net that no
# repair touched (DRT-1231). That net's name joins touched_access.txt, and the
# stage's recipe runs this script again from the same database. An error
# leaves only its code in the Tcl result, so the output is teed to read it
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $eco_dir/route_drc.rpt \
  -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1} code]
set output [utl::teeStringEnd]
if {$failed} {
  if {$code ne "DRT-1231" || ![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $output -> inst_name pin_name]} {
    error "eco route: detailed_route stopped with $code"
  }
  set nets [access_nets $block $inst_name $pin_name $touched]
  set file [open $eco_dir/touched_access.txt a]
  puts $file [join [lsort -unique $nets] \n]
  close $file
  puts "eco route (plain): DRT-1231 at $inst_name/$pin_name, nets [join $nets {, }] rerouted in the next run"
  exit 3
}
set violations 0
if {[file exists $eco_dir/route_drc.rpt]} {
  set file [open $eco_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
# a level that sets marker_rounds routes its markers' nets again (marker_reroute.tcl)
# a stop on DRT-1231 in a round ends the session as the route's own stop does
if {$violations > 0 && [info exists marker_rounds]} {
  set violations [reroute_marker_nets $eco_dir/route_drc.rpt $marker_rounds $marker_route_iterations "eco route (plain)" \
    $eco_dir/touched_access.txt]
}
check_antennas -report_file $eco_dir/antenna.rpt
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco route (plain): $violations violations, $unrouted nets left open"
if {$unrouted > 0} {
  error "eco route left $unrouted open nets"
}
write_db $out_dir/5_eco.odb
