source [file join [file dirname [info script]] setup.tcl]

read_kit SS $macro_lefs $macro_libs
read_verilog $synth_dir/netlist.v
link_design $design
read_constraints $sdc_dir/fast.sdc

scan_swap $synth_dir/scan_exclude.txt {core_clk}

# areas of cells and macros
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set area [master_area [$inst getMaster]]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set port_master [$db findMaster rtr_port]
set port_width [expr {[$port_master getWidth] / double($units)}]
set port_height [expr {[$port_master getHeight] / double($units)}]
set sram_master [$db findMaster fakeregfile_128x64]
set sram_width [expr {[$sram_master getWidth] / double($units)}]
set sram_height [expr {[$sram_master getHeight] / double($units)}]

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# outline, with taps taken as about 0.4% of the area outside macros
set row_height 0.27
set site_width 0.054

# partition origins on the M3 and M5 track grid (0.144 um) and the site grid,
# because off it some partition pins get no access point. The channel is
# narrowed to fit.
set track_step 0.144
set origin_step 0.432
set port_pitch [expr {floor(($port_width + $channel) / $track_step + 1e-9) * $track_step}]
set channel [expr {$port_pitch - $port_width}]
set row_width [expr {4 * $port_width + 3 * $channel}]
set notch_height [snap [expr {5 * $sram_height + 4 * $sram_gap}] $row_height]
set north_height [snap [expr {$port_height + $corridor_height + $phy_strip_height}] $row_height]
set core_height [expr {$notch_height + $north_height}]
set l_area [expr {($cell_area + 0.996 * $macro_area) / ($utilization - 0.004)}]
set west_width [snap [expr {($l_area - $row_width * $north_height) / $core_height}] $origin_step]
set core_width [expr {$west_width + $row_width}]
set notch_share [expr {$row_width * $notch_height / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, west arm %.2f um, row %.2f um, notch %.2f x %.2f um (%.0f%% of the box)" \
  $cell_area $macro_area $west_width $row_width $row_width $notch_height [expr {100 * $notch_share}]]
if {$west_width < 2 * $sram_width + 20} {
  error "west arm of $west_width um cannot hold an SRAM pair and its logic"
}

set m $core_margin
set core_polygon [list $m $m [expr {$m + $west_width}] $m [expr {$m + $west_width}] [expr {$m + $notch_height}] \
  [expr {$m + $core_width}] [expr {$m + $notch_height}] [expr {$m + $core_width}] [expr {$m + $core_height}] $m [expr {$m + $core_height}]]
set die_polygon [list 0 0 [expr {$west_width + 2 * $m}] 0 [expr {$west_width + 2 * $m}] $notch_height \
  [expr {$core_width + 2 * $m}] $notch_height [expr {$core_width + 2 * $m}] [expr {$core_height + 2 * $m}] 0 [expr {$core_height + 2 * $m}]]
set notch [list [expr {$west_width + 2 * $m}] 0 [expr {$core_width + 2 * $m}] $notch_height]
set keepouts [list [list [expr {$west_width + $m}] 0 [expr {$core_width + 2 * $m}] [expr {$notch_height + $m}]]]

set handle [open $out_dir/geometry.tcl w]
puts $handle "set core_polygon {[lmap value $core_polygon {format %.3f $value}]}"
puts $handle "set die_polygon {[lmap value $die_polygon {format %.3f $value}]}"
puts $handle "set notch {[lmap value $notch {format %.3f $value}]}"
puts $handle "set keepouts {{[lmap value [lindex $keepouts 0] {format %.3f $value}]}}"
close $handle

initialize_floorplan -site asap7sc7p5t -die_area $die_polygon -core_area $core_polygon
source $platform/openRoad/make_tracks.tcl

# block the notch, because the placer spreads over the core's bounding box
lassign [lmap value [lindex $keepouts 0] {expr {round($value * $units)}}] x0 y0 x1 y1
odb::dbBlockage_create $block $x0 $y0 $x1 $y1

# partition row under the phy buffer strip, east of the corner
set sides {xn xp yn yp}
set port_y [expr {$m + $core_height - $phy_strip_height - $port_height}]
for {set k 0} {$k < 4} {incr k} {
  set x [expr {$m + $west_width + $k * $port_pitch}]
  place_macro -macro_name u_port_[lindex $sides $k] -location [list $x $port_y] -orientation R0 -exact
}

# SRAM pairs from the south edge up, pins facing each other
for {set k 0} {$k < 5} {incr k} {
  set y [expr {$m + (4 - $k) * ($sram_height + $sram_gap)}]
  place_macro -macro_name u_inbuf_$k.u_sram_lo.u_mem -location [list $m $y] -orientation MY -exact
  place_macro -macro_name u_inbuf_$k.u_sram_hi.u_mem -location [list [expr {$m + $west_width - $sram_width}] $y] -orientation R0 -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# read data of the lower pairs passes the high SRAMs in the margin beside the
# notch. Vertical tracks within 0.1 um of the notch edge are blocked, because a
# via there has its landing pad inside the cut-out's wide-metal spacing.
block_edge_tracks [lindex $notch 0] 0 [expr {$notch_height + $m}] 0.1 {M3 M5 M7}

# phy pins over each partition, in the partition's own order
set die_top [expr {$core_height + 2 * $m}]
for {set k 0} {$k < 4} {incr k} {
  set side [lindex $sides $k]
  set x [expr {$m + $west_width + $k * $port_pitch}]
  set middle [expr {$x + $port_width / 2}]
  set receive [ports_matching [list phyrx_${side}_ctl* phyrx_${side}_data*]]
  set receive [linsert $receive [expr {[llength $receive] / 2}] rx_clk_$side]
  set transmit [ports_matching [list phytx_${side}_data* phytx_${side}_ctl*]]
  set transmit [linsert $transmit [expr {[llength $transmit] / 2}] tx_clk_$side]
  place_edge_pins $receive north [expr {$x + 1.08}] $middle {M5}
  place_edge_pins $transmit north $middle [expr {$x + $port_width - 1.08}] {M5}
}

# link clocks at the middle channel
set channel_x [expr {$m + $west_width + 2 * $port_width + 1.5 * $channel}]
place_edge_pins {lnk_fast_clk lnk_slow_clk} north [expr {$channel_x - 1}] [expr {$channel_x + 1}] {M5}

# resets and test on the west edge, beside the corner
set west_ports [ports_matching {core_rst_n lnk_rst_n rx_rst_n_* test_mode scan_en scan_clk scan_in* scan_out*}]
place_edge_pins $west_ports west [expr {$m + $notch_height}] [expr {$m + $core_height}] {M4 M6}

# core clock, nic and register ports on the notch edge
set notch_ports [list core_clk]
lappend notch_ports {*}[ports_matching {nic_ej_* nic_up reg_* nic_inj_*}]
place_notch_pins $notch_ports [lindex $notch 0] [expr {$notch_height - 1}] 1 {M4 M6}

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
  incr placed
}
puts "pins: $placed placed"

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_figures $out_dir/floorplan.txt [utilization_figures [core_area_um2]]
write_db $out_dir/1_floorplan.odb
