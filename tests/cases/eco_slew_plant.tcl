# planted faults for the slew rounds after the ECO's route (make
# eco-slew-case). PLANT=weak puts the weakest inverter (INVxp33, as wide as
# INVx1) in place of the INVx1 driver of the largest data wire, by wire
# entries, and marks that net and its driver dont_touch. No repair may size
# the driver or buffer the net, so its pins stay over the slew limit in every
# round. PLANT=guides removes every global routing guide, which leaves the
# rounds nothing to repair on
source [file join [file dirname [info script]] .. .. flow $::env(LEVEL) setup.tcl]
set eco_dir $out_dir/eco

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

if {$::env(PLANT) eq "guides"} {
  set removed 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
      incr removed
    }
  }
  puts "eco slew case: $removed guides removed"
  write_db $::env(OUTPUT_ODB)
  exit
}

# data nets driven by an INVx1, largest wire first
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL" || [$net isDoNotTouch]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^INVx1_ASAP7_75t_(L|R|SL)$} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set clocked 1
    }
  }
  if {!$clocked} {
    lappend candidates [list [[$net getWire] length] $net $driver]
  }
}
if {[llength $candidates] == 0} {
  error "eco slew case: no data net driven by an INVx1"
}
lassign [lindex [lsort -integer -decreasing -index 0 $candidates] 0] - net driver
set inst [$driver getInst]
regexp {_(L|R|SL)$} [[$inst getMaster] getName] -> flavour
$inst swapMaster [[ord::get_db] findMaster INVxp33_ASAP7_75t_$flavour]
$inst setDoNotTouch 1
$net setDoNotTouch 1
set held {}
foreach iterm [$net getITerms] {
  lappend held "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
puts "eco slew case: [$net getName] held, [llength $held] pins, driven by [$inst getName] on INVxp33"

set file [open $eco_dir/held_pins.txt w]
puts $file [join $held \n]
close $file
write_db $::env(OUTPUT_ODB)
