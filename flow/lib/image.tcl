source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set longest [expr {max([$die dx], [$die dy]) / double($units)}]

# cells are drawn only at about 0.2 um a pixel or finer
save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -resolution [expr {$longest / 2000.0}] $::env(IMAGE)
