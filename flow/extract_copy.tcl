# OpenRCX on a written copy of the database
#
# extract_parasitics rewrites the wires that it reads and drops the
# router's min-area patches. A database written after it failed signoff's
# routing check (run eco-9: 1,560 met3 Min_Area misses), and revision B's
# detailed route stopped on its wires (DRT-1010). The extraction therefore
# runs in a process of its own, on a copy, and the wires here stay as routed.
set ::extract_script [file join [file dirname [file normalize [info script]]] extract_run.tcl]

proc extract_on_copy { spef } {
  set copy [file rootname $spef].odb
  write_db $copy
  set openroad [expr { [info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad" }]
  set threads [expr { [info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1 }]
  set ::env(EXTRACT_DB) $copy
  set ::env(EXTRACT_SPEF) $spef
  exec $openroad -no_init -no_splash -threads $threads -exit $::extract_script >@ stdout 2>@ stderr
  file delete $copy
  if { ![file exists $spef] } {
    utl::error FLW 3607 "The extraction wrote no $spef."
  }
}
