source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/top_timing.tcl

read_db $out_dir/3_place.odb
read_corners $corners
read_constraints $sdc_dir/fast.sdc
apply_derates
source $flow_dir/lib/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# estimate clock wires on M5, because the platform's 51 ohm/um is far above
# the M4 to M7 wires of the tree
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# the builder would give them a tree of their own that clocks them well ahead
# of their flops, so they are hung on the register tree once it is built
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach name $sram_clock_pins {
    set iterm [$inst findITerm $name]
    lappend sram_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "sram clock pins: [expr {[llength $sram_pins] / 2}] taken off"

# core_clk trunk to the partitions
# the builder ignores the partitions' own insertion and clocks them far too
# late, so they get a fixed trunk, and the tree is built below the mux and on
# the link clocks
proc add_buffer {block master name x y input output} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}
set port_net [$block findNet core_clk]
set partition_pins {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "rtr_port"} {
    lassign [$iterm getAvgXY] found x y
    lappend partition_pins [list $x $y $iterm]
  }
}
set partition_pins [lsort -integer -index 0 $partition_pins]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]

set root_net [odb::dbNet_create $block core_clk_root]
$root_net setSigType CLOCK
add_buffer $block BUFx16f_ASAP7_75t_L clk_trunk_root [expr {[$port_box xMin] - 3000}] [$port_box yMin] $port_net $root_net

# split the trunk at the row's middle and at each pair's middle, so that the
# east pair is not clocked later than the west pair
set trunk_net [odb::dbNet_create $block core_clk_trunk]
$trunk_net setSigType CLOCK
set trunk_y [expr {[lindex $partition_pins 0 1] - 4000}]
set trunk_x [expr {([lindex $partition_pins 0 0] + [lindex $partition_pins 3 0]) / 2}]
add_buffer $block BUFx16f_ASAP7_75t_L clk_trunk_middle $trunk_x $trunk_y $root_net $trunk_net
foreach side {west east} pair [list [lrange $partition_pins 0 1] [lrange $partition_pins 2 3]] {
  set branch_net [odb::dbNet_create $block core_clk_$side]
  $branch_net setSigType CLOCK
  set x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
  add_buffer $block BUFx16f_ASAP7_75t_L clk_trunk_$side $x $trunk_y $trunk_net $branch_net
  foreach pin $pair {
    set iterm [lindex $pin 2]
    $iterm disconnect
    $iterm connect $branch_net
  }
}

detailed_placement
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "core_clk trunk: [llength $partition_pins] partition pins, tree on clk and [llength $gated_nets] gated nets"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -clk_nets [list clk lnk_fast_clk lnk_slow_clk {*}$gated_nets] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# register leaves through buffers only, so no SRAM lands behind a clock gate
proc clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# each SRAM gets its own buffer, fed a few levels above its nearest leaf, so
# that it is clocked ahead of its writers and its inputs need no hold cells
set leaves [dict create]
set sram_buffers [dict create]
foreach {iterm net} $sram_pins {
  if {![dict exists $leaves $net]} {
    dict set leaves $net [clock_leaves $net]
  }
  set inst [$iterm getInst]
  if {[dict exists $sram_buffers [$inst getName]]} {
    $iterm connect [dict get $sram_buffers [$inst getName]]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance 0
  foreach leaf [dict get $leaves $net] {
    lassign [[net_driver $leaf] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no register leaf for [$inst getName]/[[$iterm getMTerm] getName]"
  }
  set parent $best
  for {set level 0} {$level < $sram_clock_levels} {incr level} {
    set driver [net_driver $parent]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
  }
  set sram_net [odb::dbNet_create $block [$inst getName]_clk]
  $sram_net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] [$inst getName]_clkbuf]
  $buffer setLocation [expr {int($x) + 2000}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  dict set sram_buffers [$inst getName] $sram_net
  puts [format "sram clock: %s from %s" [$inst getName] [$parent getName]]
}

detailed_placement

# port budgets now follow the tree
# balanced on global-route parasitics, because on placement parasitics the
# routed free branches came out 29 ps earlier and the gated crossbar branch
# 34 ps later than balanced
set ::clock_tree_built 1
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50
estimate_parasitics -global_routing
read_constraints $sdc_dir/fast.sdc
apply_derates
set_propagated_clock [all_clocks]

# register tree balance
# every branch that is a stage or more early gets a buffer chain ahead of its
# driver, from the root down, so registers end within a stage of the latest
# partition register and SRAM clock pins a fixed lead ahead of it for hold.
# A clock gate's branch gets its chain ahead of the gate; a fixed three-buffer
# delay there made the gated crossbar branch the latest on global-route
# parasitics (506 ps against the partitions' 432 ps).
proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name] || [string match ICG* $name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend children [$output getNet]
        }
      }
    }
  }
  return $children
}

