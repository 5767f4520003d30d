# ABSTRACT
if {$::env(VIEW) eq "lef"} {
  read_db $::env(ODB)
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
  exit
}

# TIMING MODEL
# write_timing_model counts a port's driving cell into every arc, so the model is written from the functional SDC without it. The integrator's own drivers then time the ports.
set corner_names [list $::env(CORNER)]
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(ODB)
source [file join [file dirname [info script]] .. flow layer_rc.tcl]
read_spef $::env(SPEF)
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/dru_func.sdc
read_spef $::env(SPEF)
write_timing_model -library_name dru_$::env(CORNER) -cell_name dru $::env(OUT)
