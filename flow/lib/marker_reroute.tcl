# Rounds that route the nets of the router's last markers again from their
# guides. On release 1.2's top one marker stood from the 22nd iteration of the
# detailed route to its 43rd, at one to four minutes an iteration, so the
# router's own passes no longer moved it; a net routed afresh takes another
# path. Each round destroys the wires of every signal net that a marker names
# and runs the router again with end_iter passes. The rounds stop once the
# router reports no marker, a round leaves as many as it found, or no marker
# names a signal net (clashes with pins or obstructions alone), and the
# markers left stand in the report for sign-off, as the first route's do.

proc marker_records {path} {
  if {![file exists $path]} {
    return {}
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return [lrange [split [string map [list "violation type: " \x01] $text] \x01] 1 end]
}

proc marker_signal_nets {block record} {
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $record] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# the router's run with its marker file, and the number of markers that its
# last pass counted (DRT-0199), which is the figure returned. A missing count
# stops the stage; a file that lists another number is reported
proc route_counted {report end_iter} {
  file delete $report
  utl::teeStringBegin
  detailed_route -output_drc $report -drc_report_iter_step 1 -droute_end_iter $end_iter -verbose 1
  set output [utl::teeStringEnd]
  set counts [regexp -all -inline {Number of violations = ([0-9]+)} $output]
  if {[llength $counts] == 0} {
    error "detailed route: no violation count in the router's output"
  }
  set count [lindex $counts end]
  if {[llength [marker_records $report]] != $count} {
    puts "detailed route: $count violations counted, [llength [marker_records $report]] listed in $report"
  }
  return $count
}

# report: the router's marker file, which each round rewrites; rounds: the
# most rounds; end_iter: passes a round. Returns the markers left.
proc reroute_marker_nets {report rounds end_iter label} {
  set block [ord::get_db_block]
  set left [llength [marker_records $report]]
  for {set round 1} {$round <= $rounds && $left > 0} {incr round} {
    set nets {}
    set bare 0
    foreach record [marker_records $report] {
      set names [marker_signal_nets $block $record]
      if {[llength $names] == 0} {
        incr bare
      }
      lappend nets {*}$names
    }
    set nets [lsort -unique $nets]
    if {[llength $nets] == 0} {
      puts "$label marker round $round: $left markers, none names a signal net, rounds stopped"
      break
    }
    foreach name $nets {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "$label marker round $round: $left markers ($bare naming no signal net), wires of [llength $nets] nets destroyed: [join $nets {, }]"
    set found $left
    set left [route_counted $report $end_iter]
    puts "$label marker round $round: $left markers left"
    if {$left >= $found} {
      break
    }
  }
  return $left
}
