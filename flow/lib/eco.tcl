set step $::env(ECO_STEP)
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source $flow_dir/lib/scan_timing.tcl
set eco_dir $out_dir/eco

# partition defaults, which a level may set otherwise in its setup: no cell
# on the forwarded clock's port net and its buffer, while the phytx data take
# hold cells against the level's implementation margin as in its repair (the
# routed partition otherwise keeps less than that margin at FF), and the
# gated FIFO rows timed in shift
if {![info exists eco_phy_ports]} {
  set eco_phy_ports {^tx_clk$}
}
if {![info exists eco_gated_scan_rows]} {
  set eco_gated_scan_rows 1
}
# sessions (mode:corner) that alone repair slew and capacitance, last, on
# global-route parasitics and with the scan ports' cases lifted. On the
# extracted parasitics alone repair_design reads wire loads for its own moves
# (EST-0027) and mends no long wire, and it passes over a net under a case,
# such as scan_en, which sign-off still judges. None: every session repairs
# them first, as the partition does
if {![info exists eco_design_sessions]} {
  set eco_design_sessions {}
}
# slew rounds: the session that judges them, and the margin added in each
# round above the gap measured on its nets
if {![info exists eco_slew_session]} {
  set eco_slew_session [expr {[llength $eco_design_sessions] > 0 ? [lindex $eco_design_sessions 0] : "shift:SS"}]
}
if {![info exists eco_slew_step]} {
  set eco_slew_step 5
}
set eco_setup_iterations $::env(ECO_SETUP_ITERATIONS)
set spef $eco_dir/route.spef

proc signal_nets_of {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient] [signal_nets_of $inst]]
  }
  return $snapshot
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return "[$wire length] [$wire count]"
}

proc read_names {folder pattern} {
  set names {}
  foreach path [glob -nocomplain [file join $folder $pattern]] {
    set file [open $path]
    lappend names {*}[split [string trim [read $file]] \n]
    close $file
  }
  return [lsort -unique $names]
}

proc drc_markers {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set markers [dict create]
  foreach record [lrange [split [string map [list "violation type: " \x01] $text] \x01] 1 end] {
    set lines [lmap line [split [string trim $record] \n] {string trim $line}]
    dict set markers [join [lrange $lines 0 2] |] [lindex $lines 1]
  }
  return $markers
}

proc box_bounds {box margin} {
  return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc net_boxes {net} {
  set boxes [lmap guide [$net getGuides] {$guide getBox}]
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  return $boxes
}

proc box_bins {box margin bin} {
  set keys {}
  lassign [box_bounds $box $margin] x0 y0 x1 y1
  for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
    for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
      lappend keys $x,$y
    }
  }
  return $keys
}

proc wire_shapes {wire body} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      uplevel 1 [list set shape [$path_shape cget -shape]]
      uplevel 1 $body
    }
  }
}

proc crosses_cells {wire cell_boxes} {
  if {[llength $cell_boxes] == 0} {
    return 0
  }
  set crossing 0
  wire_shapes $wire {
    set box [$shape getBox]
    if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] <= 2} {
      foreach cell $cell_boxes {
        lassign $cell x0 y0 x1 y1
        if {[$box xMin] <= $x1 && $x0 <= [$box xMax] && [$box yMin] <= $y1 && $y0 <= [$box yMax]} {
          set crossing 1
        }
      }
    }
  }
  return $crossing
}

proc copy_to_special_wire {net wire} {
  set swire [odb::dbSWire_create $net ROUTED]
  wire_shapes $wire {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] \
        [expr {[$box yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] NONE
    }
  }
}

proc take_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }
  return $guides
}