proc latest_sink {net} {
  global latest sram_clock_lead
  set name [$net getName]
  if {[dict exists $latest $name]} {
    return [dict get $latest $name]
  }
  set value -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    if {[$master getName] eq "fakeregfile_128x64"} {
      set arrival [expr {$arrival + $sram_clock_lead}]
    }
    set value [expr {max($value, $arrival)}]
  }
  foreach child [clock_children $net] {
    set value [expr {max($value, [latest_sink $child])}]
  }
  dict set latest $name $value
  return $value
}

proc balance_branch {block net target applied} {
  global clock_balance_cell clock_balance_step balance_stages balance_chains
  set driver [net_driver $net]
  set stages [expr {int(floor(($target - [latest_sink $net] - $applied) / $clock_balance_step))}]
  if {$stages > 0 && $driver ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set chain_input [$input getNet]
    lassign [$input getAvgXY] found x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set chain_net [odb::dbNet_create $block [$net getName]_balance_$stage]
      $chain_net setSigType CLOCK
      add_buffer $block $clock_balance_cell [$net getName]_balance_$stage [expr {$x - 1000 * ($stage + 1)}] $y $chain_input $chain_net
      set chain_input $chain_net
    }
    $input disconnect
    $input connect $chain_input
    set applied [expr {$applied + $stages * $clock_balance_step}]
    incr balance_stages $stages
    incr balance_chains
  }
  foreach child [clock_children $net] {
    balance_branch $block $child $target $applied
  }
}

proc clock_tree_path {lib pin type} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0 || ![regexp -start $start "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
    error "no $type arc on $pin in $lib"
  }
  return $value
}

set partition_latest 0.0
set port_tree [clock_tree_path [string map {CORNER SS} [lindex $macro_libs 1]] core_clk max_clock_tree_path]
foreach pin [get_pins */core_clk -filter "direction == input"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "rtr_port"} {
    set partition_latest [expr {max($partition_latest, [get_property $pin arrival_max_rise] + $port_tree)}]
  }
}
set latest [dict create]
set root [$block findNet clk]
set target [expr {max([latest_sink $root], $partition_latest)}]
set balance_stages 0
set balance_chains 0
global_route -start_incremental
foreach child [clock_children $root] {
  balance_branch $block $child $target 0.0
}
puts [format "clock balance: target %.1f ps (partitions %.1f ps), %d chains of %d %s" $target $partition_latest $balance_chains $balance_stages $clock_balance_cell]

detailed_placement
optimize_mirroring
check_legal
global_route -end_incremental
write_db $out_dir/4_1_tree.odb
estimate_parasitics -global_routing

set handle [open $out_dir/clock_tree.rpt w]
set figures [utilization_figures [core_area_um2]]
foreach corner $corners {
  lassign [core_clock_figures $corner] latency skew log
  puts $handle "corner $corner\n$log"
  dict set figures core_clk_insertion_${corner}_ps $latency
  dict set figures core_clk_skew_${corner}_ps $skew
}
close $handle
write_figures $out_dir/tree.txt [dict merge $figures [slack_figures]]
