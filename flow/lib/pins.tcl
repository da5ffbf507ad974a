# ports matching each pattern, in bus order
proc ports_matching {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        lappend found $name
      }
    }
    if {[llength $found] == 0} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# pins spread evenly from start to end (um) along an edge, layers in turn
proc place_edge_pins {names edge start end layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($end - $start) / double($count)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set grid [[$block findTrackGrid [$tech findLayer $layer]] getGridX]
    if {$edge eq "east" || $edge eq "west"} {
      set grid [[$block findTrackGrid [$tech findLayer $layer]] getGridY]
    }
    set want [expr {round(($start + ($index + 0.5) * $step) * $units)}]
    set track [lindex $grid 0]
    foreach position $grid {
      if {abs($position - $want) < abs($track - $want)} {
        set track $position
      }
    }
    set along [expr {$track / double($units)}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($units)}]] }
      south { set location [list $along [expr {[$die yMin] / double($units)}]] }
      east  { set location [list [expr {[$die xMax] / double($units)}] $along] }
      west  { set location [list [expr {[$die xMin] / double($units)}] $along] }
    }
    set width [expr {[[$tech findLayer $layer] getWidth] / double($units)}]
    set size [list $width 0.192]
    if {$edge eq "east" || $edge eq "west"} {
      set size [list 0.192 $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# pins on the notch's east-facing edge at x (um), drawn in odb because
# place_pin reaches only the outer box
proc place_notch_pins {names x start end layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set edge [expr {round($x * $units)}]
  set step [expr {($end - $start) / double([llength $names])}]
  set index 0
  foreach name $names {
    set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid [[$block findTrackGrid $layer] getGridY]
    set want [expr {round(($start + ($index + 0.5) * $step) * $units)}]
    set track [lindex $grid 0]
    foreach position $grid {
      if {abs($position - $want) < abs($track - $want)} {
        set track $position
      }
    }
    set half [expr {[$layer getWidth] / 2}]
    set bterm [$block findBTerm $name]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {$edge - round(0.192 * $units)}] [expr {$track - $half}] $edge [expr {$track + $half}]
    $pin setPlacementStatus PLACED
    incr index
  }
}
