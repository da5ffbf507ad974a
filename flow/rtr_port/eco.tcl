set step $::env(ECO_STEP)
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan_timing.tcl
set eco_dir $out_dir/eco
set spef $eco_dir/route.spef

proc signal_nets_of {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient] [signal_nets_of $inst]]
  }
  return $snapshot
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return "[$wire length] [$wire count]"
}

# Parasitics are extracted here, in a session of their own that writes no
# database, because extracting in the routing session rewrote every wire of
# the block and broke two untouched nets at the router.
if {$step eq "extract"} {
  read_db $out_dir/5_route.odb
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit
}

if {$step eq "repair"} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set output $::env(OUTPUT_ODB)

  read_db $::env(INPUT_ODB)
  read_timing $corner
  source $flow_dir/lib/rc.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_cells

  # Nets changed by an earlier session keep their routed parasitics or have
  # none, until the finish stage extracts the patched layout.
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints $sdc_dir/$mode.sdc
  apply_derates
  set_propagated_clock [all_clocks]
  if {$mode eq "shift"} {
    time_gated_scan_rows
  }

  # misses before repair
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "eco %s %s before: hold %.1f ps, %d slew and %d capacitance pins" \
    $mode $corner $hold $slews $caps]
  if {$hold >= 0.0 && $slews + $caps == 0} {
    puts "eco $mode $corner: nothing to repair"
    exit
  }

  set before [placement_snapshot]
  foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  if {$slews + $caps > 0} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  }
  if {$hold < 0.0} {
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
    set_dont_use [get_lib_cells $hold_cells]
  }

  # Unchanged cells are locked while the new and resized ones are legalized,
  # so that no routed neighbour moves.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_legal
  global_route -end_incremental -congestion_report_file $eco_dir/congestion_${mode}_$corner.rpt

  # nets whose pins changed or moved
  set touched {}
  set added 0
  set changed 0
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} {
      incr added
      lappend touched {*}[signal_nets_of $inst]
    } elseif {$now ne [lrange [dict get $before $name] 0 2]} {
      incr changed
      lappend touched {*}[signal_nets_of $inst] {*}[lindex [dict get $before $name] 3]
    }
  }
  set removed 0
  dict for {name record} $before {
    if {![dict exists $present $name]} {
      incr removed
      lappend touched {*}[lindex $record 3]
    }
  }
  set touched [lsort -unique $touched]
  puts "eco $mode $corner: $added cells added, $changed resized or moved, $removed removed, [llength $touched] nets touched"
  if {[llength $touched] == 0} {
    exit
  }

  set file [open $eco_dir/touched_${mode}_$corner.txt w]
  puts $file [join $touched \n]
  close $file
  report_corner_slacks "eco $mode $corner after, new nets unextracted"
  write_db $output
  exit
}

# route the touched nets only
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set touched {}
foreach path [glob -nocomplain $eco_dir/touched_*.txt] {
  set file [open $path]
  lappend touched {*}[split [string trim [read $file]] \n]
  close $file
}
set touched [lsort -unique $touched]
if {[llength $touched] == 0} {
  puts "eco: nothing repaired, routed database copied through"
  file copy -force $out_dir/5_route.odb $out_dir/5_eco.odb
  exit
}

# The incremental global route drops the wires of the nets it reroutes, and
# those are routed again too.
set routed [dict create]
foreach name $touched {
  dict set routed $name 1
}
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && ![dict exists $routed [$net getName]]} {
    dict set routed [$net getName] 1
    incr unwired
  }
}

set destroyed 0
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set kept [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $routed [$net getName]]} {
    dict set kept [$net getName] [wire_signature $net]
  }
}
puts "eco route: [dict size $routed] nets to route ([llength $touched] touched, $unwired more without wires), $destroyed wires destroyed, [dict size $kept] nets kept"

detailed_route -output_drc $eco_dir/route_drc.rpt \
  -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $eco_dir/antenna.rpt

# the untouched nets must keep their wires, and the route must be clean
set rewired {}
dict for {name signature} $kept {
  if {[wire_signature [$block findNet $name]] ne $signature} {
    lappend rewired $name
  }
}
set violations [detailed_route_num_drvs]
set unrouted 0
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco route: $violations violations, [llength $rewired] untouched nets rewired, $unrouted touched nets unrouted"
if {[llength $rewired] > 0} {
  puts "eco route: rewired [lrange $rewired 0 19]"
}
if {$violations > 0 || $unrouted > 0} {
  error "eco route left $violations violations and $unrouted unrouted nets"
}
write_db $out_dir/5_eco.odb