proc restore_guides {net guides} {
  foreach record $guides {
    lassign $record layer via_layer x0 y0 x1 y1 congested jumper connected
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
}

# the checker over the die in tiles of 20 um, because one check of the whole
# partition took over 20 GB. Each tile takes 2 um of its neighbours, so that
# a marker at its edge is still found whole
proc check_drc_tiled {path} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tile [expr {20 * [$block getDbUnitsPerMicron]}]
  set margin [expr {$tile / 10}]
  set records [dict create]
  for {set y [$die yMin]} {$y < [$die yMax]} {incr y $tile} {
    for {set x [$die xMin]} {$x < [$die xMax]} {incr x $tile} {
      file delete $path.tile
      drt::check_drc -output_file $path.tile -box [list [expr {max($x - $margin, [$die xMin])}] \
        [expr {max($y - $margin, [$die yMin])}] [expr {min($x + $tile + $margin, [$die xMax])}] \
        [expr {min($y + $tile + $margin, [$die yMax])}]]
      if {![file exists $path.tile]} {
        continue
      }
      set handle [open $path.tile]
      set text [read $handle]
      close $handle
      foreach record [lrange [split [string map [list "violation type: " \x01] $text] \x01] 1 end] {
        dict set records [string trim $record] 1
      }
    }
  }
  file delete $path.tile
  set handle [open $path w]
  foreach record [dict keys $records] {
    puts $handle "violation type: $record"
  }
  close $handle
}

proc marker_nets {block sources} {
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  return $names
}

proc shorter_wire {block first second} {
  set lengths {}
  foreach name [list $first $second] {
    set wire [[$block findNet $name] getWire]
    lappend lengths [expr {$wire eq "NULL" ? 0 : [$wire length]}]
  }
  return [expr {[lindex $lengths 0] - [lindex $lengths 1]}]
}

proc places_meet {first second gap} {
  lassign $first layer x0 y0 x1 y1
  lassign $second other u0 v0 u1 v1
  return [expr {$layer eq $other && $u0 <= $x1 + $gap && $x0 <= $u1 + $gap
    && $v0 <= $y1 + $gap && $y0 <= $v1 + $gap}]
}

proc nets_near {block areas} {
  set names {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set near 0
    wire_shapes $wire {
      if {![$shape isVia]} {
        set box [$shape getBox]
        set layer [[$shape getTechLayer] getName]
        foreach area $areas {
          lassign $area area_layer x0 y0 x1 y1
          if {$layer eq $area_layer && [$box xMin] <= $x1 && $x0 <= [$box xMax] && [$box yMin] <= $y1 && $y0 <= [$box yMax]} {
            set near 1
          }
        }
      }
    }
    if {$near} {
      lappend names [$net getName]
    }
  }
  return $names
}

# start of an edit on the routed database. Fillers of a routed top leave no
# room for new cells, and the finish stage fills the gaps again
proc start_edit {label} {
  global edit_before global_route_adjustments eco_phy_ports
  remove_fillers
  set edit_before [placement_snapshot]
  foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  # load the routed database's guides while every net is as routed: once a
  # repair has changed a net they are no longer loaded, and a later
  # estimate_parasitics -global_routing stops on EST-0005
  if {![grt::have_routes]} {
    error "$label: the routed database holds no global routing guides"
  }

  # no delay cell on the phy paths, which are timed against the forwarded
  # and receive clocks, nor on the nets of their port buffers
  set phy_nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp $eco_phy_ports [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    lappend phy_nets [$net getName]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set input [[$driver getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend phy_nets [[$input getNet] getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend phy_nets [[[$inst findITerm Y] getNet] getName]
      }
    }
  }
  set_dont_touch [get_nets $phy_nets]
}

# end of an edit: legalize, route globally, list the nets whose pins changed
# or moved and the new or changed cells, and write the database when any net
# was touched
proc finish_edit {label name output} {
  global edit_before eco_dir

  # unchanged cells locked, so that no routed neighbour moves
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $edit_before $inst_name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $edit_before $inst_name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # where new cells find no room between locked cells, the neighbours may move
  # and their nets are routed again with the rest
  if {[catch {detailed_placement} message]} {
    puts "$label: no room with unchanged cells locked, neighbours may move ($message)"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_legal
  global_route -end_incremental -allow_congestion -congestion_report_file $eco_dir/congestion_$name.rpt

  # nets whose pins changed or moved
  set touched {}
  set cells {}
  set added 0
  set changed 0
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [$inst getName]
    dict set present $inst_name 1
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $edit_before $inst_name]} {
      incr added
      lappend cells $inst_name
      lappend touched {*}[signal_nets_of $inst]
    } elseif {$now ne [lrange [dict get $edit_before $inst_name] 0 2]} {
      incr changed
      lappend cells $inst_name
      lappend touched {*}[signal_nets_of $inst] {*}[lindex [dict get $edit_before $inst_name] 3]
    }
  }
  set removed 0
  dict for {inst_name record} $edit_before {
    if {![dict exists $present $inst_name]} {
      incr removed
      lappend touched {*}[lindex $record 3]
    }
  }
  set touched [lsort -unique $touched]
  puts "$label: $added cells added, $changed resized or moved, $removed removed, [llength $touched] nets touched"
  if {[llength $touched] == 0} {
    return
  }

  set file [open $eco_dir/touched_$name.txt w]
  puts $file [join $touched \n]
  close $file
  set file [open $eco_dir/cells_$name.txt w]
  puts $file [join $cells \n]
  close $file
  report_corner_slacks "$label after, new nets unextracted"
  write_db $output
}

