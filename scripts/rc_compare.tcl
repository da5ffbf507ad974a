source [file join [file dirname [info script]] .. flow drammen_rtr setup.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set prefix $::env(OUT)/${mode}_$corner

read_db $::env(ODB)
set block [ord::get_db_block]

# nets of the SPEF, names without escapes
set handle [open $::env(SPEF_NETS)]
set spef_nets [dict create]
foreach name [split [string trim [read $handle]] \n] {
  dict set spef_nets $name 1
}
close $handle

# the finish stage renames a net named like an instance before it extracts,
# so the same is done here where the SPEF holds the new name
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set plain [string map {\\ {}} $name]
  if {[$block findInst $name] ne "NULL" && ![dict exists $spef_nets $plain]
      && [dict exists $spef_nets ${plain}_net]} {
    $net rename ${name}_net
    incr renamed
  }
}

# every net with two or more pins must be in the SPEF, and nothing else
set missing {}
foreach net [$block getNets] {
  set plain [string map {\\ {}} [$net getName]]
  if {[dict exists $spef_nets $plain]} {
    dict unset spef_nets $plain
  } elseif {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend missing $plain
  }
}
set extra [dict keys $spef_nets]
if {[llength $missing] + [llength $extra] > 0} {
  error "the SPEF does not belong to the database: [llength $missing] nets of the database are not in it\
    (first [lrange $missing 0 2]) and [llength $extra] of its nets are not in the database (first [lrange $extra 0 2])"
}
puts "rc compare: every net matches the SPEF, $renamed renamed as by the finish stage"

# as in the global route stage
read_timing $corner
source $flow_dir/lib/rc.tcl
if {[info exists ::env(RC_FILE)]} {
  source $::env(RC_FILE)
}
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints $sdc_dir/$mode.sdc
apply_derates
implementation_margins $mode
set_propagated_clock [all_clocks]

# layer resistance and capacitance in use
set handle [open $prefix.layers.tsv w]
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  set name [$layer getName]
  if {[catch {est::layer_resistance $layer [sta::cmd_scene]} resistance]} {
    set resistance -
  }
  if {[catch {est::layer_capacitance $layer [sta::cmd_scene]} capacitance]} {
    set capacitance -
  }
  puts $handle "$name\t[$layer getType]\t$resistance\t$capacitance"
}
puts $handle "clock\tWIRE\t[est::wire_clk_resistance [sta::cmd_scene]]\t[est::wire_clk_capacitance [sta::cmd_scene]]"
close $handle

# wire length per layer of every signal and clock net, global route and
# detailed
if {![grt::have_routes]} {
  error "no global routing guides in $::env(ODB)"
}
set handle [open $prefix.nets.tsv w]
grt::create_wl_report_file $prefix.length.txt 1
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [$bterm getName]
    }
  }
  puts $handle "[$net getName]\t[$net getSigType]\t$pins\t[join $drivers { }]"
  grt::report_net_wire_length $net 1 1 1 $prefix.length.txt
}
close $handle

# setup slack of every endpoint, and the worst paths in full to split each
# loss into clock and data
proc report_endpoints {prefix paths} {
  report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 \
    -digits 2 > $prefix.end.rpt
  report_checks -path_delay max -format full_clock_expanded -group_path_count $paths -endpoint_path_count 1 \
    -digits 2 > $prefix.paths.rpt
}

estimate_parasitics -global_routing -spef_file $prefix.global.spef
report_endpoints $prefix.global 2000
puts "rc compare global: worst setup slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"

read_spef $::env(SPEF)
report_parasitic_annotation -report_unannotated > $prefix.annotation.rpt
report_endpoints $prefix.extracted 1000
puts "rc compare extracted: worst setup slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "RC COMPARE SESSION DONE"
