yosys -import

set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
set lib_dir $::env(LIB_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)
file mkdir $out

# libraries at the slow corner
set vt_tags {L R SL}
set liberty_args {}
foreach tag $vt_tags {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend liberty_args -liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_SS_nldm_2*.lib] 0]
  }
}
set seq_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]

# DFFHQx4 has no scan twin, so flops stay in the DFFHQN family
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

foreach {flag path} $liberty_args {
  read_liberty -lib $path
}
foreach path $::env(MACRO_LIBS) {
  read_liberty -lib $path
}

# elaboration
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
foreach param $::env(PARAMS) {
  lappend slang_args -G $param
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# flatten the CRC into its parents, so the first word's zero padding folds
# away instead of tying 490 XOR inputs to one tie cell
flatten */t:rtr_crc*
hierarchy -top $top

# generic synthesis, hierarchy kept
synth -top $top -noabc
opt_clean -purge

# clock gates
# the top keeps an enable mux on groups under 16 flops, because their enables
# come late from the allocator and a gate clocks about 150 ps ahead of its flops
set clock_gate_min [expr {[info exists ::env(CLOCK_GATE_MIN)] ? $::env(CLOCK_GATE_MIN) : 4}]
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min

# register names follow the RTL
splitnets
yosys rename -wire

# mapping
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -D $period_ps {*}$liberty_args {*}$dont_use_args -constr $constraints

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# count by unit
tee -q -o $out/cells.txt stat {*}$liberty_args
check -assert -mapped

# scan exclusions, listed while the hierarchy still shows them (synchronizer
# stages, the link-domain flops of the transmit clock control, and the crossing
# FIFOs' out-of-reset flags, which clear without a clock and have no scan twin)
set handle [open $out/scan_exclude.txt w]
foreach module [lsort [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"]] {
  set kind [lindex [split $module "\$"] 0]
  set path [string range $module [string length "$kind\$$top."] end]
  if {$kind in {rtr_sync rtr_rst_sync}} {
    puts $handle "sync $path"
  } elseif {$kind eq "rtr_txclk"} {
    puts $handle "control $path"
  } elseif {$kind eq "rtr_afifo"} {
    puts $handle "flag $path.wr_ready"
    puts $handle "flag $path.rd_ready"
  }
}
close $handle

# hardened blocks take their defaults, so their parameters are dropped
foreach module $::env(BLACKBOXES) {
  foreach param $::env(BLACKBOX_PARAMS) {
    setparam -unset $param t:$module
  }
}

# netlist handed on
flatten
opt_clean -purge
write_verilog -noattr -noexpr -nohex -nodec $out/netlist.v
