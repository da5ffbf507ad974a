set design rtr_port
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set out_dir $::env(LEVEL_DIR)
set synth_dir $::env(SYNTH_DIR)
set sdc_dir $::env(SDC_DIR)

source $flow_dir/lib/libraries.tcl
source $flow_dir/lib/constraints.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/spares.tcl
source $flow_dir/lib/keepouts.tcl
source $flow_dir/scan.tcl

set_thread_count $::env(THREADS)
set macro_libs {}
set keepouts {}

# floorplan
# the core is sized from the routed cell area without taps, because repair
# adds about a fifth to the synthesized area. 3,543.1 um2 were routed on
# release 1.1, and half a percent is added for the raised M5 and M6
# capacitance. 60% is the middle of the window.
set routed_cell_area 3560.0
set utilization 0.60
set core_width 35.64
set core_margin 1.08

# routing layers
set signal_layers M2-M6
set clock_layers M4-M6

# scan chains: clocks, then chain numbers
set scan_chains {
  {{core_clk} {0 1}}
  {{rx_clk} {2}}
  {{lnk_fast_clk lnk_slow_clk} {3}}
}

# placement
set place_density 0.66
set place_setup_margin 20.0
set max_utilization 70

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_wire_layer M5
set hold_margin 5.0
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set cts_setup_margin 10.0
set tx_clk_tap_levels 2

# phytx hold in fast and compat gets 18 ps beyond the constraints' 10 ps of
# uncertainty, because the top times these outputs through the partition's
# model without the common path of data and forwarded clock
set phytx_hold_uncertainty 28.0
proc implementation_margins {mode} {
  global phytx_hold_uncertainty
  if {$mode in {fast compat}} {
    set_clock_uncertainty -hold $phytx_hold_uncertainty [get_clocks tx_fwd_clk]
  }
}

# global and detailed route
set global_route_adjustments {M2 0.6 M3 0.45 M4 0.15 M5 0.15 M6 0.15}
# extra hold margin on global-route estimates, because routed hold at FF comes
# out worse than placed, and a larger margin after the tree breaks the
# utilization cap
set grt_hold_margin 12.0
set route_iterations 64

# ECO on the routed database
set eco_hold_margin 3.0
set eco_slew_margin 5
set eco_cap_margin 5
set eco_route_margin 3.0

set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