# a copy of a SPEF without the nets named
proc spef_without {source target names} {
  set dropped [dict create]
  foreach name $names {
    dict set dropped [string map {\\ {}} $name] 1
  }
  set map [dict create]
  set in_map 0
  set skipping 0
  set removed 0
  set input [open $source]
  set output [open $target w]
  while {[gets $input line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set in_map 1
    } elseif {$in_map} {
      if {[regexp {^(\*[0-9]+)\s+(\S+)$} $line -> key name]} {
        dict set map $key [string map {\\ {}} $name]
      } elseif {[string trim $line] ne ""} {
        set in_map 0
      }
    }
    if {[string match {\*D_NET *} $line]} {
      set key [lindex [split $line] 1]
      set name [expr {[dict exists $map $key] ? [dict get $map $key] : [string map {\\ {}} $key]}]
      set skipping [dict exists $dropped $name]
      incr removed $skipping
    }
    if {!$skipping} {
      puts $output $line
    } elseif {[string match {\*END*} $line]} {
      set skipping 0
    }
  }
  close $input
  close $output
  puts "eco: [dict size $dropped] nets changed by earlier sessions, $removed of them left out of the SPEF"
}

# the session of the slew rounds, with the scan cases lifted as in the
# design session, because sign-off judges the nets under them
proc read_slew_session {spef} {
  global eco_slew_session flow_dir dont_use_cells sdc_dir
  lassign [split $eco_slew_session :] mode corner
  read_timing $corner
  uplevel #0 [list source $flow_dir/lib/rc.tcl]
  set_dont_use $dont_use_cells
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints $sdc_dir/$mode.sdc
  apply_derates
  if {[info procs implementation_margins] ne ""} {
    implementation_margins $mode
  }
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports -quiet {scan_en test_mode scan_in*}]
}

# every routed net must be annotated, or the SPEF was extracted from another
# database (an earlier round's, before its buffers split the nets). Nets
# annotated in part are left to sign-off, since their wires miss a pin
proc check_spef_matches {label spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set block [ord::get_db_block]
  set missing {}
  foreach line [split [lindex [split [string map {"partially unannotated" \x01} $report] \x01] 0] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      set net [$block findNet $name]
    } else {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    }
    if {$net ne "NULL" && $net ne "" && [$net getWire] ne "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing] > 0} {
    error "$label: $spef does not belong to the database, [llength $missing] routed nets are not in it (first [lrange $missing 0 2])"
  }
}

