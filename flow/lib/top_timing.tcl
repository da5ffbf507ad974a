# slow and fast corners in one session, macro views included
proc read_corners {corners} {
  global macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
  }
}

# core_clk insertion and skew, partition latency from its views
proc core_clock_figures {corner} {
  sta::redirect_string_begin
  report_clock_latency -clocks core_clk -include_internal_latency -scenes $corner -digits 1
  set log [sta::redirect_string_end]
  set latency 0.0
  set skew 0.0
  foreach line [split $log "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> low high]} {
      set latency [expr {max($latency, $high)}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+skew$} $line -> value]} {
      set skew [expr {max($skew, $value)}]
    }
  }
  return [list $latency $skew $log]
}

# worst setup and hold of every loaded corner
proc slack_figures {} {
  set figures [dict create]
  foreach name [sta::scenes] {
    dict set figures setup_${name}_ps [format %.1f [sta::worst_slack -max -scene $name]]
    dict set figures hold_${name}_ps [format %.1f [sta::worst_slack -min -scene $name]]
    dict set figures tns_${name}_ps [format %.1f [sta::total_negative_slack -max -scene $name]]
  }
  return $figures
}
