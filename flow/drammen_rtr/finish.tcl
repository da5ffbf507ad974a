source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/5_eco.odb

# gaps that the ECO's cells left are filled again
set fillers {}
foreach cell $filler_cells {
  foreach flavour {R L SL} {
    lappend fillers [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $fillers
connect_supplies
check_legal

# a net named like an instance (the clock gates' delay chains) makes the
# Verilog netlist unreadable, so such nets are renamed
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "net $name renamed ${name}_net"
  }
}
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [list {*}$fillers $tap_cell] $out_dir/6_final.v

# one set of extraction rules in the kit, so both corners read the same
# parasitics
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef

write_figures $out_dir/finish.txt [utilization_figures [core_area_um2]]
