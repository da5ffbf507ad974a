source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]

read_db $::env(ODB)
read_timing SS
run_checks {
  {read_constraints $::env(SDC)}
  check_constrained
  check_legal
  {check_macros $keepouts}
  check_supplies
}
