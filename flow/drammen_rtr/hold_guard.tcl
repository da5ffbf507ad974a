set hold_guard_files $out_dir/setup_slack_*.tsv

proc sta_pin_of {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc setup_slack_of {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

proc hold_guard_threshold {} {
  global grt_setup_margin hold_cell_setup_cost
  return [expr {$grt_setup_margin + $hold_cell_setup_cost}]
}

# fast mode at SS: setup slack of every signal net through its driver, and of
# each load pin of the nets under the guard threshold
proc write_setup_slacks {stage} {
  global out_dir
  set threshold [hold_guard_threshold]
  set path $out_dir/setup_slack_$stage.tsv
  set handle [open $path.tmp w]
  set nets 0
  set guarded 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set slack [setup_slack_of [sta_pin_of $driver]]
    if {$slack eq ""} {
      continue
    }
    puts $handle [format "net\t%s\t%.1f" [$net getName] $slack]
    incr nets
    if {$slack >= $threshold} {
      continue
    }
    incr guarded
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load_slack [setup_slack_of [sta_pin_of $iterm]]
      if {$load_slack eq ""} {
        set load_slack 1e9
      }
      puts $handle [format "pin\t%s/%s\t%.1f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $load_slack]
    }
  }
  close $handle
  if {$nets == 0} {
    error "hold guard: no net with a setup slack to write"
  }
  file rename -force $path.tmp $path
  puts [format "hold guard: %d nets written to %s, %d under %.1f ps" $nets [file tail $path] $guarded $threshold]
}

proc newest_setup_slacks {} {
  global hold_guard_files
  set newest ""
  foreach path [glob -nocomplain $hold_guard_files] {
    if {$newest eq "" || [file mtime $path] > [file mtime $newest]} {
      set newest $path
    }
  }
  if {$newest eq ""} {
    error "hold guard: no setup slack file ($hold_guard_files), so no hold repair can be guarded"
  }
  return $newest
}

# repair_timing -hold with the nets under the threshold held. A hold path
# whose nets are all held up to its endpoint gets a hold cell on its own load
# pin past the fork, where that pin's slack can pay for it, and the repair
# then runs again on the new net
proc guarded_hold_repair {margin args} {
  set threshold [hold_guard_threshold]
  set source [newest_setup_slacks]
  set nets [dict create]
  set pins [dict create]
  set handle [open $source]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] kind name slack
    if {$kind eq "net" && $slack < $threshold} {
      dict set nets $name 1
    } elseif {$kind eq "pin"} {
      dict set pins $name $slack
    }
  }
  close $handle

  set block [ord::get_db_block]
  set held [dict create]
  dict for {name -} $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      dict set held $name $net
    }
  }
  puts [format "hold guard: %d nets held from %s (setup slack under %.1f ps)" [dict size $held] [file tail $source] $threshold]

  repair_timing -hold -hold_margin $margin {*}$args

  # load pins past the fork
  set split_cell [lindex [get_lib_cells HB1xp67_ASAP7_75t_R] 0]
  set split [dict create]
  set refused 0
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set points [get_property $path points]
    set chosen ""
    for {set index [expr {[llength $points] - 1}]} {$index > 0} {incr index -1} {
      set pin [get_property [lindex $points $index] pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {![dict exists $held [[$iterm getNet] getName]]} {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $pins $name] || [dict get $pins $name] >= $threshold} {
        set chosen $iterm
        break
      }
    }
    if {$chosen eq ""} {
      incr refused
      continue
    }
    set name "[[$chosen getInst] getName]/[[$chosen getMTerm] getName]"
    if {[dict exists $split $name]} {
      continue
    }
    dict set split $name 1
    set net [$chosen getNet]
    lassign [[$chosen getInst] getLocation] x y
    set units [$block getDbUnitsPerMicron]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $split_cell -load_pins [list [sta::find_pin $name]] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name hold_split
    $net setDoNotTouch 1
  }
  puts "hold guard: [dict size $split] load pins split past the fork, $refused hold paths with no load pin that can pay"
  if {[dict size $split] > 0} {
    repair_timing -hold -hold_margin $margin {*}$args
  }

  dict for {name net} $held {
    $net setDoNotTouch 0
  }
}

