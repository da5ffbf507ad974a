# rise and fall arrival of the forwarded clock stage by stage, its phases, and
# the link clock's insertion and spread over every register it clocks

source [file join [file dirname [info script]] .. flow rtr_port setup.tcl]

read_db $::env(ODB)
set corners {SS FF}
read_corners $corners
if {[info exists ::env(SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(SPEF)]
  }
} else {
  source $flow_dir/lib/rc.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
}

source $flow_dir/lib/clock_phase.tcl

# one mode a session, because constraints cannot be unloaded
set mode $::env(MODE)
set clock [dict get {fast lnk_fast_clk compat lnk_slow_clk} $mode]
read_constraints $sdc_dir/$mode.sdc
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_propagated_clock [all_clocks]
# an ideal source edge, as the timed simulation drives it
set_input_transition 0 [get_ports $clock]
sta::worst_slack_cmd max
set period [expr {[get_property [get_clocks $clock] period]}]

puts "mode $mode clock $clock period [format %.1f $period] ps"
puts [format "%-48s %-26s %8s %8s %8s %8s %8s %8s" pin cell SS_rise SS_fall SS_diff FF_rise FF_fall FF_diff]
set last {}
foreach pin [clock_path tx_clk $clock] {
  set times [arrivals $pin $clock max]
  set cell ""
  if {![catch {get_cells -of_objects $pin} inst] && [llength $inst] == 1} {
    set cell [get_property $inst ref_name]
  }
  set line [format "%-48s %-26s" [get_full_name $pin] $cell]
  foreach corner $corners {
    set rise [dict get $times $corner rise]
    set fall [dict get $times $corner fall]
    append line [format " %8.1f %8.1f %8.1f" $rise $fall [expr {$fall - $rise}]]
  }
  puts $line
  set last $times
}
foreach corner $corners {
  set skew [expr {[dict get $last $corner fall] - [dict get $last $corner rise]}]
  puts [format "phase %s %s: high %.1f ps, low %.1f ps" $mode $corner \
    [expr {$period / 2 + $skew}] [expr {$period / 2 - $skew}]]
}

# every register of the link clock, the mux control ahead of the mux with
# the transmit registers behind it. The own clock check judges only the latter
foreach corner $corners {
  set latest 0
  set earliest 1e9
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
    set times [arrivals $pin $clock max]
    if {![dict exists $times $corner rise]} {
      continue
    }
    set early [dict get [arrivals $pin $clock min] $corner rise]
    set latest [expr {max($latest, [dict get $times $corner rise])}]
    set earliest [expr {min($earliest, $early)}]
  }
  puts [format "link clock %s %s, every register: insertion %.1f ps, spread %.1f ps" $mode $corner $latest [expr {$latest - $earliest}]]
}
