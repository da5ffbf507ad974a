source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/top_timing.tcl
source $flow_dir/drammen_rtr/loop.tcl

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

proc add_buffer {block master name x y input output} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc partition_pins {block name} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rtr_port"} {
      set iterm [$inst findITerm $name]
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $x $y $iterm]
    }
  }
  return [lsort -integer -index 0 $pins]
}

# split a trunk at the row's middle and at each pair's middle, so that the
# east pair is not clocked later than the west pair
proc partition_trunk {block net_prefix cell_prefix source pins y} {
  set trunk_net [odb::dbNet_create $block ${net_prefix}_trunk]
  $trunk_net setSigType CLOCK
  set x [expr {([lindex $pins 0 0] + [lindex $pins 3 0]) / 2}]
  add_buffer $block BUFx16f_ASAP7_75t_L ${cell_prefix}_middle $x $y $source $trunk_net
  foreach side {west east} pair [list [lrange $pins 0 1] [lrange $pins 2 3]] {
    set branch_net [odb::dbNet_create $block ${net_prefix}_$side]
    $branch_net setSigType CLOCK
    set x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
    add_buffer $block BUFx16f_ASAP7_75t_L ${cell_prefix}_$side $x $y $trunk_net $branch_net
    foreach pin $pair {
      set iterm [lindex $pin 2]
      $iterm disconnect
      $iterm connect $branch_net
    }
  }
}

# core_clk trunk to the partitions
# the builder ignores the partitions' own insertion and clocks them far too
# late, so they get a fixed trunk, and the tree is built below the mux and on
# the link clocks
set port_net [$block findNet core_clk]
set partition_pins [partition_pins $block core_clk]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_net [odb::dbNet_create $block core_clk_root]
$root_net setSigType CLOCK
add_buffer $block BUFx16f_ASAP7_75t_L clk_trunk_root [expr {[$port_box xMin] - 3000}] [$port_box yMin] $port_net $root_net
set trunk_y [expr {[lindex $partition_pins 0 1] - 4000}]
partition_trunk $block core_clk clk_trunk $root_net $partition_pins $trunk_y

# scan_clk trunk
# In shift the partitions take scan_clk at their own pins and the top's
# registers take it through the mux. Placement left one repair-buffered net
# along the row that reached the pins 41 ps apart, so scan_clk gets a trunk
# like core_clk's from its port buffer, and the mux input a feed of its own
# that is delayed once the tree is balanced. The feed has its own driver
# beside the trunk's root, because with both on one net the 150 um to the
# row's middle arrived at a 155 ps slew.
set scan_pins [partition_pins $block scan_clk]
foreach iterm [[$block findNet scan_clk] getITerms] {
  if {[$iterm isInputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
set scan_source [[$port_buffer findITerm Y] getNet]
set repair_buffers {}
set mux_inputs {}
set nets [list $scan_source]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend repair_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[[$inst getMaster] getName] ne "rtr_port"} {
      lappend mux_inputs $iterm
    }
  }
}
foreach iterm $mux_inputs {
  $iterm disconnect
}
set repair_nets [lmap inst $repair_buffers {[$inst findITerm Y] getNet}]
foreach inst $repair_buffers {
  odb::dbInst_destroy $inst
}
foreach net $repair_nets {
  odb::dbNet_destroy $net
}
lassign [[$port_buffer findITerm Y] getAvgXY] found x y
set scan_root_net [odb::dbNet_create $block scan_clk_root]
$scan_root_net setSigType CLOCK
add_buffer $block BUFx16f_ASAP7_75t_L scan_trunk_root [expr {int($x)}] [expr {int($y)}] $scan_source $scan_root_net
partition_trunk $block scan_clk scan_trunk $scan_root_net $scan_pins [expr {$trunk_y - 2000}]
set scan_spoke_net [odb::dbNet_create $block scan_clk_mux_spoke]
$scan_spoke_net setSigType CLOCK
add_buffer $block $clock_region_buffer scan_clk_mux_drive [expr {int($x)}] [expr {int($y)}] $scan_root_net $scan_spoke_net
set scan_mux_net [odb::dbNet_create $block scan_clk_mux]
$scan_mux_net setSigType CLOCK
lassign [[lindex $mux_inputs 0] getAvgXY] found x y
add_buffer $block $clock_balance_cell scan_clk_mux_feed [expr {int($x)}] [expr {int($y)}] $scan_spoke_net $scan_mux_net
foreach iterm $mux_inputs {
  $iterm connect $scan_mux_net
}
puts "scan_clk trunk: [llength $scan_pins] partition pins, [llength $mux_inputs] mux inputs, [llength $repair_buffers] repair buffers removed"

