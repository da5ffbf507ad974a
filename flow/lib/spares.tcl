# spare clusters over the rows, one tie cell each
proc place_spares {masters clusters} {
  global tie_lo_cell
  set db [ord::get_db]
  set block [ord::get_db_block]
  set step [$block getDbUnitsPerMicron]
  set rows [$block getRows]
  set made 0
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set row [lindex $rows [expr {int(($cluster + 0.5) * [llength $rows] / $clusters)}]]
    set box [$row getBBox]
    set x [expr {[$box xMin] + ($cluster % 2 ? 0.75 : 0.25) * [$box dx]}]
    set y [$box yMin]

    set tie [odb::dbInst_create $block [$db findMaster $tie_lo_cell] spare_tie_$cluster]
    set tie_net [odb::dbNet_create $block spare_tie_net_$cluster]
    [$tie findITerm L] connect $tie_net
    $tie setLocation [expr {int($x)}] [expr {int($y)}]
    $tie setPlacementStatus PLACED

    set index 0
    foreach name $masters {
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setLocation [expr {int($x + ($index + 1) * $step)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      incr index
      incr made
    }
  }
  connect_supplies
  set_dont_touch [get_cells spare_*]
  puts "spares: $made gates in $clusters clusters"
}
