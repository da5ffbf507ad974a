source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/top_timing.tcl

read_db $out_dir/3_place.odb
read_corners $corners
read_constraints $sdc_dir/fast.sdc
apply_derates
source $flow_dir/lib/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M7. M5 (19 ohm/um) stands for them.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder gives macro pins a tree of their own, which clocks the
# SRAMs well ahead of the flops beside them. Their pins are taken off here
# and hung on the nearest leaf of the register tree once it is built.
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

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Leaves of each SRAM's former net, reached through buffers only, so that no
# SRAM lands behind a clock gate.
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

set leaves [dict create]
foreach {iterm net} $sram_pins {
  if {![dict exists $leaves $net]} {
    dict set leaves $net [clock_leaves $net]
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
    error "no register leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts [format "sram clock: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

detailed_placement
optimize_mirroring
check_legal
write_db $out_dir/4_1_tree.odb

# port budgets now follow the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $sdc_dir/fast.sdc
apply_derates
set_propagated_clock [all_clocks]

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
