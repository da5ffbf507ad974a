set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag {L R SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set sram_lef $platform/lef/fakeregfile_128x64.lef
set sram_lib $platform/lib/NLDM/fakeregfile_128x64.lib

# cell libraries by corner, every vt of the corner
proc liberty_files {corner} {
  global lib_dir
  set files {}
  foreach tag {L R SL} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_2*.lib]] 0]
    }
  }
  return $files
}

set tap_cell TAPCELL_ASAP7_75t_L
set tie_lo_cell TIELOx1_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# the liberty files repeat one harmless warning per arc
suppress_message STA 1212
suppress_message STA 1171

proc read_kit {corner {macro_lefs {}} {macro_libs {}}} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
  foreach lib $macro_libs {
    read_liberty [string map [list CORNER $corner] $lib]
  }
}

proc read_timing {corner} {
  global macro_libs
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
  foreach lib $macro_libs {
    read_liberty [string map [list CORNER $corner] $lib]
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
}

# for repair only, since a generated clock's latency mixes the loaded corners
# and forwarded clocks and views must be judged one corner at a time
proc read_corners {corners} {
  global macro_libs
  # the fast RVT library has an extra unconditional arc on each XOR, which
  # goes unused
  suppress_message STA 1111
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
  }
}
