set mode $::env(MODE)
set corner $::env(CORNER)
set scope $::env(SCOPE)

# a built tree has the tree builder's buffers at each level
proc require_tree {pattern label} {
  if {[llength [get_cells -quiet $pattern]] == 0} {
    error "no clock tree buffers ($pattern) in $label"
  }
}

if {$scope eq "core"} {
  source [file join [file dirname [info script]] flat_load.tcl]
  require_tree clkbuf* "the top netlist"
  require_tree u_port_xn/clkbuf* "the partition netlist"
  set clocks {core_clk}
} else {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
  source [file join [file dirname [info script]] .. flow lib libraries.tcl]
  set macro_libs {}
  read_timing $corner
  read_verilog $::env(PORT_NETLIST)
  link_design rtr_port
  require_tree clkbuf* "the partition netlist"
  if {$::env(PORT_SPEF) ne ""} {
    read_spef $::env(PORT_SPEF)
  }
  set clock_tree_built 1
  set sdc_mode $mode
  source constraints/rtr_port/common.sdc
  set clocks [list core_clk rx_clk [expr {$mode eq "compat" ? "lnk_slow_clk" : "lnk_fast_clk"}]]
}
set_propagated_clock [all_clocks]

# release scan_en in shift, because OpenSTA passes no clock through an ICG with
# SE held at 1 (scan_en only selects data and opens the gates)
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# tree without timing derates
# update fully first, because sta can crash on a pin property read before it
unset_timing_derate
worst_slack -max

set output [open $::env(ARRIVALS) w]
if {$mode ne "shift"} {
  foreach clock $clocks {
    foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_clock==1"] {
      puts $output "timer\t$clock\t[get_full_name $pin]"
    }
  }
}

# late arrival of a rising edge at each traced sink
set input [open $::env(SINKS)]
foreach name [split [string trim [read $input]] "\n"] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0 && [llength [get_ports -quiet $name]] == 1} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {[llength $pin] != 1} {
    puts $output "missing\t$name"
    continue
  }
  set value [get_property $pin arrival_max_rise]
  if {[string is double -strict $value] && abs($value) < 1e20} {
    puts $output "arrival\t$name\t$value"
  } else {
    puts $output "unreached\t$name"
  }
}
close $input
close $output
puts "CLOCK TREE SESSION DONE"
