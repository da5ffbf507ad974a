# Cell choice on the forwarded clock's path for its duty cycle. Each stage
# passes a rising and a falling edge with its own delays, so the path from the
# link clock pin to tx_clk stretches one phase and shortens the other, and the
# rate switch asks for no phase under half the FAST period. The stages that
# the transmit registers share with tx_clk are swapped, one at a time and in
# path order, for each size and threshold of their kind that the flow may use,
# keeping a swap when it lowers the score; two rounds. The score is the larger
# excess of either corner's error (fall minus rise at the driver of tx_clk)
# over its goal, so both corners move toward their goals together. A swap is
# refused when it moves the mean clock arrival of the transmit registers by
# more than shift_limit ps at either corner, or moves tx_clk against that mean
# by more than skew_limit ps, since the phytx outputs are timed from those
# registers against tx_clk, or takes the latest of those registers past the
# insertion bound given for a corner, so that the trim never costs the link
# clock's insertion limit. The port's own driver is swapped too: its net
# keeps its wires, and the skew bound holds it to the registers. Needs
# clock_phase.tcl, both corners loaded and the source edge ideal, as make
# txclk-phase has them.

# mean and latest rise arrival of the registers below the path's mux, by corner
proc sink_means {sinks clock corners} {
  set means {}
  foreach corner $corners {
    set total 0.0
    set latest -1e9
    set count 0
    foreach pin $sinks {
      set times [arrivals $pin $clock max]
      if {[dict exists $times $corner rise]} {
        set time [dict get $times $corner rise]
        set total [expr {$total + $time}]
        set latest [expr {max($latest, $time)}]
        incr count
      }
    }
    if {$count == 0} {
      error "txclk trim: no register of $clock reached at $corner"
    }
    dict set means $corner [list [expr {$total / $count}] $latest]
  }
  return $means
}

# clock pins of the registers below an output pin, through the tree's
# buffers and inverters
proc tree_sinks {output} {
  set block [ord::get_db_block]
  set nets [list [[$block findITerm $output] getNet]]
  set sinks {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } elseif {[regexp {^(SDFH|DFF|ICG)} $master]} {
        lappend sinks [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $sinks] == 0} {
    error "txclk trim: no register below $output"
  }
  return $sinks
}

# error (fall minus rise), port arrival, sink mean and latest sink, by corner
proc trim_measure {driver_pin sinks clock corners} {
  sta::worst_slack_cmd max
  set port [arrivals $driver_pin $clock max]
  set means [sink_means $sinks $clock $corners]
  set result {}
  foreach corner $corners {
    lassign [dict get $means $corner] mean latest
    dict set result $corner [list \
      [expr {[dict get $port $corner fall] - [dict get $port $corner rise]}] \
      [dict get $port $corner rise] $mean $latest]
  }
  return $result
}

proc trim_score {measure goals} {
  set score -1e9
  dict for {corner goal} $goals {
    set score [expr {max($score, abs([lindex [dict get $measure $corner] 0]) - $goal)}]
  }
  return $score
}

# insertion_limits: corner and latest register arrival allowed (ps); a swap
# that takes the latest register past it is refused
proc trim_allowed {measure base shift_limit skew_limit insertion_limits} {
  dict for {corner values} $measure {
    lassign $values - port mean latest
    lassign [dict get $base $corner] - port0 mean0
    if {abs($mean - $mean0) > $shift_limit || abs(($port - $port0) - ($mean - $mean0)) > $skew_limit} {
      return 0
    }
    if {[dict exists $insertion_limits $corner] && $latest > [dict get $insertion_limits $corner]} {
      return 0
    }
  }
  return 1
}

# port: the forwarded clock's port; clock: its source clock; goals: corner
# and largest error (ps); mux: the instance whose output both link clocks
# share; insertion_limits: corner and latest register arrival allowed (ps).
# Returns the swaps as {instance from to} triples
proc trim_clock_path {port clock goals mux shift_limit skew_limit insertion_limits} {
  global dont_use_cells
  set corners [dict keys $goals]
  sta::worst_slack_cmd max
  set path [clock_path $port $clock]
  set driver_pin [lindex $path end]
  set stages {}
  foreach pin $path {
    if {[catch {get_cells -of_objects $pin} inst] || [llength $inst] != 1} {
      continue
    }
    set name [get_full_name $inst]
    if {$name ni $stages} {
      lappend stages $name
    }
  }
  set sinks [tree_sinks $mux/Y]
  set lib_cells [lsort -unique [lmap cell [get_lib_cells */*] {get_name $cell}]]
  set base [trim_measure $driver_pin $sinks $clock $corners]
  puts [format "txclk trim: before, score %.1f ps, %s" [trim_score $base $goals] $base]
  set swaps {}
  for {set round 1} {$round <= 2} {incr round} {
    foreach name $stages {
      set inst [get_cells $name]
      set current [get_property $inst ref_name]
      if {![regexp {^([A-Z]+[0-9]*)x} $current -> family]} {
        continue
      }
      set best $current
      set best_measure [trim_measure $driver_pin $sinks $clock $corners]
      set best_score [trim_score $best_measure $goals]
      foreach candidate $lib_cells {
        if {$candidate eq $current || ![string match ${family}x* $candidate]} {
          continue
        }
        set barred 0
        foreach pattern $dont_use_cells {
          if {[string match $pattern $candidate]} {
            set barred 1
          }
        }
        if {$barred} {
          continue
        }
        replace_cell $inst $candidate
        set measure [trim_measure $driver_pin $sinks $clock $corners]
        set score [trim_score $measure $goals]
        if {$score < $best_score - 0.05 && [trim_allowed $measure $base $shift_limit $skew_limit $insertion_limits]} {
          set best $candidate
          set best_score $score
          set best_measure $measure
        }
        replace_cell $inst $current
      }
      if {$best ne $current} {
        replace_cell $inst $best
        lappend swaps [list $name $current $best]
        puts [format "txclk trim: round %d, %s %s to %s, score %.1f ps" $round $name $current $best $best_score]
      }
    }
  }
  set after [trim_measure $driver_pin $sinks $clock $corners]
  puts [format "txclk trim: after, score %.1f ps, %s" [trim_score $after $goals] $after]
  return $swaps
}