# hold cells that the worst setup paths pass through, with their delay, also
# left by name in hold_guard_found
proc hold_cells_on_worst_paths {count} {
  global hold_cells hold_guard_found
  set patterns [lmap cell $hold_cells {string map {* .*} ^$cell$}]
  set paths [lrange [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]]
  if {[llength $paths] == 0} {
    error "hold guard: no setup path to check"
  }
  set cells [dict create]
  set delay 0.0
  foreach path $paths {
    set previous ""
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      set arrival [get_property $point arrival]
      if {$iterm ne "NULL" && $previous ne ""} {
        set inst [$iterm getInst]
        lassign $previous before_inst before_arrival
        set master [[$inst getMaster] getName]
        set is_hold [string match hold* [$inst getName]]
        foreach pattern $patterns {
          set is_hold [expr {$is_hold || [regexp $pattern $master]}]
        }
        if {$inst eq $before_inst && $is_hold && ![dict exists $cells [$inst getName]]} {
          dict set cells [$inst getName] [expr {$arrival - $before_arrival}]
          set delay [expr {$delay + $arrival - $before_arrival}]
          puts [format "hold guard: %s (%s) on the path to %s, %.1f ps" [$inst getName] $master \
            [get_full_name [get_property $path endpoint]] [expr {$arrival - $before_arrival}]]
        }
      }
      set previous [list "" $arrival]
      if {$iterm ne "NULL"} {
        set previous [list [$iterm getInst] $arrival]
      }
    }
  }
  set hold_guard_found $cells
  set last [get_property [lindex $paths end] slack]
  return [dict create hold_guard_paths [llength $paths] hold_guard_last_path_slack_ps [format %.1f $last] \
    hold_guard_cells [dict size $cells] hold_guard_delay_ps [format %.1f $delay]]
}

# the check: figures of fast mode at SS, and a stop on any hold cell
proc judge_hold_guard {label figures_path {figures {}} {stop 1}} {
  set check [hold_cells_on_worst_paths 100]
  set figures [dict merge $figures [slack_figures] $check]
  write_figures $figures_path $figures
  if {$stop && [dict get $check hold_guard_cells] > 0} {
    error "$label: [dict get $check hold_guard_cells] hold cells ([dict get $check hold_guard_delay_ps] ps) on the worst 100 setup paths of fast mode at SS"
  }
}

# hold cells of earlier sessions that a full reroute left on critical paths
# The reroute moves the wires under repairs that were chosen on the old wires,
# so the next round takes out every hold cell on the worst 100 setup paths of
# fast mode at SS or on a net with less setup slack than the global route's
# margin, and repairs hold again from the slacks read here.
proc write_costly_hold_cells {path} {
  global grt_setup_margin hold_cells hold_guard_found
  set patterns [lmap cell $hold_cells {string map {* .*} ^$cell$}]
  hold_cells_on_worst_paths 100
  set costly $hold_guard_found
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set is_hold 0
    foreach pattern $patterns {
      set is_hold [expr {$is_hold || [regexp $pattern $master]}]
    }
    if {!$is_hold || [dict exists $costly [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set slack [setup_slack_of [sta_pin_of $output]]
    if {$slack ne "" && $slack < $grt_setup_margin} {
      dict set costly [$inst getName] $slack
    }
  }
  set handle [open $path w]
  foreach name [dict keys $costly] {
    puts $handle $name
  }
  close $handle
  puts [format "hold guard: %d hold cells on the worst 100 setup paths or under %.1f ps, written to %s" \
    [dict size $costly] $grt_setup_margin [file tail $path]]
}

proc remove_hold_cells {path} {
  set handle [open $path]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  set cells {}
  foreach name $names {
    if {$name ne ""} {
      lappend cells {*}[get_cells -quiet $name]
    }
  }
  # remove_buffers without an instance takes out every buffer
  if {[llength $cells] > 0} {
    remove_buffers {*}$cells
  }
  set left 0
  foreach name $names {
    if {$name ne "" && [get_cells -quiet $name] ne ""} {
      incr left
    }
  }
  puts "hold guard: [llength $cells] hold cells of [file tail $path] taken out, $left left"
  if {$left > 0} {
    error "hold guard: $left hold cells of [file tail $path] could not be taken out"
  }
}