# register tree root beside the scan mux
# The mux drove the builder's root 34 um away, at 71 ps and a 101 ps slew,
# so it now drives one buffer at its output, and that buffer drives one
# driver for each region and one for the clock gates beside it. A single
# root net to every region took 99 ps to the far one.
set mux_net [$block findNet clk]
set mux_driver [net_driver $mux_net]
set mux_box [[$mux_driver getInst] getBBox]
set tree_net [odb::dbNet_create $block clk_tree]
$tree_net setSigType CLOCK
set tree_root [add_buffer $block $clock_region_buffer clk_root [$mux_box xMax] [$mux_box yMin] $mux_net $tree_net]
lassign [[$tree_root findITerm Y] getAvgXY] found root_x root_y
set root_x [expr {int($root_x)}]
set root_y [expr {int($root_y)}]

# clock gates that reach a register of the set, through buffers
proc gate_reaches {gate names} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $names [$inst getName]]} {
        return 1
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

# register regions
# The builder hung the far end of the west arm on leaf wires of up to 138 um
# inside the L's bounding box, so the registers are split into the lower and
# upper half of the arm and the band above the notch, each with a buffer at
# its centre.
# The switch allocation loop's registers take a region of their own ahead of
# the height rule, and the clock gates above any of them share the net into
# its root, because the loop's paths crossed all three regions and carried 48
# to 66 ps of skew and derate.
set loop_names [dict create]
foreach inst [loop_registers $block] {
  dict set loop_names [$inst getName] 1
}
set dbu [$block getDbUnitsPerMicron]
set notch_top [expr {int([lindex $notch 3] * $dbu)}]
set regions [dict create]
set gates {}
set loop_gates {}
foreach iterm [$mux_net getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] eq $tree_root} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    $iterm disconnect
    if {$loop_clock_gates && [string match ICG* [$master getName]] && [gate_reaches $inst $loop_names]} {
      lappend loop_gates $iterm
    } else {
      lappend gates $iterm
    }
    continue
  }
  if {[dict exists $loop_names [$inst getName]]} {
    dict lappend regions loop $iterm
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set region [expr {$y >= $notch_top ? "corner" : ($y >= $notch_top / 2 ? "arm_north" : "arm_south")}]
  dict lappend regions $region $iterm
}
if {![dict exists $regions loop]} {
  error "no loop register is clocked by the core_clk mux net itself"
}
puts "loop registers: [dict size $loop_names] listed, [llength [dict get $regions loop]] on the mux net, [llength $loop_gates] clock gates above them"

