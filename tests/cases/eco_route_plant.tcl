# planted defects for the partition's ECO route (make eco-case). PLANT=short
# lays a held net's wire on M2 across an input pin of the net that the ECO
# routes, on every track over the pin, which the check rounds must clear.
# PLANT=supply lays a ground wire over a power rail beside that pin as well,
# and PLANT=shield lays the ground wire itself across the pin, in place of the
# held net's. No route can clear either
source [file join [file dirname [info script]] .. .. flow $::env(LEVEL) setup.tcl]
set eco_dir $out_dir/eco

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set m2 [[ord::get_db_tech] findLayer M2]

# the first input pin on M1 alone whose cell has another routed input net
set target {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    set layers [lsort -unique [lmap geometry [concat {*}[lmap pin [[$iterm getMTerm] getMPins] {$pin getGeometry}]] {
      [$geometry getTechLayer] getName
    }]]
    if {$layers ne "M1"} {
      continue
    }
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {[$other isInputSignal] && $other_net ne "NULL" && $other_net ne $net
          && [$other_net getSigType] eq "SIGNAL" && [$other_net getWire] ne "NULL"} {
        set target [list $iterm $other_net]
        break
      }
    }
    if {[llength $target] > 0} {
      break
    }
  }
  if {[llength $target] > 0} {
    break
  }
}
if {[llength $target] == 0} {
  error "eco case: no input pin on M1 beside another routed net"
}
lassign $target iterm other_net
set net [$iterm getNet]

# the other net's wire on every M2 track over the pin, one track wider than
# the pin on each side
set pitch [$m2 getPitch]
set pin [$iterm getBBox]
set x0 [expr {[$pin xMin] - $pitch}]
set x1 [expr {[$pin xMax] + $pitch}]
set tracks {}
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $m2} {
    foreach y [$grid getGridY] {
      if {$y >= [$pin yMin] && $y <= [$pin yMax]} {
        lappend tracks $y
      }
    }
  }
}
if {$::env(PLANT) eq "shield"} {
  set shield [odb::dbSWire_create [$block findNet VSS] ROUTED]
  set half [expr {[$m2 getWidth] / 2}]
  foreach y [lsort -integer -unique $tracks] {
    odb::dbSBox_create $shield $m2 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}] STRIPE
  }
  puts "eco case: VSS on M2 across [[$iterm getInst] getName]/[[$iterm getMTerm] getName]\
    of [$net getName], [llength [lsort -unique $tracks]] tracks"
} else {
  set encoder [odb::dbWireEncoder]
  $encoder append [$other_net getWire]
  foreach y [lsort -integer -unique $tracks] {
    $encoder newPath $m2 ROUTED
    $encoder addPoint $x0 $y
    $encoder addPoint $x1 $y
  }
  $encoder end
  puts "eco case: [$other_net getName] on M2 across [[$iterm getInst] getName]/[[$iterm getMTerm] getName]\
    of [$net getName], [llength [lsort -unique $tracks]] tracks"
}

# a ground wire on the nearest power rail on M2, 1 um long
if {$::env(PLANT) eq "supply"} {
  set ground [$block findNet VSS]
  set rail {}
  set nearest {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m2} {
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set rail $box
        }
      }
    }
  }
  set swire [odb::dbSWire_create $ground ROUTED]
  odb::dbSBox_create $swire $m2 $x0 [$rail yMin] [expr {$x0 + 1000}] [$rail yMax] STRIPE
  puts "eco case: VSS on the VDD rail on M2 at x [expr {$x0 / 1000.0}] um, y [expr {[$rail yMin] / 1000.0}] um"
}

set file [open $eco_dir/touched_case.txt w]
puts $file [$net getName]
close $file
write_db $::env(OUTPUT_ODB)
