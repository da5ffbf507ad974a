# plain route of an ECO: the nets that the repairs touched lose their wires,
# and the router sees every other wire as its own, so it may move them. A
# crowded top needs that where held wires leave a rerouted net no legal path.
# The router judges the result itself, and its last markers are left for
# sign-off as those of the first route are
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
set eco_dir $out_dir/eco

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

set touched {}
foreach path [glob -nocomplain [file join $eco_dir touched_*.txt]] {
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
detailed_route -output_drc $eco_dir/route_drc.rpt \
  -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $eco_dir/antenna.rpt

set violations 0
if {[file exists $eco_dir/route_drc.rpt]} {
  set file [open $eco_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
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
