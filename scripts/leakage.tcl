# The report goes into a hand-off file, so the known Liberty warnings are kept out of it: the SRAM views are read once a corner, and a few FF arcs are missing at SS.
suppress_message STA 1111
suppress_message STA 1140
set corner_names {slow typical fast}
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(ODB)

# LEAKAGE BY CORNER
# Leakage needs no activity or constraints. design_power gives internal, switching, leakage and total for the design and then for each group: sequential, combinational, clock, macro and pad.
puts [format "%-8s %14s %14s" corner "cells (uW)" "macros (uW)"]
foreach corner $corner_names {
  set power [sta::design_power [sta::find_scene $corner]]
  set cells [expr {[lindex $power 6] + [lindex $power 10] + [lindex $power 14]}]
  set macros [lindex $power 18]
  puts [format "%-8s %14.1f %14.1f" $corner [expr {$cells * 1e6}] [expr {$macros * 1e6}]]
}
puts "macro leakage rests on the SRAMs' typical-only Liberty at every corner and is an estimate"
