source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/2_pdn.odb
read_timing SS
read_constraints $sdc_dir/fast.sdc
apply_derates
source $flow_dir/lib/rc.tcl
set_wire_rc -signal -resistance $place_wire_resistance -capacitance $place_wire_capacitance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# core clock mux beside the core_clk pin before placement, because among its
# registers it shares a leaf with a partition pin and gets a slow clock edge
proc place_beside_port {port_name inst_names} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set total 0
  foreach name $inst_names {
    incr total [[[$block findInst $name] getMaster] getWidth]
  }
  # nearest row, and in it the nearest free span of the cells' width
  set best {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set y [$rbox yMin]
    if {abs($y - $py) > 10000} {
      continue
    }
    set taken {}
    foreach inst [$block getInsts] {
      if {[$inst isPlaced]} {
        set ibox [$inst getBBox]
        if {[$ibox yMin] < [$rbox yMax] && [$ibox yMax] > $y} {
          lappend taken [list [$ibox xMin] [$ibox xMax]]
        }
      }
    }
    set x [expr {min(max($px - $total, [$rbox xMin]), [$rbox xMax] - $total)}]
    set x [expr {[$rbox xMin] + (($x - [$rbox xMin]) / $site_width) * $site_width}]
    while {$x >= [$rbox xMin]} {
      set clash 0
      foreach span $taken {
        if {[lindex $span 0] < $x + $total && [lindex $span 1] > $x} {
          set clash 1
        }
      }
      if {!$clash} {
        break
      }
      set x [expr {$x - $site_width}]
    }
    if {$x < [$rbox xMin]} {
      continue
    }
    set distance [expr {abs($x + $total - $px) + abs($y - $py)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $x $y [$row getOrient]]
    }
  }
  lassign $best distance x y orient
  foreach name $inst_names {
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "placed %s at %.3f %.3f, beside %s" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] $port_name]
    incr x [[$inst getMaster] getWidth]
  }
}
place_beside_port core_clk {u_core_clk_mux.u_ao u_core_clk_mux.u_inv}

# one low tie cell a load, because repair leaves tie nets alone, while the
# high ones stay shared on each SRAM's write mask
repair_tie_fanout -separation 0.5 [get_lib_pins */${tie_lo_cell}/L]

# allocation loop cluster, when one is set
source [file join [file dirname [info script]] loop.tcl]
set block [ord::get_db_block]
if {[llength $loop_cluster] == 4} {
  set held_cluster [hold_loop_cluster $block $loop_cluster [lindex $keepouts 0]]
}

# wirelength placement for the chain order
# a site of padding each side spreads the crossbar muxes, whose pins crowd M2
# and M3 at the corner. The density penalty ramps at most 2% an iteration,
# because at the default 5% the placement of the registered allocation checks
# diverged in its last 40 iterations (wirelength 486,000 to 1,201,000 um, the
# logic spread over the whole west arm)
global_placement -density $place_density -pad_left 1 -pad_right 1 -max_phi_coef 1.02
if {[llength $loop_cluster] == 4} {
  release_loop_cluster $block $held_cluster
}

# registers of the ports named, with the cells between them and their pins, at
# their pins on the notch edge, left for legalization. reg_rdata has 300 ps from
# its registers' clock pins to its pins (Drammen-RTR timing constraints,
# Exceptions), and on release 1.2 the placer left them where rtr_regs' logic
# sits, 126.5 ps of wire from reg_rdata[4]'s pin. Their data inputs have the
# core cycle.
proc place_at_pins {pattern edge_x} {
  set block [ord::get_db_block]
  set edge [expr {round($edge_x * [$block getDbUnitsPerMicron])}]
  set count 0
  set constant 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set chain {}
    set net [$bterm getNet]
    while {[llength $chain] < 3} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq {}} {
        break
      }
      lappend chain $driver
      if {[regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
        break
      }
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
    # a bit that reads as a constant is driven from a tie cell and stays put
    if {[llength $chain] > 0 && [regexp {^TIE} [[[lindex $chain end] getMaster] getName]]} {
      incr constant
      continue
    }
    if {[llength $chain] == 0 || ![regexp {^(DFF|SDF)} [[[lindex $chain end] getMaster] getName]]} {
      error "port [$bterm getName]: no register within three single-input cells of its pin"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x $edge
    foreach inst $chain {
      set master [$inst getMaster]
      set x [expr {$x - [$master getWidth]}]
      $inst setLocation $x [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
    incr count
  }
  if {$count == 0} {
    error "no register drives a port matching $pattern"
  }
  puts "at their pins: the registers of $count ports matching $pattern, $constant more driven by tie cells"
}
place_at_pins {reg_rdata*} [lindex $keepouts 0 0]
write_db $out_dir/3_1_global.odb

scan_stitch $scan_chains 10.0 $out_dir/scan_chains.txt
write_db $out_dir/3_2_scan.odb

# phy port buffers
# one buffer a port, the same cell for data and clocks, never repaired because
# a delay cell on a phy net breaks the interface timing
set block [ord::get_db_block]
set phy_master [[ord::get_db] findMaster $phy_buffer_cell]
set phy_y [expr {[[$block getCoreArea] yMax] - [[[lindex [$block getRows] 0] getBBox] dy]}]
set phy_count 0
set phy_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(phyrx_|phytx_|rx_clk_|tx_clk_)} $name]} {
    continue
  }
  set outer [$bterm getNet]
  set inner [odb::dbNet_create $block [regsub -all {\[([0-9]+)\]} $name {_\1}]_part]
  set buffer [odb::dbInst_create $block $phy_master phy_buffer_$phy_count]
  foreach iterm [$outer getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax] - [$phy_master getWidth]) / 2}] $phy_y
  $buffer setPlacementStatus PLACED
  lappend phy_buffers $buffer
  incr phy_count
}

# supplies joined ahead of dont_touch, which global_connect respects
connect_supplies
foreach buffer $phy_buffers {
  $buffer setDoNotTouch 1
}
puts "phy ports: $phy_count buffered with $phy_buffer_cell"

# other ports buffered, then slew, capacitance and fanout repaired
# the scan port cases are lifted for this, because buffer_ports skips an
# input under a case and repair would leave the scan_en and test_mode loads
# on the port
estimate_parasitics -placement
set phy_nets [get_nets {phyrx_* phytx_* rx_clk_* tx_clk_*}]
set_dont_touch $phy_nets
set scan_ports [get_ports {scan_en test_mode scan_clk scan_in*}]
unset_case_analysis $scan_ports
buffer_ports -inputs -outputs
repair_design -slew_margin 25 -cap_margin 15
set_case_analysis 0 $scan_ports
write_db $out_dir/3_4_repair.odb

repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100
unset_dont_touch $phy_nets
write_db $out_dir/3_5_timing_repair.odb

# spares
set spare_masters {INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R}
place_spares $spare_masters 8

move_out_of_keepouts $keepouts
detailed_placement
optimize_mirroring
check_legal
write_db $out_dir/3_place.odb

write_figures $out_dir/place.txt [utilization_figures [core_area_um2]]
