# move cells to the keep-out's nearer west or north edge before legalization,
# because the placer spreads over the core's bounding box and repair buffers
# follow a net's straight line
proc move_out_of_keepouts {keepouts} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set moved 0
  foreach keepout $keepouts {
    lassign [lmap value $keepout {expr {round($value * $units)}}] x0 y0 x1 y1
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      set box [$inst getBBox]
      if {[$box xMax] <= $x0 || $x >= $x1 || [$box yMax] <= $y0 || $y >= $y1} {
        continue
      }
      if {[$box xMax] - $x0 < $y1 - $y} {
        $inst setLocation [expr {$x0 - [$box getDX]}] $y
      } else {
        $inst setLocation $x $y1
      }
      incr moved
    }
  }
  puts "keep-outs: $moved cells moved out"
}

# routing keep-outs, one wire wide, on the vertical tracks within reach (um)
# of a die edge at x inside the bounding box, such as the notch's. The cut-out
# behind such an edge is wide metal, which M4 and M6 clear by 72 nm, so the
# last legal M5 track (84 nm from the edge) takes no via: its pad comes to
# 61 nm. A wider keep-out would carry that spacing on to the next track.
proc block_edge_tracks {x y0 y1 reach layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set edge [expr {round($x * $units)}]
  set bottom [expr {round($y0 * $units)}]
  set top [expr {round($y1 * $units)}]
  set limit [expr {round($reach * $units)}]
  set blocked 0
  foreach name $layers {
    set layer [$tech findLayer $name]
    set half [expr {[$layer getWidth] / 2}]
    foreach track [[$block findTrackGrid $layer] getGridX] {
      if {$track < $edge && $edge - $track < $limit} {
        odb::dbObstruction_create $block $layer [expr {$track - $half}] $bottom [expr {$track + $half}] $top
        incr blocked
      }
    }
  }
  puts [format "edge keep-outs: %d tracks within %.3f um of x = %.3f um" $blocked $reach $x]
}