# the gate driver is left out when every gate is in the loop, because the
# balance would chain a branch without sinks up to the target
if {[llength $gates] > 0} {
  set gate_net [odb::dbNet_create $block clk_gates]
  $gate_net setSigType CLOCK
  add_buffer $block $clock_region_buffer clk_gates_drive $root_x $root_y $tree_net $gate_net
  foreach iterm $gates {
    $iterm connect $gate_net
  }
}
set region_nets {}
dict for {region iterms} $regions {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x [expr {int($x)}]
    incr sum_y [expr {int($y)}]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  set input [odb::dbNet_create $block clk_${region}_spoke]
  $input setSigType CLOCK
  add_buffer $block $clock_region_buffer clk_${region}_drive $root_x $root_y $tree_net $input
  if {abs($x - $root_x) + abs($y - $root_y) > $region_repeater_distance * $dbu} {
    set spoke $input
    set input [odb::dbNet_create $block clk_${region}_far]
    $input setSigType CLOCK
    add_buffer $block $clock_region_buffer clk_${region}_repeater [expr {($x + $root_x) / 2}] [expr {($y + $root_y) / 2}] $spoke $input
  }
  set region_net [odb::dbNet_create $block clk_$region]
  $region_net setSigType CLOCK
  add_buffer $block $clock_region_buffer clk_${region}_root $x $y $input $region_net
  if {$region eq "loop"} {
    foreach iterm $loop_gates {
      $iterm connect $input
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $region_net
  }
  lappend region_nets clk_$region
  puts [format "clock region %s: %d registers, root at (%.1f, %.1f)" $region [llength $iterms] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

detailed_placement
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "core_clk trunk: [llength $partition_pins] partition pins, tree on [llength $region_nets] regions and [llength $gated_nets] gated nets"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -clk_nets [list {*}$region_nets lnk_fast_clk lnk_slow_clk {*}$gated_nets] \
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

# each SRAM gets its own driver, fed a few levels above its nearest leaf, so
# that the balance can set its arrival with a chain of its own
set leaves [dict create]
set sram_buffers [dict create]
set sram_nets {}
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

  # driver on the pin edge's outer side, clear of the macro's halo
  set box [$inst getBBox]
  set offset [expr {int(($macro_halo + 0.5) * [$block getDbUnitsPerMicron])}]
  set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set sram_net [odb::dbNet_create $block [$inst getName]_clk]
  $sram_net setSigType CLOCK
  add_buffer $block [lindex $sram_clock_drivers 0] [$inst getName]_clkbuf \
    [expr {int($x) + $side * $offset}] [expr {int($y)}] $parent $sram_net
  $iterm connect $sram_net
  dict set sram_buffers [$inst getName] $sram_net
  lappend sram_nets [$sram_net getName]
  puts [format "sram clock: %s from %s" [$inst getName] [$parent getName]]
}

# mirror before the global route, because the balance below is timed on it and
# a later mirroring reroutes the tree's upper nets
detailed_placement
optimize_mirroring

# port budgets now follow the tree
set ::clock_tree_built 1
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50

# route every clock net again, alone
# The first pass detours clock nets that any later reroute takes straight
# (102 against 76 um on the register tree's first net), so without this the
# branches that the balance touches would shift by up to 40 ps against the
# rest.
global_route -start_incremental
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && ![[$driver getInst] isDoNotTouch]} {
    $driver disconnect
    $driver connect $net
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
read_constraints $sdc_dir/fast.sdc
apply_derates
set_propagated_clock [all_clocks]

# register tree balance
# Balanced on global-route parasitics in rounds that time the tree again after
# each change, because the tree moves around every chain. On the previous top
# one pass planned all chains from the arrivals before the first: the free
# branches ended 29 ps and the SRAMs up to 66 ps earlier than planned, the
# target stayed at the free branches' old latest (477 ps against the
# partitions' 445 ps), and the gated crossbar branch ended last.
proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc clock_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# a branch's children are found through the balance chains ahead of them
proc clock_children {net} {
  global chain_stages
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name] || [string match ICG* $name]} {
      while {[dict exists $chain_stages [$inst getName]]} {
        set inst [[clock_load [[$inst findITerm Y] getNet]] getInst]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend children [$output getNet]
        }
      }
    }
  }
  return $children
}

# SRAM clock pins count as their arrival plus the lead, or not at all
proc sink_latest {net} {
  global sram_clock_lead sram_counted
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
      if {!$sram_counted} {
        continue
      }
      set arrival [expr {$arrival + $sram_clock_lead}]
    }
    set value [expr {max($value, $arrival)}]
  }
  return $value
}