# pins over their slew or capacitance limit (kind slew or capacitance), or
# every pin with a limit, in the report's units
proc limit_pins {kind {violators 1}} {
  sta::redirect_string_begin
  report_check_types -max_$kind -max_count 100000000 -digits 3 -no_line_splits {*}[expr {$violators ? "-violators" : ""}]
  set report [sta::redirect_string_end]
  set pins {}
  foreach {- pin limit value} [regexp -all -inline -line {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \((?:VIOLATED|MET)\)} $report] {
    if {!$violators || $value > $limit} {
      lappend pins [list $kind $pin $value $limit]
    }
  }
  return $pins
}

# extraction in a session that writes no database, because extracting in the
# routing session rewrote every wire and broke two untouched nets
if {$step eq "extract"} {
  read_db $out_dir/5_route.odb
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit
}

# pins over their limits on parasitics extracted from an ECO'd database, with
# the finish stage's extraction. One extraction serves every corner and the
# limits are the same at SS and FF, so the slow corner alone is judged
if {$step eq "measure"} {
  set round $::env(ROUND)
  read_db $::env(INPUT_ODB)
  set_routing_layers -signal $signal_layers -clock $clock_layers
  # a round repairs on the global route, so a database without guides stops
  # the rounds before the first
  if {![grt::have_routes]} {
    error "eco slew round $round: $::env(INPUT_ODB) holds no global routing guides"
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $eco_dir/slew_$round.spef
  read_slew_session $eco_dir/slew_$round.spef

  set over [concat [limit_pins slew] [limit_pins capacitance]]
  set worst 0.0
  set file [open $eco_dir/slew_$round.tsv w]
  foreach record $over {
    lassign $record kind pin value limit
    set worst [expr {max($worst, 100.0 * ($value - $limit) / $limit)}]
    puts $file [join $record \t]
  }
  close $file
  set file [open $eco_dir/slew_$round.sum w]
  puts $file [format "%d %.2f" [llength $over] $worst]
  close $file
  puts [format "eco slew round %s: %d pins over their slew or capacitance limit on extracted parasitics, the worst %.1f%% over" \
    $round [llength $over] $worst]
  exit
}

# a round of repair on the pins that extraction found over their limits. The
# repair estimates the named nets from the global route at a margin above the
# gap that extraction measured on them, and every other net is held, since
# repair_design takes no list of nets
if {$step eq "round"} {
  set round $::env(ROUND)
  set label "eco slew round $round"
  read_db $::env(INPUT_ODB)
  set block [ord::get_db_block]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  read_slew_session $::env(SPEF)
  check_spef_matches $label $::env(SPEF)
  set over [concat [limit_pins slew] [limit_pins capacitance]]
  if {[llength $over] == 0} {
    puts "$label: nothing over its limit"
    exit
  }

  start_edit $label
  estimate_parasitics -global_routing
  set gaps [dict create slew 0.0 capacitance 0.0]
  foreach kind {slew capacitance} {
    set estimate [dict create]
    foreach record [limit_pins $kind 0] {
      dict set estimate [lindex $record 1] [lindex $record 2]
    }
    foreach record $over {
      lassign $record over_kind pin value limit
      if {$over_kind eq $kind && [dict exists $estimate $pin]} {
        dict set gaps $kind [expr {max([dict get $gaps $kind], 100.0 * ($value - [dict get $estimate $pin]) / $limit)}]
      }
    }
  }
  set slew_margin [expr {min(90, max($eco_slew_margin, int(ceil([dict get $gaps slew]))) + $eco_slew_step * $round)}]
  set cap_margin [expr {min(90, max($eco_cap_margin, int(ceil([dict get $gaps capacitance]))) + $eco_slew_step * $round)}]
  puts [format "%s: %d pins over, extracted above the estimate by up to %.1f%% of the slew limit and %.1f%% of the capacitance limit, margins %d%% and %d%%" \
    $label [llength $over] [dict get $gaps slew] [dict get $gaps capacitance] $slew_margin $cap_margin]

  set named [dict create]
  foreach record $over {
    set pin [sta::find_pin [lindex $record 1]]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net ne "NULL"} {
      dict set named [$net getName] 1
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![dict exists $named [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }

  # wires are split as well, at a length that halves the longest named net in
  # the first round and shortens in each round after, because where the
  # wire's resistance sets the slew a larger driver gains nothing
  set units [$block getDbUnitsPerMicron]
  set longest 0
  foreach name [dict keys $named] {
    set box [[$block findNet $name] getTermBBox]
    set longest [expr {max($longest, [$box dx] + [$box dy])}]
  }
  set max_length [format %.1f [expr {$longest / double($units) / ($round + 1)}]]
  puts "$label: repair on [dict size $named] named nets with [llength $held] other nets held, wires split above $max_length um"
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_length
  foreach net $held {
    $net setDoNotTouch 0
  }

  finish_edit $label round_$round $::env(OUTPUT_ODB)
  exit
}

# markers that the route added or left, and the nets to route again for them
if {$step eq "check"} {
  set round $::env(ROUND)
  read_db $::env(INPUT_ODB)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # the routed database's own markers, in a session without extraction,
  # which drops the router's patches and adds markers of its own
  if {$round eq "base"} {
    check_drc_tiled $eco_dir/drc_base.rpt
    exit
  }
  check_drc_tiled $eco_dir/drc_$round.rpt

  # the router's own last markers count too, since the checker may draw them
  # elsewhere or not at all
  set base [drc_markers $eco_dir/drc_base.rpt]
  set markers [dict create]
  set added 0
  dict for {key sources} [drc_markers $eco_dir/drc_$round.rpt] {
    if {![dict exists $base $key]} {
      dict set markers $key $sources
      incr added
    }
  }
  set router 0
  if {[file exists $eco_dir/route_drc.rpt]} {
    dict for {key sources} [drc_markers $eco_dir/route_drc.rpt] {
      if {![string match *obstruction* $sources] && ![dict exists $markers $key]} {
        dict set markers $key $sources
        incr router
      }
    }
  }
  set routed [read_names $eco_dir routed_*.txt]
  set earlier {}
  foreach path [lsort [glob -nocomplain $eco_dir/markers_*.txt]] {
    if {$path ne "$eco_dir/markers_$round.txt"} {
      lappend earlier [read_names $eco_dir [file tail $path]]
    }
  }

  # a new marker's own net, routed by the ECO, is routed again with the
  # marker's place blocked, because the router does not judge end of line and
  # corner rules against held wires. Between held nets the shorter one moves,
  # since every held wire along a new route can make a marker of its own. The
  # other nets of a short and of a marker that comes back are routed too, and
  # a short's place is not blocked, since it can be a pin's only access. A
  # marker that comes back also has the signal wires on its layer ripped up
  # around it, 1 um further for every earlier round that had a marker there.
  # Clock nets are left out of that, so that the trees keep their wires
  set widening 1.0
  set nets {}
  set places {}
  set blockages {}
  set wide_boxes {}
  dict for {key sources} $markers {
    lassign [split $key |] type
    regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $key -> x0 y0 x1 y1 layer
    set place [list $layer $x0 $y0 $x1 $y1]
    set names [marker_nets $block $sources]
    set seen 0
    foreach places_before $earlier {
      foreach record $places_before {
        if {[places_meet $record $place $widening]} {
          incr seen
          break
        }
      }
    }
    set reach [expr {$seen * $widening}]
    if {[llength $names] == 0} {
      set reach [expr {max($reach, $widening)}]
    }
    puts "eco check $round: [string map {| { }} $key][expr {$reach > 0 ? ", wires within $reach um ripped up" : ""}]"
    set short [string match -nocase *short* $type]
    set own {}
    foreach name $names {
      if {$name in $routed} {
        lappend own $name
      }
    }
    if {$short || $reach > 0} {
      lappend nets {*}$names
    } elseif {[llength $own] > 0} {
      lappend nets {*}$own
    } elseif {[llength $names] > 0} {
      lappend nets [lindex [lsort -command [list shorter_wire $block] $names] 0]
    }
    lappend places $place
    if {!$short} {
      lappend blockages $place
    }
    if {$reach > 0} {
      lappend wide_boxes [list $layer [expr {round(($x0 - $reach) * $units)}] [expr {round(($y0 - $reach) * $units)}] \
        [expr {round(($x1 + $reach) * $units)}] [expr {round(($y1 + $reach) * $units)}]]
    }
  }
  set near {}
  if {[llength $wide_boxes] > 0} {
    set near [nets_near $block $wide_boxes]
    lappend nets {*}$near
  }

  # nets that a route left without a wire
  set open {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts "eco check $round: [$net getName] open"
      lappend open [$net getName]
    }
  }
  lappend nets {*}$open

  set nets [lsort -unique $nets]
  foreach {name records} [list offenders $nets markers $places blockages $blockages] {
    set file [open $eco_dir/${name}_$round.txt w]
    puts -nonewline $file [join $records \n]
    close $file
  }
  puts "eco check $round: $added markers added by the route, $router left by the router, [llength $open] open nets,\
    [llength $near] nets near returning markers, [llength $nets] nets to route again"

  # the last check names what is left, so that the stage ends on its cause
  if {$round eq "final" && [dict size $markers] + [llength $open] > 0} {
    if {[dict size $markers] > 0} {
      set key [lindex [dict keys $markers] 0]
      lassign [split $key |] type
      regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $key -> x0 y0 x1 y1 layer
      set names [lmap {- name} [regexp -all -inline {net:(\S+)} [dict get $markers $key]] {set name}]
      set cause "$type on $layer, nets [join $names { and }], at ($x0, $y0) - ($x1, $y1)"
    } else {
      set cause "[lindex $open 0] open"
    }
    error "eco check $round: [dict size $markers] markers and [llength $open] open nets left after the last route, first $cause"
  }
  if {[llength $nets] == 0 && [dict size $markers] > 0} {
    error "eco check $round: no net to route again for [string map {| { }} [lindex [dict keys $markers] 0]]"
  }
  exit
}

# the forwarded clock's duty cycle, by cell choice on its path
# (txclk_trim.tcl), on the extracted parasitics with both corners loaded and an
# ideal source edge, as make txclk-phase reads it. The goals are no error at
# SS, whose shorter phase had reached 498.7 ps, and 6 ps at FF, 2.6 ps inside
# the 491.4 ps that FF had reached; with both at zero the FF error, which
# the cells move less, held SS at 4 ps on release 1.2's third build. The mean
# transmit clock may move by 45 ps and tx_clk against it by 3 ps; the latest
# transmit register may arrive at 395 ps, which with the 5% late derate is
# the 420 ps insertion limit. The repair sessions after it time the changed
# nets on placement estimates, as after any edit
if {$step eq "txclk"} {
  read_db $::env(INPUT_ODB)
  read_corners {SS FF}
  source $flow_dir/lib/rc.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_cells
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints $sdc_dir/fast.sdc
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_propagated_clock [all_clocks]
  set_input_transition 0 [get_ports lnk_fast_clk]
  source $flow_dir/lib/clock_phase.tcl
  source $flow_dir/lib/txclk_trim.tcl
  start_edit "eco txclk"
  set swaps [trim_clock_path tx_clk lnk_fast_clk {SS 0.0 FF 6.0} u_txclk.u_test_mux.u_ao 45.0 3.0 {SS 395.0 FF 395.0}]
  puts "eco txclk: [llength $swaps] cells swapped"
  finish_edit "eco txclk" txclk $::env(OUTPUT_ODB)
  exit
}

if {$step eq "repair"} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set output $::env(OUTPUT_ODB)
  # a level with a hold guard keeps hold cells off the nets whose setup in
  # fast mode at SS cannot pay for them, from the slacks of the fast SS session
  set guard_script [file join $flow_dir $::env(LEVEL) hold_guard.tcl]
  set guarded [file exists $guard_script]
  if {$guarded} {
    source $guard_script
  }
  set write_slacks [expr {$guarded && $mode eq "fast" && $corner eq "SS"}]

  read_db $::env(INPUT_ODB)
  read_timing $corner
  source $flow_dir/lib/rc.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_cells

  # nets that an earlier session changed take placement estimates, because
  # the SPEF holds them as routed before the change: a net split by slew
  # repair kept its whole old wire and read 8 to 41 ps too much hold at FF
  set changed [glob -nocomplain $eco_dir/touched_*.txt]
  if {[llength $changed] > 0} {
    estimate_parasitics -placement
    set session_spef $eco_dir/route_${mode}_$corner.spef
    spef_without $spef $session_spef [read_names $eco_dir touched_*.txt]
    read_spef $session_spef
    file delete $session_spef
  } else {
    read_spef $spef
  }
  set ::clock_tree_built 1
  read_constraints $sdc_dir/$mode.sdc
  apply_derates
  # a level's own implementation margins, as in its repair and global route
  if {[info procs implementation_margins] ne ""} {
    implementation_margins $mode
  }
  set_propagated_clock [all_clocks]
  if {$mode eq "shift" && $eco_gated_scan_rows} {
    time_gated_scan_rows
  }

  # misses before repair
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "eco %s %s before: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance pins" \
    $mode $corner $setup $hold $slews $caps]
  set setup_repair [expr {$corner eq "SS" && $setup < 0.0 && $eco_setup_iterations > 0}]
  if {!$setup_repair && $hold >= $eco_hold_margin && $slews + $caps == 0} {
    puts "eco $mode $corner: nothing to repair"
    if {$write_slacks} {
      write_setup_slacks eco
    }
    exit
  }

  start_edit "eco $mode $corner"

  set design_last [expr {[llength $eco_design_sessions] > 0}]
  set design_repair [expr {$slews + $caps > 0 && (!$design_last || "$mode:$corner" in $eco_design_sessions)}]
  if {$design_repair && !$design_last} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  }
  # setup by sizing alone: removing, adding or cloning a cell makes the
  # incremental global route build a tree from the routed database's partial
  # guides, which stopped the repair (RSZ-0074)
  if {$setup_repair} {
    repair_timing -setup -setup_margin 0 -max_iterations $eco_setup_iterations -max_utilization $max_utilization \
      -skip_buffering -skip_buffer_removal -skip_gate_cloning
  }
  if {$hold < $eco_hold_margin} {
    unset_dont_use [get_lib_cells $hold_cells]
    if {$guarded} {
      guarded_hold_repair $eco_hold_margin -max_utilization $max_utilization
    } else {
      repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
    }
    set_dont_use [get_lib_cells $hold_cells]
  }
  if {$design_repair && $design_last} {
    unset_case_analysis [get_ports -quiet {scan_en test_mode scan_in*}]
    estimate_parasitics -global_routing
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  }

  finish_edit "eco $mode $corner" ${mode}_$corner $output
  if {$write_slacks} {
    write_setup_slacks eco
  }
  exit
}

