# stop on a constraint that matches nothing, because an empty exception or
# delay leaves its paths timed against the wrong budget
proc read_constraints {path} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $path} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "reading $path failed: $message"
  }
  set misses [regexp -all -inline -line {^.*(not found|no valid objects|matched no|no match).*$} $log]
  if {[llength $misses] > 0} {
    error "constraint matches nothing in $path: [lindex $misses 0]"
  }
}

proc apply_derates {} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set srams [get_lib_cells -quiet */fakeregfile_128x64]
  if {[llength $srams] > 0} {
    set_timing_derate -cell_delay -early 0.90 $srams
    set_timing_derate -cell_delay -late 1.10 $srams
  }
}