proc latest_sink {net} {
  global latest
  set name [$net getName]
  if {[dict exists $latest $name]} {
    return [dict get $latest $name]
  }
  set value [sink_latest $net]
  foreach child [clock_children $net] {
    set value [expr {max($value, [latest_sink $child])}]
  }
  dict set latest $name $value
  return $value
}

# latest register that no chain delays, so the target follows the tree when
# the chains change the loads above it
proc natural_latest {net} {
  set value [sink_latest $net]
  foreach child [clock_children $net] {
    if {[llength [own_chain $child]] == 0} {
      set value [expr {max($value, [natural_latest $child])}]
    }
  }
  return $value
}

# the branch's own chain, from the driver up
proc own_chain {net} {
  set stages {}
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return $stages
  }
  set prefix [$net getName]_balance_
  set inst [$driver getInst]
  while {1} {
    set upper [net_driver [[clock_input $inst] getNet]]
    if {$upper eq "NULL" || [string first $prefix [[$upper getInst] getName]] != 0} {
      return $stages
    }
    set inst [$upper getInst]
    lappend stages $inst
  }
}

# the chain grows at its top, so its last stage keeps its trim. An SRAM's
# driver trims both ways, so its chain is rounded to the nearest stage.
proc balance_branch {block net target applied} {
  global clock_balance_cell clock_balance_step balance_added chain_stages sram_nets
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return
  }
  set chain [own_chain $net]
  set head [expr {[llength $chain] > 0 ? [lindex $chain end] : [$driver getInst]}]
  set input [clock_input $head]
  set gap [expr {$target - [latest_sink $net] - $applied}]
  set stages [expr {$gap / $clock_balance_step}]
  set stages [expr {[$net getName] in $sram_nets ? int(round($stages)) : int(floor($stages))}]
  if {$stages > 0} {
    set chain_input [$input getNet]
    lassign [$input getAvgXY] found x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name [$net getName]_balance_[expr {[llength $chain] + $stage}]
      set chain_net [odb::dbNet_create $block ${name}_y]
      $chain_net setSigType CLOCK
      add_buffer $block $clock_balance_cell $name [expr {int($x)}] [expr {int($y)}] $chain_input $chain_net
      dict set chain_stages $name 1
      set chain_input $chain_net
    }
    $input disconnect
    $input connect $chain_input
    set applied [expr {$applied + $stages * $clock_balance_step}]
    incr balance_added $stages
  }
  foreach child [clock_children $net] {
    balance_branch $block $child $target $applied
  }
}

