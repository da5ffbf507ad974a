set mode $::env(MODE)
set corner $::env(CORNER)
set scope $::env(SCOPE)

# Late arrival of a rising edge at each clock pin. The tree is measured
# without the derates of the constraints, which are margins for timing. Pin
# properties are read only after a full update, since sta can crash on a
# property read before it.
proc arrivals {pins} {
  unset_timing_derate
  worst_slack -max
  set values {}
  set unreached {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend values [list [get_full_name $pin] $value]
    } else {
      lappend unreached [get_full_name $pin]
    }
  }
  if {[llength $unreached] > 0} {
    error "[llength $unreached] clock pins without an arrival, such as [lindex $unreached 0]"
  }
  return $values
}

proc spread {values} {
  set sorted [lsort -real -index 1 $values]
  return [list [llength $sorted] [lindex $sorted 0 1] [lindex $sorted end 1] [lindex $sorted 0 0] [lindex $sorted end 0]]
}

proc report_group {kind label values} {
  if {[llength $values] == 0} {
    error "no clock pins in $label"
  }
  lassign [spread $values] count low high first last
  puts [format "CLOCK %s %s %s %s sinks %d insertion %.1f skew %.1f earliest %s latest %s" \
    $kind $::mode $::corner $label $count $high [expr {$high - $low}] $first $last]
}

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
  set_propagated_clock [all_clocks]

  # OpenSTA passes no rising edge through an ICG whose test enable is held
  # at 1, so scan_en is released here. It selects only data and the gates'
  # test enable, never a clock path.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }

  # In shift the core tree carries scan_clk, so its sinks are those that
  # core_clk reaches in the functional modes.
  if {$mode eq "shift"} {
    set handle [open $::env(SINKS)]
    set pins [get_pins [split [string trim [read $handle]] "\n"]]
    close $handle
  } else {
    set pins [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "is_clock==1"]
    set handle [open $::env(SINKS) w]
    puts $handle [join [lmap pin $pins {get_full_name $pin}] "\n"]
    close $handle
  }
  set values [arrivals $pins]
  report_group core all $values
  set top {}
  foreach value $values {
    if {![string match u_port_*/* [lindex $value 0]]} {
      lappend top $value
    }
  }
  report_group core top $top
  foreach side $sides {
    report_group core u_port_$side [lsearch -all -inline -glob -index 0 $values u_port_$side/*]
  }
} else {
  # a partition alone, from its link clock pins through the transmit mux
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
  set_propagated_clock [all_clocks]
  set clock [expr {$mode eq "compat" ? "lnk_slow_clk" : "lnk_fast_clk"}]

  # the mux's own control and synchronizers run on the raw link clocks
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_clock==1"] {
    if {![string match u_txclk.* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  report_group link $clock [arrivals $pins]
}
