set corner $::env(CORNER)
set sides {xn xp yn yp}

# the top with the partition's timing model, or both levels linked flat
if {$::env(SCOPE) eq "flat"} {
  source [file join [file dirname [info script]] flat_load.tcl]
} else {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
  source [file join [file dirname [info script]] .. flow lib libraries.tcl]
  set macro_libs [list $sram_lib]
  read_timing $corner
  read_liberty $::env(MODEL)
  read_verilog $::env(TOP_NETLIST)
  link_design drammen_rtr
  read_spef $::env(TOP_SPEF)
  set clock_tree_built 1
  set sdc_mode $::env(MODE)
  source constraints/drammen_rtr/common.sdc
}
set_propagated_clock [all_clocks]

# arrivals without derates, as the top's tree is balanced
# update fully first, because sta can crash on a pin property read before it
unset_timing_derate
worst_slack -max

set output [open $::env(ARRIVALS) w]
if {$::env(SCOPE) eq "flat"} {
  set registers [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "is_clock==1"]
  foreach side $sides {
    set early {}
    set late {}
    foreach pin $registers {
      if {[string match u_port_$side/* [get_full_name $pin]]} {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
      }
    }
    if {[llength $late] == 0} {
      error "no core_clk register in u_port_$side"
    }
    puts $output [format "%s\t%d\t%.2f\t%.2f" $side [llength $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
} else {
  foreach side $sides {
    set pin [get_pins u_port_$side/core_clk]
    puts $output [format "%s\t1\t%.2f\t%.2f\t%.2f" $side [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
}
close $output
puts "MODEL INSERTION SESSION DONE"