# route the touched nets only
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set touched [read_names $eco_dir $::env(ECO_NETS)]
if {[llength $touched] == 0} {
  puts "eco: nothing repaired, routed database copied through"
  file copy -force $out_dir/5_route.odb $out_dir/5_eco.odb
  exit
}
set cell_boxes {}
foreach name [read_names $eco_dir $::env(ECO_CELLS)] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend cell_boxes [box_bounds [$inst getBBox] 0]
  }
}

# nets rerouted by the incremental global route lose their wires too
set routed [dict create]
foreach name $touched {
  if {[$block findNet $name] ne "NULL"} {
    dict set routed $name 1
  }
}
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && ![dict exists $routed [$net getName]]} {
    dict set routed [$net getName] 1
    incr unwired
  }
}

# the router rewrites every regular wire, so every other net is held as a
# special wire and gets its wire and guides back after the route. Held shapes
# stay as obstacles, since nets set aside came back shorted, and nets with a
# wire below M3 over a new or changed cell are routed again
set units [$block getDbUnitsPerMicron]
set margin [expr {int($eco_route_margin * $units)}]
set bin [expr {2 * $units}]
set near_bins [dict create]
foreach name [dict keys $routed] {
  foreach box [net_boxes [$block findNet $name]] {
    foreach key [box_bins $box $margin $bin] {
      dict set near_bins $key 1
    }
  }
}