# trim each branch with its own chain by the size of its last stage, and each
# SRAM and the mux feed by the size of its driver too, to end nearest the
# target without passing it
proc trim_branch {block net target} {
  global latest clock_trim_cells sram_clock_drivers sram_nets trimmed_feeds trims
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return
  }
  set slots {}
  set chain [own_chain $net]
  if {[llength $chain] > 0} {
    lappend slots [list [lindex $chain 0] $clock_trim_cells]
  }
  if {[$net getName] in $sram_nets} {
    lappend slots [list [$driver getInst] $sram_clock_drivers]
  }
  if {[$net getName] in $trimmed_feeds} {
    lappend slots [list [$driver getInst] $clock_trim_cells]
  }
  if {[llength $slots] > 0} {
    set options {{}}
    foreach slot $slots {
      set grown {}
      foreach option $options {
        foreach cell [lindex $slot 1] {
          lappend grown [concat $option [list $cell]]
        }
      }
      set options $grown
    }
    set before [lmap slot $slots {[[lindex $slot 0] getMaster] getName}]
    set best {}
    foreach option $options {
      foreach slot $slots cell $option {
        [lindex $slot 0] swapMaster [[ord::get_db] findMaster $cell]
      }
      set latest [dict create]
      set value [latest_sink $net]
      if {$best eq ""
          || ($value <= $target && ($best_value > $target || $value > $best_value))
          || ($value > $target && $best_value > $target && $value < $best_value)} {
        set best $option
        set best_value $value
      }
    }
    foreach slot $slots cell $best old $before {
      [lindex $slot 0] swapMaster [[ord::get_db] findMaster $cell]
      if {$cell ne $old} {
        lappend trims [list [lindex $slot 0] $old $cell]
      }
    }
  }
  foreach child [clock_children $net] {
    trim_branch $block $child $target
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

proc reroute_tree {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# latest partition register at SS, as its pin arrival plus the insertion that
# its timing model states
proc partition_latest {clock_pin} {
  global macro_libs
  set port_tree [clock_tree_path [string map {CORNER SS} [lindex $macro_libs 1]] $clock_pin max_clock_tree_path]
  set latest_arrival -1e9
  foreach inst [get_cells -filter "ref_name == rtr_port"] {
    set arrival [get_property [get_pins [get_full_name $inst]/$clock_pin] arrival_max_rise]
    set latest_arrival [expr {max($latest_arrival, $arrival + $port_tree)}]
  }
  return $latest_arrival
}

# arrivals without derates, as the skew across the hierarchy is measured
unset_timing_derate
set root [$block findNet clk]
set chain_stages [dict create]
set trimmed_feeds {}

# registers that the builder hung on a net beside its buffers get a leaf of
# their own, because the chains can only delay whole branches
global_route -start_incremental
set nets [clock_children $root]
for {set index 0} {$index < [llength $nets]} {incr index} {
  set net [lindex $nets $index]
  set children [clock_children $net]
  lappend nets {*}$children
  if {[llength $children] == 0} {
    continue
  }
  set registers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  set leaf_net [odb::dbNet_create $block [$net getName]_leaf_y]
  $leaf_net setSigType CLOCK
  lassign [[lindex $registers 0] getAvgXY] found x y
  add_buffer $block $clock_balance_cell [$net getName]_leaf [expr {int($x)}] [expr {int($y)}] $net $leaf_net
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  puts "clock leaf: [llength $registers] registers of [$net getName]"
}
reroute_tree

# clock pin slew
# A clock gate or buffer can stand far from the few registers it drives (a
# five-register crossbar leaf at the notch's inner corner read 103.4 ps at TT
# on the routed top, against the 60 ps limit), so every driver of a register,
# clock gate or SRAM clock pin over the target at SS is upsized, in steps of
# two sizes, before the balance times the tree. The estimate reads long nets
# far above their extracted slew (SRAM pins 52 to 58 ps and partition pins up
# to 236 ps at SS before this pass, against a TT limit that release 1.1
# met), so the target only catches a driver far weaker than its net.
set clock_size_ladders {
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
}

proc clock_pins_over {block limit} {
  set over [dict create]
  foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_master [[[$driver getInst] getMaster] getName]
    if {[$net getSigType] ne "CLOCK" && ![string match ICG* $driver_master]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock]} {
        continue
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $limit
          && (![dict exists $over [$net getName]] || $slew > [lindex [dict get $over [$net getName]] 1])} {
        dict set over [$net getName] [list $driver $slew [get_full_name $pin]]
      }
    }
  }
  return $over
}

# slews are read on the routes written out and read back, because after a
# swap the estimate in place kept the old driver's slew on its loads
proc read_tree_spef {} {
  global out_dir corners
  set spef $out_dir/tree_slew.spef
  estimate_parasitics -global_routing -spef_file $spef
  foreach corner $corners {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
    file delete [file rootname $spef]_$corner.spef
  }
}

