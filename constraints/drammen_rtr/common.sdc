set shift [expr {$sdc_mode eq "shift"}]
set sides {xn xp yn yp}

# link clocks
create_clock -name lnk_fast_clk -period 1000.0 [get_ports lnk_fast_clk]
create_clock -name lnk_slow_clk -period 1600.0 [get_ports lnk_slow_clk]

# core and receive clocks
if {$shift} {
  create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
  set tx_source scan_clk
} else {
  set rx_period [expr {$sdc_mode eq "compat" ? 1599.6 : 999.8}]
  create_clock -name core_clk -period 1176.5 [get_ports core_clk]
  foreach side $sides {
    create_clock -name rx_clk_$side -period $rx_period [get_ports rx_clk_$side]
  }
  set tx_source [expr {$sdc_mode eq "compat" ? "lnk_slow_clk" : "lnk_fast_clk"}]
}

# forwarded transmit clocks
foreach side $sides {
  create_generated_clock -name tx_fwd_clk_$side -source [get_ports $tx_source] -master_clock $tx_source -divide_by 1 [get_ports tx_clk_$side]
}

# uncertainty
if {$shift} {
  set_clock_uncertainty -setup 300.0 [all_clocks]
} else {
  set_clock_uncertainty -setup 35.3 [get_clocks core_clk]
  set_clock_uncertainty -setup 30.0 [get_clocks lnk_fast_clk]
  set_clock_uncertainty -setup 48.0 [get_clocks lnk_slow_clk]
  set_clock_uncertainty -setup [expr {$sdc_mode eq "compat" ? 48.0 : 30.0}] [get_clocks {rx_clk_* tx_fwd_clk_*}]
}
set_clock_uncertainty -hold 10.0 [all_clocks]

# test mode and scan enable
# every clock root selects scan_clk while test_mode is high
set_case_analysis $shift [get_ports test_mode]
if {$shift} {
  set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*"]
  set scan_enables [concat [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SE"] [get_pins u_port_*/scan_en]]
  # scan_en is held at the scan flops and partitions but not at the clock
  # gates, because OpenSTA passes no rising edge through an ICG whose SE is
  # held at 1, and the gated registers would drop out of the timing and of
  # the mean clock arrival
  set_case_analysis 1 $scan_enables
} else {
  # the scan path is off in the functional modes
  set_case_analysis 0 [get_ports scan_en]
}

# idle clocks at the partitions
# the partitions' clock muxes are inside their timing model, which has arcs
# from every clock pin. A clock that the mode leaves unused is held at 0, and
# the link clock that the transmit muxes leave out is stopped at the
# partition pins, because inside it only runs the mux's own control
if {$shift} {
  set_case_analysis 0 [get_ports {core_clk rx_clk_*}]
  set_sense -type clock -stop_propagation -clocks [get_clocks {lnk_fast_clk lnk_slow_clk}] [get_pins {u_port_*/lnk_fast_clk u_port_*/lnk_slow_clk}]
} elseif {$sdc_mode eq "compat"} {
  set_case_analysis 0 [get_ports scan_clk]
  set_sense -type clock -stop_propagation -clocks [get_clocks lnk_fast_clk] [get_pins u_port_*/lnk_fast_clk]
} else {
  set_case_analysis 0 [get_ports scan_clk]
  set_sense -type clock -stop_propagation -clocks [get_clocks lnk_slow_clk] [get_pins u_port_*/lnk_slow_clk]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register file has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# phy receive and transmit
if {$shift} {
  set phyrx_max 4000.0
  set phyrx_min 0.0
  set phytx_max 4000.0
  set phytx_min 0.0
} elseif {$sdc_mode eq "compat"} {
  set phyrx_max 720.0
  set phyrx_min 60.0
  set phytx_max 640.0
  set phytx_min -60.0
} else {
  set phyrx_max 450.0
  set phyrx_min 60.0
  set phytx_max 400.0
  set phytx_min -60.0
}
if {$shift} {
  set scan_edge [at_mean_arrival scan_clk]
}
foreach side $sides {
  set rx_edge [expr {$shift ? $scan_edge : "-clock rx_clk_$side"}]
  set_input_delay {*}$rx_edge -max $phyrx_max [get_ports phyrx_${side}_*]
  set_input_delay {*}$rx_edge -min $phyrx_min [get_ports phyrx_${side}_*]
  set_output_delay -clock tx_fwd_clk_$side -max $phytx_max [get_ports phytx_${side}_*]
  set_output_delay -clock tx_fwd_clk_$side -min $phytx_min [get_ports phytx_${side}_*]
}

# nic
set nic_inputs [get_ports {nic_inj_valid nic_inj_flit* nic_inj_side* nic_ej_credit}]
set nic_outputs [get_ports {nic_up nic_inj_credit* nic_ej_valid nic_ej_flit* nic_ej_side*}]
if {$shift} {
  set nic_edge $scan_edge
  set nic_max 4000.0
} else {
  set nic_edge [at_mean_arrival core_clk]
  set nic_max 410.0
}
set_input_delay {*}$nic_edge -max $nic_max $nic_inputs
set_input_delay {*}$nic_edge -min 0.0 $nic_inputs
set_output_delay {*}$nic_edge -max $nic_max $nic_outputs
set_output_delay {*}$nic_edge -min 0.0 $nic_outputs

# scan ports
if {$shift} {
  set_input_delay {*}$scan_edge -max 4000.0 [get_ports {scan_in* scan_en}]
  set_input_delay {*}$scan_edge -min 0.0 [get_ports {scan_in* scan_en}]
  set_output_delay {*}$scan_edge -max 4000.0 [get_ports scan_out*]
  set_output_delay {*}$scan_edge -min 0.0 [get_ports scan_out*]
} else {
  # the chains carry no data while scan_en is low, and shift is timed in its own mode
  set_case_analysis 0 [get_ports scan_in*]

  # nothing samples scan_out outside shift, so the chain ends are only bounded there
  set_max_delay 1000.0 -ignore_clock_latency -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
}

# register port
# reg_req is synchronized into the core, and the requester holds address,
# data and reg_we until reg_ack rises. The inputs are bounded to 1.0 ns so
# that the held data has settled when the synchronized request arrives
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_max_delay 1000.0 -ignore_clock_latency -from $reg_inputs
set_false_path -hold -from $reg_inputs

# reg_rdata and reg_ack are loaded on one core_clk edge, and every data bit
# must settle before reg_ack rises at the pins. The data's latest delay and
# the acknowledge's earliest are 100 ps apart, the core_clk skew limit, which
# covers the difference between their registers' clock arrivals
set_max_delay 300.0 -ignore_clock_latency -to [get_ports reg_rdata*]
set_false_path -hold -to [get_ports reg_rdata*]
set_max_delay 1000.0 -ignore_clock_latency -to [get_ports reg_ack]
set_min_delay 400.0 -ignore_clock_latency -to [get_ports reg_ack]

# resets
# every reset is asynchronous at its pin and enters each domain through rtr_rst_sync
set reset_inputs [get_ports {core_rst_n lnk_rst_n rx_rst_n_*}]
set_max_delay 1000.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
