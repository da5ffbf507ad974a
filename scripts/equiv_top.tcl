yosys -import

set gold_dir $::env(GOLD_DIR)
set gate_dir $::env(GATE_DIR)
set out $::env(OUT_DIR)
set files $::env(RTL_FILES)
file mkdir $out

# units other than the top's own logic, the input buffers, the allocator and the
# NIC are cut at their pins, so that both sides share their outputs as inputs
set cut_units {rtr_port rtr_sram_2p rtr_xbar rtr_regs rtr_clkmux rtr_rst_sync rtr_sync}

foreach side {gold gate} {
  design -reset
  foreach lib [glob $::env(LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib] {
    read_liberty -lib $lib
  }
  read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

  set dir [set ${side}_dir]
  set paths {}
  foreach file $files {
    lappend paths $dir/[file tail $file]
  }
  set slang_args [list -D SYNTHESIS --ignore-assertions --top drammen_rtr]
  foreach unit $cut_units {
    lappend slang_args --blackboxed-module $unit
  }
  read_slang {*}$slang_args {*}$paths
  hierarchy -top drammen_rtr
  yosys proc
  flatten
  opt_clean
  expose -evert {*}[lmap unit $cut_units {string cat t: $unit}]
  opt_clean
  yosys rename drammen_rtr $side
  design -stash $side
}

design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv

# registered checks and head registers, each compared with the same name on the
# other side, so that a renamed one cannot drop out of the proof unnoticed
set required_points {
  u_alloc.oavail u_alloc.sh_one u_alloc.esc_one u_alloc.esc_two u_alloc.beats
  u_alloc.link_up u_alloc.ej_ready u_alloc.gnt
  u_inbuf_4.head_valid u_inbuf_4.queue_head u_inbuf_4.head_min u_inbuf_4.head_esc u_inbuf_4.head_cont
}
foreach name $required_points {
  foreach side {gold gate} {
    if {[catch {select -assert-count 1 w:${name}_$side}]} {
      puts "EQUIV FAIL: $name is not a point of the proof"
      exit 1
    }
  }
}
select -clear

# induction over two cycles, every signal of the same name on both sides is a point
equiv_simple -seq 2
equiv_induct -seq 2
tee -q -o $out/status.txt equiv_status

set status [read [open $out/status.txt]]
if {![regexp {Found (\d+) \$equiv cells} $status -> total]} {
  puts "EQUIV FAIL: no status from equiv_status"
  exit 1
}
set unproven 0
regexp {(\d+) are unproven} $status -> unproven
if {$total == 0 || $unproven != 0} {
  foreach line [split $status "\n"] {
    if {[string match "*Unproven*" $line]} {
      puts $line
    }
  }
  puts "EQUIV FAIL: $unproven of $total points unproven"
  exit 1
}
puts "EQUIV PASS: $total of $total points proven"