proc repair_clock_slew {block limit label} {
  global clock_size_ladders
  read_tree_spef
  for {set round 1} {$round <= 3} {incr round} {
    set over [clock_pins_over $block $limit]
    set swaps {}
    dict for {name entry} $over {
      lassign $entry driver slew pin
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || ![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> size suffix]} {
        continue
      }
      foreach ladder $clock_size_ladders {
        set index [lsearch -exact $ladder $size]
        if {$index >= 0} {
          set bigger [lindex $ladder [expr {min($index + 2, [llength $ladder] - 1)}]]
          if {$bigger ne $size} {
            lappend swaps [list $inst ${bigger}_$suffix]
            puts [format "clock slew %s round %d: %s %.1f ps at SS, %s %s to %s" $label $round $pin $slew [$inst getName] $master ${bigger}_$suffix]
          }
        }
      }
    }
    if {[llength $swaps] == 0} {
      break
    }
    global_route -start_incremental
    foreach swap $swaps {
      [lindex $swap 0] swapMaster [[ord::get_db] findMaster [lindex $swap 1]]
    }
    reroute_tree
    read_tree_spef
  }
  set over [clock_pins_over $block $limit]
  dict for {name entry} $over {
    lassign $entry driver slew pin
    puts [format "clock slew %s: %s %.1f ps at SS left over %.1f ps" $label $pin $slew $limit]
  }
  return [dict size $over]
}
repair_clock_slew $block $clock_slew_target before_balance
set sram_counted 0
puts [format "clock balance: partitions' latest %.1f ps, top's latest register %.1f ps before any chain" \
  [partition_latest core_clk] [natural_latest $root]]
set sram_counted 1

