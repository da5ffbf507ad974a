proc master_area {master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
}

# utilization over the true outline
proc utilization_figures {core_area} {
  set cells 0.0
  set taps 0.0
  set macros 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set percent [expr {100.0 * ($cells + $taps + $macros) / $core_area}]
  return [dict create cells $count cell_area_um2 [format %.1f $cells] tap_area_um2 [format %.1f $taps] \
    macro_area_um2 [format %.1f $macros] core_area_um2 [format %.1f $core_area] utilization_pct [format %.2f $percent]]
}

proc write_figures {path figures} {
  set handle [open $path w]
  dict for {key value} $figures {
    puts $handle "$key\t$value"
  }
  close $handle
  dict for {key value} $figures {
    puts "$key: $value"
  }
}

# worst setup by path class and capture clock
proc report_timing_classes {mode path} {
  group_path -name in2reg -from [all_inputs] -to [all_registers -data_pins]
  group_path -name reg2out -from [all_registers -clock_pins] -to [all_outputs]
  group_path -name in2out -from [all_inputs] -to [all_outputs]
  group_path -name reg2reg -from [all_registers -clock_pins] -to [all_registers -data_pins]

  set handle [open $path w]
  puts $handle "mode\tclass\tclock\tslack_ps\tfailing\tstartpoint\tendpoint"
  foreach class {reg2reg in2reg reg2out in2out} {
    set worst [dict create]
    set failing [dict create]
    foreach path_end [find_timing_paths -path_delay max -path_group $class -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set clock [get_property $path_end endpoint_clock]
      if {$clock eq "" || $clock eq "NULL"} {
        set clock unclocked
      } else {
        set clock [get_name $clock]
      }
      set slack [get_property $path_end slack]
      if {$slack < 0} {
        dict incr failing $clock
      }
      if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
      }
    }
    foreach clock [lsort [dict keys $worst]] {
      lassign [dict get $worst $clock] slack start end
      set count [expr {[dict exists $failing $clock] ? [dict get $failing $clock] : 0}]
      puts $handle [format "%s\t%s\t%s\t%.1f\t%d\t%s\t%s" $mode $class $clock $slack $count $start $end]
    }
  }
  close $handle
}

# core area in um2, from the core polygon where the level gives one
proc core_area_um2 {} {
  global core_polygon
  if {[info exists core_polygon]} {
    set area 0.0
    set count [expr {[llength $core_polygon] / 2}]
    for {set i 0} {$i < $count} {incr i} {
      set j [expr {($i + 1) % $count}]
      lassign [lrange $core_polygon [expr {2 * $i}] [expr {2 * $i + 1}]] x0 y0
      lassign [lrange $core_polygon [expr {2 * $j}] [expr {2 * $j + 1}]] x1 y1
      set area [expr {$area + $x0 * $y1 - $x1 * $y0}]
    }
    return [expr {abs($area) / 2.0}]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set core [ord::get_db_core]
  return [expr {[$core dx] * [$core dy] / double($units * $units)}]
}

# worst setup and hold of each loaded corner, in ps
proc report_corner_slacks {label} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "slack %s %s setup %.1f hold %.1f" $label $name $setup $hold]
  }
}
