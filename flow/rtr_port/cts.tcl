source [file join [file dirname [info script]] setup.tcl]

# clock mux to the centre of its sinks
proc move_to_sinks {driver cells} {
  set block [ord::get_db_block]
  set net [[$block findITerm $driver] getNet]
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      incr count
    }
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  foreach name $cells {
    set inst [$block findInst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "clock mux %s moved to %.2f %.2f, amid %d sinks" [lindex $cells 0] [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] $count]
}

read_db $out_dir/3_place.odb
read_corners {SS FF}
read_constraints $sdc_dir/fast.sdc
apply_derates
source $flow_dir/lib/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# the placer leaves both muxes by their static selects on the south edge, far
# from their registers along the north phy pins, and the tree would start there
move_to_sinks u_rx_clk_mux.u_ao/Y {u_rx_clk_mux.u_ao u_rx_clk_mux.u_inv}
move_to_sinks u_txclk.u_test_mux.u_ao/Y {u_txclk.u_test_mux.u_ao u_txclk.u_test_mux.u_inv u_txclk.u_or u_txclk.u_gate_fast.u_icg u_txclk.u_gate_slow.u_icg}
detailed_placement

# estimate clock wires at M5, where the trunks run, because the platform's
# 51 ohm/um (about M2) makes the builder add levels that the route does not need
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# trees for core_clk, rx_clk and both link clocks through the transmit mux
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load
repair_clock_nets

# take tx_clk from the transmit leaf nearest its pin and not from the mux, so
# its edge leaves with the phytx data
set block [ord::get_db_block]
set port_buffer [[[[$block findBTerm tx_clk] getNet] getFirstOutput] getInst]
lassign [$port_buffer getLocation] port_x port_y
set nets [list [[$block findITerm u_txclk.u_test_mux.u_ao/Y] getNet]]
set leaf_net NULL
set nearest 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $port_buffer} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$leaf_net eq "NULL" || $distance < $nearest} {
        set leaf_net $net
        set nearest $distance
      }
    }
  }
}
# some levels above that leaf, so that the forwarded clock leaves ahead of the
# phytx data by the implementation's hold margin at every corner
for {set level 0} {$level < $tx_clk_tap_levels} {incr level} {
  set leaf_driver [[$leaf_net getFirstOutput] getInst]
  if {![string match BUF* [[$leaf_driver getMaster] getName]]} {
    break
  }
  set leaf_net [[$leaf_driver findITerm A] getNet]
}
set port_input [$port_buffer findITerm A]
$port_input disconnect
$port_input connect $leaf_net
puts "tx_clk buffer [$port_buffer getName] on [$leaf_net getName]"

# the builder made a branch for the tx_clk port buffer, which now hangs on the
# leaf net, so that branch's buffers drive nothing and load the mux output
# with a wire to the north edge
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      set loaded 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set loaded 1
          break
        }
      }
      if {!$loaded} {
        puts "removed unloaded clock buffer [$inst getName] on [$net getName]"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set found 1
      }
    }
  }
  return $removed
}
remove_unloaded_buffers

# the builder leaves the transmit mux 30 um north of the OR gate that feeds
# it; beside the gate both its input and output wires are short
set gate [$block findInst u_txclk.u_or]
set mux [$block findInst u_txclk.u_test_mux.u_ao]
lassign [$gate getLocation] x y
$mux setLocation $x $y
$mux setPlacementStatus PLACED

set_propagated_clock [all_clocks]
estimate_parasitics -placement

detailed_placement
check_legal
write_db $out_dir/4_1_tree.odb

report_cts -out_file $out_dir/cts.rpt
foreach corner {SS FF} {
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 > $out_dir/clock_latency_$corner.rpt
  report_clock_skew -scenes $corner -setup -digits 1 > $out_dir/clock_skew_$corner.rpt
}
write_figures $out_dir/tree.txt [utilization_figures [core_area_um2]]