# one round of chains and trims on the given branches
# Trims are timed on the routes written out and read back, because a swap
# drops the estimated parasitics of its nets (23 ps early on an SRAM), and
# then handed to the router.
proc balance_round {block branches target_command} {
  global latest balance_added trims out_dir corners
  set target [uplevel #0 $target_command]
  set latest [dict create]
  set balance_added 0
  global_route -start_incremental
  foreach branch $branches {
    balance_branch $block $branch $target 0.0
  }
  reroute_tree

  set spef $out_dir/tree_trim.spef
  estimate_parasitics -global_routing -spef_file $spef
  foreach corner $corners {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
    file delete [file rootname $spef]_$corner.spef
  }
  set target [uplevel #0 $target_command]
  set trims {}
  foreach branch $branches {
    trim_branch $block $branch $target
  }
  foreach trim [lreverse $trims] {
    [lindex $trim 0] swapMaster [[ord::get_db] findMaster [lindex $trim 1]]
  }
  global_route -start_incremental
  foreach trim $trims {
    [lindex $trim 0] swapMaster [[ord::get_db] findMaster [lindex $trim 2]]
  }
  reroute_tree
  set latest [dict create]
  return [list $target $balance_added [llength $trims]]
}

for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  lassign [balance_round $block [clock_children $root] {partition_latest core_clk}] target added changed
  puts [format "clock balance round %d: target %.1f ps, %d stages added, %d trims changed, latest sink %.1f ps" \
    $round $target $added $changed [latest_sink $root]]
  if {$added == 0 && $changed == 0} {
    break
  }
}
puts [format "clock balance: %d chains of %d stages" [llength [lsort -unique [lmap name [dict keys $chain_stages] {regsub {_balance_[0-9]+$} $name {}}]]] [dict size $chain_stages]]

set clock_slew_left [repair_clock_slew $block $clock_slew_target after_balance]

# report the SRAM window
set sram_arrivals {}
dict for {name net} $sram_buffers {
  foreach pin $sram_clock_pins {
    lappend sram_arrivals [get_property [get_pins $name/$pin] arrival_max_rise]
  }
}
set sram_arrivals [lsort -real $sram_arrivals]
puts [format "sram clock pins: %.1f to %.1f ps, aim %.1f ps" [lindex $sram_arrivals 0] [lindex $sram_arrivals end] [expr {$target - $sram_clock_lead}]]

# setup before repair, with derates
apply_derates
set figures [dict merge [utilization_figures [core_area_um2]] [slack_figures]]
dict set figures clock_slew_over_SS_pins $clock_slew_left
set handle [open $out_dir/clock_tree.rpt w]
foreach corner $corners {
  lassign [core_clock_figures $corner] latency skew log
  puts $handle "corner $corner\n$log"
  dict set figures core_clk_insertion_${corner}_ps $latency
  dict set figures core_clk_skew_${corner}_ps $skew
}

# the forwarded clocks mix the loaded corners, so the worst core_clk path is
# reported on its own
set worst [lindex [find_timing_paths -path_delay max -scenes SS -path_group core_clk -group_path_count 1] 0]
dict set figures setup_core_clk_SS_ps [format %.1f [get_property $worst slack]]
sta::redirect_string_begin
report_checks -path_delay max -scenes SS -path_group core_clk -group_path_count 1 -format full_clock_expanded -digits 1
puts $handle [sta::redirect_string_end]

# clock share of the loop's worst paths at SS
# Launch less capture clock arrival, both derated, less the reconvergence
# pessimism removal, read from each path's report. The ends are taken first,
# because a report frees the paths that were found before it.
set loop_cells [concat {*}[lmap name [dict keys $loop_names] {get_cells -quiet $name}]]
if {[llength $loop_cells] != [dict size $loop_names]} {
  error "timing finds [llength $loop_cells] of the [dict size $loop_names] loop registers"
}
set loop_paths {}
foreach path [find_timing_paths -path_delay max -scenes SS -path_group core_clk \
    -from $loop_cells -to $loop_cells -group_path_count $loop_clock_paths -endpoint_path_count 1] {
  lappend loop_paths [list [get_property $path startpoint] [get_property $path endpoint] [get_property $path slack]]
}
if {[llength $loop_paths] == 0} {
  error "no core_clk setup path between loop registers"
}
puts $handle "loop paths at SS: launch clock, capture clock, reconvergence pessimism, clock share and slack (ps)"
set shares {}
foreach path $loop_paths {
  lassign $path start end slack
  sta::redirect_string_begin
  report_checks -path_delay max -scenes SS -from $start -to $end -format full -digits 2
  set text [sta::redirect_string_end]
  set clocks {}
  set pessimism ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> value]} {
      lappend clocks $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      set pessimism $value
    }
  }
  if {[llength $clocks] != 2 || $pessimism eq ""} {
    error "no launch and capture clock in the report from [get_full_name $start] to [get_full_name $end]"
  }
  lassign $clocks launch capture
  set share [expr {$launch - $capture - $pessimism}]
  lappend shares $share
  puts $handle [format "%7.1f %7.1f %6.1f %6.1f %7.1f  %s to %s" $launch $capture $pessimism $share \
    $slack [get_full_name $start] [get_full_name $end]]
}
dict set figures loop_clock_share_max_ps [format %.1f [tcl::mathfunc::max {*}$shares]]
dict set figures loop_clock_share_mean_ps [format %.1f [expr {[tcl::mathop::+ {*}$shares] / [llength $shares]}]]
unset_timing_derate

# late rising arrival of a clock pin in one corner, since a pin property
# gives the latest over the loaded corners
proc corner_arrival {pin corner} {
  get_property $pin arrival_max_rise
  set value ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] eq $corner && [string first "(clock prop)" $tag] >= 0} {
        set arrival [expr {[$path arrival] * 1e12}]
        if {$value eq "" || $arrival > $value} {
          set value $arrival
        }
      }
    }
    $paths finish
  }
  if {$value eq ""} {
    error "no clock arrival at [get_full_name $pin] in $corner"
  }
  return $value
}

