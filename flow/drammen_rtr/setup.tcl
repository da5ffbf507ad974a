set design drammen_rtr
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set out_dir $::env(LEVEL_DIR)
set synth_dir $::env(SYNTH_DIR)
set sdc_dir $::env(SDC_DIR)
set port_views $::env(PORT_VIEWS)

source $flow_dir/lib/libraries.tcl
source $flow_dir/lib/constraints.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/spares.tcl
source $flow_dir/lib/keepouts.tcl
source $flow_dir/scan.tcl

set_thread_count $::env(THREADS)
set macro_lefs [list $sram_lef $port_views/rtr_port.lef]
set macro_libs [list $sram_lib $port_views/rtr_port_CORNER.lib]

# floorplan
set utilization 0.52
set core_margin 2.16
set channel 4.32
# corridor for the nets that cross the corner on M2, M4 and M6 (about 1,780),
# because a narrower one left the detailed route with violations
set corridor_height 49.95
# rows between the north edge and the partitions for the phy port buffers
set phy_strip_height 3.78
set sram_gap 4.32
set macro_halo 2.16

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# scan chains: clocks, then chain numbers
set scan_chains {
  {{core_clk} {0 1 2 3}}
}

# placement
set place_density 0.60
# box of the switch allocation loop's cluster from the inner corner of the L
# (x0 y0 x1 y1, um), or none. Every cluster tried there either overflowed
# global route or read worse at global route than no cluster, so none is set.
set loop_cluster {}
# 5% of the period with ideal clocks, because the tree, the route and
# extraction each take some of it, and a repair to zero stops there
set place_setup_margin 59.0
# wire RC of the placement estimate (kohm/um, fF/um). Global-route wires of
# the placed top run 1.3 to 1.4 times their Steiner length, and with the
# platform's values its worst 500 core_clk endpoints lost 91 ps on average
# (make place-compare). The capacitance is that of the long nets on global
# route per um of Steiner length, with which the worst 500 endpoints of the
# estimate lose nothing on average. The platform's resistance is kept, since
# long nets route at 29 ohm/um against its 32.
set place_wire_resistance 3.23151E-02
set place_wire_capacitance 0.235
set phy_buffer_cell BUFx4_ASAP7_75t_R

# clock tree
# LVT tree buffers, as in the chains and the partitions' trees: with SLVT ones
# (SS to FF delay ratio 1.6 against 1.75) the most chained branches ended
# 53 ps ahead of the others at FF
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_region_buffer BUFx16f_ASAP7_75t_L
set region_repeater_distance 100
set sram_clock_pins {rclk wclk}
set sram_clock_levels 3
# the first is the default, in the middle of the trim range
set sram_clock_drivers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L}
# SRAM inputs missed hold by 16.8 ps at FF with the SRAMs on their writers'
# clock. Clocking them 16 ps earlier clears that under the 5% late derate, and
# the top's tree is 1.74 times slower at SS, where the balance reads it.
set sram_clock_lead 28.0
set clock_balance_cell BUFx6f_ASAP7_75t_L
# above a BUFx6f stage (17 to 22 ps), so that no chain overshoots the target
set clock_balance_step 25.0
set clock_trim_cells {BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# clock pin slew at SS on global-route wires
set clock_slew_target 80.0
# the fitted layer RC needed more than four rounds on the release placement
set clock_balance_rounds 6
# loop paths whose clock share the tree stage reports
set loop_clock_paths 20
# clock gates above loop registers stay on the gate driver at the root,
# because moved under the loop's region the crossbar gates' chains overflowed
# the balance reroute at the inner corner, and SHIFT insertion read 575.1 ps
set loop_clock_gates 0

# timing repair, in ps
set corners {SS FF}
set hold_margin 15.0
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# hold cells stay off nets with less setup slack at SS than this plus grt_setup_margin (hold6954 took 118.1 ps)
set hold_cell_setup_cost 120.0

# route and fill
# the worst 500 endpoints lose up to 40.9 ps from global route to extraction
# with the fitted layer RC (make rc-compare on release 1.1)
set grt_setup_margin 41.0
# M2 and M3 keep more tracks free than above, since the detailed route's
# markers on release 1.2 were mostly end-of-line and short faults on M2 to M4
# in the west arm's dense column; a global route of that build's tree
# database with these values moved 18% of the M2 and 9% of the M3 demand
# upward, with no overflow on any layer. The corridor keeps about 2,290
# horizontal tracks for its 1,777 nets.
set global_route_adjustments {M2 0.45 M3 0.35 M4 0.15 M5 0.15 M6 0.10 M7 0.10}
# The router's passes end at 24, since on release 1.2 its last marker stood
# from the 22nd pass to the 43rd at one to four minutes a pass; the nets of the
# markers left are then routed again afresh, in rounds of 16 passes
set route_iterations 24
set marker_rounds 2
set marker_route_iterations 16
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# the partition model states its input hold times at nominal delay, while
# flat timing derates the partition's own clock tree, so hold checks at the
# partition pins are scaled as that tree is wherever hold is repaired.
# The nic and scan inputs count from the mean register arrival, which flat
# timing takes over the partitions' registers as well. Those arrive earlier
# than the top's own, so the inputs' minimum delays are moved earlier by the
# difference of the reference arrivals that flat timing and the top's own
# timing of release 1.1 chose (ps). The constraints' minimum is 0
set mean_arrival_lead {
  fast {SS 60.5 FF 29.2}
  compat {SS 60.5 FF 29.2}
  shift {SS 36.3 FF 19.3}
}
proc implementation_margins {mode} {
  global mean_arrival_lead nic_edge scan_edge
  set_timing_derate -cell_check -early 1.05 [get_cells u_port_*]

  # the corner is the one whose cell libraries the session has read
  set corners {}
  foreach corner {SS FF} {
    if {[llength [get_libs -quiet *_${corner}_nldm_*]] > 0} {
      lappend corners $corner
    }
  }
  if {[llength $corners] != 1} {
    error "implementation margins need the libraries of one corner, SS or FF, and found [llength $corners]"
  }
  set lead [dict get $mean_arrival_lead $mode [lindex $corners 0]]
  set_input_delay {*}$nic_edge -min [expr {-$lead}] [get_ports {nic_inj_valid nic_inj_flit* nic_inj_side* nic_ej_credit}]
  if {$mode eq "shift"} {
    set_input_delay {*}$scan_edge -min [expr {-$lead}] [get_ports scan_in*]
  }
}

# ECO on the routed database
# phy ports and their buffers take no repair, and scan ports keep their
# constraints in shift. The final extraction read hold at FF up to 9.3 ps
# below the eco's own timing on nets that it did not touch, since its new
# wires add coupling (the clock of u_inbuf_4.u_sram_lo, release 1.1)
set eco_hold_margin 10.0
# extracted slew exceeds the global-route estimate by up to 28.9% of the
# limit, and capacitance by up to 15.9%, with the fitted layer RC (make
# eco-margins on release 1.1)
set eco_slew_margin 30
set eco_cap_margin 16
set eco_route_margin 3.0
set eco_phy_ports {^(phyrx_|phytx_|rx_clk_|tx_clk_)}
set eco_gated_scan_rows 0
# shift at SS sees every slew miss, the scan enable nets too, which fast
# holds constant
set eco_design_sessions {shift:SS}
set max_utilization 100

# outline written by the floorplan: core_polygon, notch and keepouts
set keepouts {}
if {[file exists $out_dir/geometry.tcl]} {
  source $out_dir/geometry.tcl
}
