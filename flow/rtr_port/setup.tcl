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

set_thread_count 8
set macro_libs {}
set keepouts {}

# floorplan
set utilization 0.58
set core_width 35.64
set core_margin 1.08

# routing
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
