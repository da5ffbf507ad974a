# scan_en held at the scan flops alone and scan_in referred to the mean arrival
# of every register, because OpenSTA passes no clock through a gate with SE at 1
# and the FIFO rows behind the gates would go untimed
proc time_gated_scan_rows {} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"]] {
    if {[string match */SE [get_full_name $pin]]} {
      lappend scan_enables $pin
    }
  }
  set_case_analysis 1 $scan_enables
  set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 -add_delay [get_ports scan_in*]
}