# every register and SRAM clock pin below the scan mux
proc core_sinks {root} {
  set sinks {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# skew and insertion of every core_clk sink of both levels, each partition at
# its pin arrival plus its model's earliest and latest clock tree path
proc core_window {mode corner sinks} {
  global macro_libs
  set lib [string map [list CORNER $corner] [lindex $macro_libs 1]]
  set clock_pin [expr {$mode eq "shift" ? "scan_clk" : "core_clk"}]
  set earliest_path [clock_tree_path $lib $clock_pin min_clock_tree_path]
  set latest_path [clock_tree_path $lib $clock_pin max_clock_tree_path]
  set top {}
  foreach name $sinks {
    lappend top [list [corner_arrival [get_pins $name] $corner] $name]
  }
  set partitions {}
  foreach inst [get_cells -filter "ref_name == rtr_port"] {
    set arrival [corner_arrival [get_pins [get_full_name $inst]/$clock_pin] $corner]
    lappend partitions [list [expr {$arrival + $earliest_path}] [get_full_name $inst]] [list [expr {$arrival + $latest_path}] [get_full_name $inst]]
  }
  set top [lsort -real -index 0 $top]
  set partitions [lsort -real -index 0 $partitions]
  set all [lsort -real -index 0 [concat $top $partitions]]
  set insertion [lindex $all end 0]
  set skew [expr {$insertion - [lindex $all 0 0]}]
  set line [format "%s %s: insertion %.1f ps, skew %.1f ps, top %.1f to %.1f ps (%s to %s), partitions %.1f to %.1f ps (%s to %s)" \
    $mode $corner $insertion $skew [lindex $top 0 0] [lindex $top end 0] [lindex $top 0 1] [lindex $top end 1] \
    [lindex $partitions 0 0] [lindex $partitions end 0] [lindex $partitions 0 1] [lindex $partitions end 1]]
  return [list $insertion $skew $line]
}

proc report_window {mode} {
  global corners sinks handle figures
  foreach corner $corners {
    lassign [core_window $mode $corner $sinks] insertion skew line
    puts $handle $line
    puts "core_clk window $line"
    dict set figures core_clk_window_insertion_${mode}_${corner}_ps [format %.1f $insertion]
    dict set figures core_clk_window_skew_${mode}_${corner}_ps [format %.1f $skew]
  }
}

# core_clk window in each mode, measured as the own clock check measures it
set sinks [core_sinks $root]
puts $handle "core_clk window across the hierarchy, [llength $sinks] top sinks and 4 partitions, late rising arrival without derates"
report_window fast
set latest [dict create]
set fast_offset [expr {[latest_sink $root] - [partition_latest core_clk]}]
read_constraints $sdc_dir/compat.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
report_window compat

# scan_clk on the core tree as the shift constraints set it up
# The shift constraints cannot be read over the functional ones, because the
# NIC inputs keep their pin-referred delays, so the clock and the case
# settings of shift are made here.
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
unset_case_analysis [get_ports scan_clk]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports core_clk]
set_propagated_clock [get_clocks scan_clk]

# mux input in shift
# Inside the partitions scan_clk takes about 100 ps longer than core_clk, so
# the mux input is delayed until the top's registers stand to the partitions'
# latest as they do in fast. The feed itself is trimmed too, because what is
# left is often less than one chain stage (12.8 and 16.4 ps on the release
# placement).
set trimmed_feeds [list [$scan_mux_net getName]]
set latest [dict create]
set mux_target [expr {[latest_sink $scan_mux_net] + [partition_latest scan_clk] + $fast_offset - [latest_sink $root]}]
for {set round 1} {$round <= 2} {incr round} {
  lassign [balance_round $block [list $scan_mux_net] {set mux_target}] target added changed
  puts [format "scan_clk mux input round %d: target %.1f ps, %d stages added, %d trims changed, at %.1f ps" \
    $round $mux_target $added $changed [latest_sink $scan_mux_net]]
  if {$added == 0 && $changed == 0} {
    break
  }
}
report_window shift

check_legal
write_db $out_dir/4_1_tree.odb
close $handle
write_figures $out_dir/tree.txt $figures
