# a forwarded clock's source port has no check against its own clock, so it
# is the one endpoint let through
proc check_constrained {} {
  set forwarded {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      foreach source [get_property $clock sources] {
        lappend forwarded [get_full_name $source]
      }
    }
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set log [sta::redirect_string_end]
  set open {}
  foreach line [split $log "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name] || $name in $forwarded} {
      continue
    }
    lappend open $name
  }
  if {[llength $open] > 0} {
    puts $log
    error "[llength $open] unconstrained or unclocked endpoints, such as [lindex $open 0]"
  }
}

# macro legality, keep-outs in um
proc check_macros {{keepouts {}}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro $name lies outside the die"
    }
    foreach keepout $keepouts {
      lassign [lmap value $keepout {expr {round($value * $units)}}] x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macro $name lies in the keep-out $keepout"
      }
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "macros: [llength $boxes] placed legally"
}

# supply connections and grid
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ne "POWER" && $kind ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$open < 5} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      error "power grid check failed on $net: $message"
    }
  }
}

proc check_legal {} {
  if {[catch {check_placement -verbose} message]} {
    error "placement is not legal: $message"
  }
}

# run all checks, then fail once
proc run_checks {checks} {
  set failed {}
  foreach check $checks {
    if {[catch {uplevel #0 $check} message]} {
      puts "CHECK FAILED $check: $message"
      lappend failed $check
    } else {
      puts "check passed: $check"
    }
  }
  if {[llength $failed] > 0} {
    error "checks failed: [join $failed {, }]"
  }
}
