source [file join [file dirname [info script]] .. flow drammen_rtr setup.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set prefix $::env(OUT)/${mode}_$corner

read_db $::env(ODB)
set block [ord::get_db_block]

# nets of the SPEF, names without escapes
set handle [open $::env(SPEF_NETS)]
set spef_nets [dict create]
foreach name [split [string trim [read $handle]] \n] {
  dict set spef_nets $name 1
}
close $handle

# the finish stage renames a net named like an instance before it extracts,
# so the same is done here where the SPEF holds the new name
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set plain [string map {\\ {}} $name]
  if {[$block findInst $name] ne "NULL" && ![dict exists $spef_nets $plain]
      && [dict exists $spef_nets ${plain}_net]} {
    $net rename ${name}_net
    incr renamed
  }
}

# every net with two or more pins must be in the SPEF, and nothing else
set missing {}
foreach net [$block getNets] {
  set plain [string map {\\ {}} [$net getName]]
  if {[dict exists $spef_nets $plain]} {
    dict unset spef_nets $plain
  } elseif {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend missing $plain
  }
}
set extra [dict keys $spef_nets]
if {[llength $missing] + [llength $extra] > 0} {
  error "the SPEF does not belong to the database: [llength $missing] nets of the database are not in it\
    (first [lrange $missing 0 2]) and [llength $extra] of its nets are not in the database (first [lrange $extra 0 2])"
}
puts "eco margins: every net matches the SPEF, $renamed renamed as by the finish stage"

# as in the ECO's repair sessions
read_timing $corner
source $flow_dir/lib/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints $sdc_dir/$mode.sdc
apply_derates
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  unset_case_analysis [get_ports -quiet {scan_en test_mode scan_in*}]
}

# pins and wire lengths of every signal net, global route and detailed
if {![grt::have_routes]} {
  error "no global routing guides in $::env(ODB)"
}
set handle [open $prefix.pins.tsv w]
grt::create_wl_report_file $prefix.length.txt 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  foreach iterm [$net getITerms] {
    set role [expr {[$iterm getIoType] eq "OUTPUT" ? "driver" : "load"}]
    puts $handle "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]\t$name\t$role"
  }
  foreach bterm [$net getBTerms] {
    set role [expr {[$bterm getIoType] eq "INPUT" ? "driver" : "load"}]
    puts $handle "[$bterm getName]\t$name\t$role"
  }
  grt::report_net_wire_length $net 1 1 0 $prefix.length.txt
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [$iterm getIoType] eq "OUTPUT"} {
      puts $handle "[$inst getName]/[[$iterm getMTerm] getName]	-	driver"
    }
  }
}
close $handle

# global-route parasitics from the routed database's guides
estimate_parasitics -global_routing
report_check_types -max_slew -max_count 100000000 -digits 3 -no_line_splits > $prefix.global.slew.rpt
report_check_types -max_capacitance -max_count 100000000 -digits 3 -no_line_splits > $prefix.global.cap.rpt
puts "eco margins global: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins"

# extracted parasitics in place of the estimate
read_spef $::env(SPEF)
report_parasitic_annotation -report_unannotated > $prefix.annotation.rpt
report_check_types -max_slew -max_count 100000000 -digits 3 -no_line_splits > $prefix.extracted.slew.rpt
report_check_types -max_capacitance -max_count 100000000 -digits 3 -no_line_splits > $prefix.extracted.cap.rpt
puts "eco margins extracted: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins"

set handle [open $prefix.settings.txt w]
puts $handle "eco_slew_margin $eco_slew_margin"
puts $handle "eco_cap_margin $eco_cap_margin"
puts $handle "eco_design_sessions $eco_design_sessions"
close $handle
puts "ECO MARGINS SESSION DONE"
