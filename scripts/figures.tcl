source [file join [file dirname [info script]] .. flow $::env(LEVEL) setup.tcl]
set_thread_count $::env(THREADS)

read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# utilization as the flow reports it
set figures [utilization_figures [core_area_um2]]

# threshold voltage share of the standard cells
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
dict set figures slvt_cells $slvt
dict set figures slvt_pct [format %.2f [expr {100.0 * $slvt / [dict get $figures cells]}]]

# die outline, from the floorplan's polygon where the level has one
set die [$block getDieArea]
dict set figures die_width_um [format %.3f [expr {[$die dx] / double($units)}]]
dict set figures die_height_um [format %.3f [expr {[$die dy] / double($units)}]]
set die_area [expr {[$die dx] * [$die dy] / double($units * $units)}]
if {[info exists die_polygon]} {
  dict set figures die_outline "{$die_polygon}"

  # core_area_um2 measures whatever polygon core_polygon holds
  set core_polygon $die_polygon
  set die_area [core_area_um2]
} else {
  dict set figures die_outline "{0 0 [dict get $figures die_width_um] [dict get $figures die_height_um]}"
}
dict set figures die_area_um2 [format %.1f $die_area]

# channels between neighbouring partitions in the row
set row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtr_port"} {
    set box [$inst getBBox]
    lappend row [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set row [lsort -integer -index 0 $row]
for {set index 1} {$index < [llength $row]} {incr index} {
  lassign [lindex $row [expr {$index - 1}]] -> west_edge west
  lassign [lindex $row $index] east_edge -> east
  dict set figures channel_${west}_${east}_um [format %.3f [expr {($east_edge - $west_edge) / double($units)}]]
}

set report $::env(REPORT)
write_figures $report $figures
