source [file join [file dirname [info script]] setup.tcl]

read_kit SS
read_verilog $synth_dir/netlist.v
link_design $design
read_constraints $sdc_dir/fast.sdc

# scan flops first, since they size the core
scan_swap $synth_dir/scan_exclude.txt {core_clk}

# core for the utilization of the routed cells, taps included
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
}
set row_height 0.27
set tap_area_per_row [expr {(2 + $core_width / 50.0) * 0.108 * $row_height}]
set row_area [expr {$core_width * $row_height}]
set rows [expr {int(round($routed_cell_area / ($utilization * $row_area - $tap_area_per_row)))}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: %.1f um2 of cells synthesized, %.1f um2 routed, core %.3f x %.3f um, %d rows" $cell_area $routed_cell_area $core_width $core_height $rows]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# phy pins on the north edge, receive west of transmit, each clock amid its bus
set receive [ports_matching {phyrx_ctl* phyrx_data*}]
set receive [linsert $receive [expr {[llength $receive] / 2}] rx_clk]
set transmit [ports_matching {phytx_data* phytx_ctl*}]
set transmit [linsert $transmit [expr {[llength $transmit] / 2}] tx_clk]
set middle [expr {$die_width / 2}]
place_edge_pins $receive north $core_margin $middle {M5}
place_edge_pins $transmit north $middle [expr {$die_width - $core_margin}] {M5}

# core side on the south edge: received flits west, flits to transmit east,
# clocks, resets and test in between
set south [ports_matching {p2t_* cfg_*}]
lappend south {*}[ports_matching {core_clk lnk_fast_clk lnk_slow_clk scan_clk core_rst_n lnk_rst_n rx_rst_n}]
lappend south {*}[ports_matching {test_mode scan_en port_id* scan_in* scan_out*}]
lappend south {*}[ports_matching {t2p_*}]
place_edge_pins $south south $core_margin [expr {$die_width - $core_margin}] {M5 M3}

set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
  incr placed
}
puts "pins: $placed placed"

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

set core_area [expr {$core_width * $core_height}]
write_figures $out_dir/floorplan.txt [utilization_figures $core_area]
write_db $out_dir/1_floorplan.odb
