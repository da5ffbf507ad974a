source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/5_eco.odb

# fill, with the supplies joined again for the new cells
# each threshold flavour in use needs its own filler, to match the implant of
# the cells beside a gap
set fillers {}
foreach cell $filler_cells {
  foreach flavour {R L SL} {
    lappend fillers [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $fillers
connect_supplies
check_legal
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
write_figures $out_dir/final.txt [utilization_figures [core_area_um2]]

# one set of extraction rules in the kit, so every corner reads the same
# parasitics
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $out_dir/views
foreach corner {SS TT FF} {
  write_spef $out_dir/views/${design}_$corner.spef
}
