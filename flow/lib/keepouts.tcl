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
