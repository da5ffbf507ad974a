# In shift, scan_en holds each clock gate's SE at 1, and OpenSTA then passes no
# clock edge through the gate, so the FIFO rows behind the gates are left
# untimed while sign-off times them. For repair, scan_en is held at the scan
# flops alone, and the scan inputs are referred again to the mean clock
# arrival of all registers, gated ones included, as sign-off measures it.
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