set kept [dict create]
set crossing 0
set held {}
set parked {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  dict set kept [$net getName] [wire_signature $net]
  set near 0
  foreach box [net_boxes $net] {
    foreach key [box_bins $box 0 $bin] {
      if {[dict exists $near_bins $key]} {
        set near 1
        break
      }
    }
    if {$near} {
      break
    }
  }
  set wire [$net getWire]
  if {$near && $wire ne "NULL" && [crosses_cells $wire $cell_boxes]} {
    dict unset kept [$net getName]
    dict set routed [$net getName] 1
    incr crossing
    continue
  }
  if {$wire ne "NULL"} {
    copy_to_special_wire $net $wire
    $wire detach
  }
  # the access points kept from the first route would not be written back
  foreach iterm [$net getITerms] {
    $iterm clearPrefAccessPoints
  }
  lappend held [list $net $wire [take_guides $net]]
  $net setSpecial
}

set destroyed 0
foreach name [dict keys $routed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco route: [dict size $routed] nets to route ([llength $touched] touched, $unwired more without wires, $crossing over new cells), $destroyed wires destroyed, [llength $held] nets held as obstacles, [llength $parked] set aside"

# block each earlier marker's place on its layer, so that the net routed again
# keeps clear of the held wire. The blockage is no wider than the marker,
# since a wider one can cover a pin's access, and a marker drawn as a line is
# widened to the layer's minimum spacing
set blockages {}
foreach record [read_names $eco_dir blockages_*.txt] {
  lassign $record layer x0 y0 x1 y1
  set half [expr {[[[ord::get_db_tech] findLayer $layer] getSpacing] / 2.0 / $units}]
  if {$x1 <= $x0} {
    set x0 [expr {$x0 - $half}]
    set x1 [expr {$x1 + $half}]
  }
  if {$y1 <= $y0} {
    set y0 [expr {$y0 - $half}]
    set y1 [expr {$y1 + $half}]
  }
  lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
}
set file [open $eco_dir/routed_[clock clicks].txt w]
puts -nonewline $file [join [dict keys $routed] \n]
close $file

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $eco_dir/route_drc.rpt \
  -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1
# markers against a blockage stand only while it does
set violations 0
if {[file exists $eco_dir/route_drc.rpt]} {
  dict for {key sources} [drc_markers $eco_dir/route_drc.rpt] {
    if {![string match *obstruction* $sources]} {
      incr violations
    }
  }
}

# wires and guides back
foreach record [concat $held $parked] {
  lassign $record net wire guides
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {$wire ne "NULL"} {
    $wire attach $net
  }
  restore_guides $net $guides
}
check_antennas -report_file $eco_dir/antenna.rpt

# the untouched nets must keep their wires. Violations and open nets are
# left to the next check, which routes their nets again
set rewired {}
dict for {name signature} $kept {
  if {[wire_signature [$block findNet $name]] ne $signature} {
    lappend rewired $name
  }
}
set unrouted 0
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco route: $violations violations, [dict size $routed] nets routed, [llength $rewired] of [dict size $kept] other nets rewired, $unrouted routed nets left open"
if {[llength $rewired] > 0} {
  error "eco route rewired [llength $rewired] held nets ([lrange $rewired 0 9])"
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
write_db $out_dir/5_eco.odb
