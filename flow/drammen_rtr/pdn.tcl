source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/1_floorplan.odb

connect_supplies
set_voltage_domain -name Core -power VDD -ground VSS

# rails, M5 and M6 straps as in the partition, M7 over the die, M8 and M9 mesh
# vias above M6 take a wider cut pitch, because pdngen's default arrays break
# the via spacing there
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
# M8 and M9 at the widest strap and tightest clean spacing, because they carry
# most of the drop over the west arm
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 pins meet the M7 straps
define_pdn_grid -name partition -voltage_domains Core -macro -cells rtr_port
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5 straps at 1.08 um join their M4 rails to M6, because one core
# strap across an SRAM left it with several times the drop of its neighbours
define_pdn_grid -name sram -voltage_domains Core -macro -cells fakeregfile_128x64 -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_supplies

# routing keep-out over the core margin above the notch, where no pin sits,
# written after the grid so that no strap is cut by it. The margin beside the
# notch stays open: its pins are M4 and M6 stubs, which the router could not
# reach with M3 and M5 kept out (342 M4 shorts after 12 passes)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign [lindex $keepouts 0] strip_x0 strip_y0 strip_x1 strip_y1
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
set tech [ord::get_db_tech]
lassign [lmap value [list $notch_x0 $notch_y1 $notch_x1 $strip_y1] {expr {round($value * $units)}}] x0 y0 x1 y1
foreach layer {M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}
puts "margin keep-outs: [llength [$block getObstructions]] obstructions"

write_db $out_dir/2_pdn.odb
