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

# The router can stop on a pin left without an access point (DRT-1231), on a
# net that nothing rerouted, when it routes an already routed database. The
# nets to reroute with it: the pin's own net, or where that was rerouted
# already, every signal net of its cell.
proc access_nets {block inst_name pin_name rerouted} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "DRT-1231 names $inst_name/$pin_name, which the database lacks"
  }
  set nets {}
  set net [[$inst findITerm $pin_name] getNet]
  if {$net ne "NULL" && [$net getName] ni $rerouted} {
    set nets [list [$net getName]]
  } else {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $rerouted} {
        lappend nets [$net getName]
      }
    }
  }
  if {[llength $nets] == 0} {
    error "DRT-1231 at $inst_name/$pin_name, whose nets were all rerouted already"
  }
  return [lsort -unique $nets]
}

# the router's run with its marker file, and the number of markers that its
# last pass counted (DRT-0199), which is the figure returned. A missing count
# stops the stage; a file that lists another number is reported. With
# access_file, a stop on DRT-1231 appends the nets to reroute to that file and
# ends the session with code 3, so that its caller runs it again from the
# same database with those nets unwired too (rerouted: the nets already
# unwired); without it, the stop is an error
proc route_counted {report end_iter {access_file {}} {rerouted {}}} {
  file delete $report
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -drc_report_iter_step 1 -droute_end_iter $end_iter -verbose 1} code]
  set output [utl::teeStringEnd]
  if {$failed} {
    if {$access_file eq {} || $code ne "DRT-1231"
        || ![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $output -> inst_name pin_name]} {
      error "detailed route stopped with $code"
    }
    set nets [access_nets [ord::get_db_block] $inst_name $pin_name $rerouted]
    set handle [open $access_file a]
    puts $handle [join $nets \n]
    close $handle
    puts "detailed route: DRT-1231 at $inst_name/$pin_name, nets [join $nets {, }] rerouted in the next run"
    exit 3
  }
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
# most rounds; end_iter: passes a round; access_file: as for route_counted;
# first_nets: nets unwired with the first round's. Returns the markers left.
proc reroute_marker_nets {report rounds end_iter label {access_file {}} {first_nets {}}} {
  set block [ord::get_db_block]
  set left [llength [marker_records $report]]
  for {set round 1} {$round <= $rounds && $left > 0} {incr round} {
    set nets [expr {$round == 1 ? $first_nets : {}}]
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
    set left [route_counted $report $end_iter $access_file $nets]
    puts "$label marker round $round: $left markers left"
    if {$left >= $found} {
      break
    }
  }
  return $left
}
