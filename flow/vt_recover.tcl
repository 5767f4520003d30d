source $::env(PROJECT_DIR)/flow/load_routed.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Every swap keeps the footprint, so the routing stays as it is.
proc vt_twin {inst vt} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
}

proc violations {} {
  return [list [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

proc slew_violators {} {
  with_output_to_variable report { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

proc driver_of {pin_name} {
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return NULL
  }
  return [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
}

lassign [violations] setup_before hold_before
utl::info FLW 771 "Vt stage: $setup_before setup and $hold_before hold endpoints miss, [llength [slew_violators]] pins over the slew limit"

# RECOVERY
# Every LVT and SLVT logic cell with an RVT twin is a candidate, the ones with the most setup slack at SS first. A swap stays when the worst path through the cell keeps the setup margin. Hold only gains from a slower cell.
set candidates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|SL)$} $name] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  set twin [vt_twin $inst R]
  if {$twin eq "NULL"} {
    continue
  }
  set outputs [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  if {[llength $outputs] != 1} {
    continue
  }
  lappend candidates [list $inst $twin $outputs [get_property $outputs slack_max]]
}

# A swap keeps 15 ps of setup on the paths through the cell. Sign-off's setup slack matched the flow's within 0.1 ps in run 14b, and at 20 ps the stage kept enough SLVT cells to leave the leakage above release 1.0's.
set setup_margin 15.0
set recovered 0
set kept 0
foreach candidate [lsort -real -decreasing -index 3 $candidates] {
  lassign $candidate inst twin output slack
  if {$slack < 2 * $setup_margin} {
    break
  }
  set original [$inst getMaster]
  $inst swapMaster $twin
  if {[get_property $output slack_max] < $setup_margin} {
    $inst swapMaster $original
    incr kept
  } else {
    incr recovered
  }
}
utl::info FLW 772 "Vt recovery: [llength $candidates] LVT and SLVT cells, $recovered moved to RVT, $kept kept"

# SLEW
# The driver of a net over the slew limit at any corner moves to its SLVT twin, which drives harder.
set sped_up 0
foreach pin_name [slew_violators] {
  set driver [driver_of $pin_name]
  if {$driver eq "NULL"} {
    continue
  }
  set twin [vt_twin $driver SL]
  if {$twin ne "NULL" && $twin ne [$driver getMaster]} {
    $driver swapMaster $twin
    incr sped_up
    utl::info FLW 773 "slew: [$driver getName] to [$twin getName]"
  }
}

lassign [violations] setup_after hold_after
utl::info FLW 775 "Vt stage: $sped_up drivers to SLVT; $setup_after setup and $hold_after hold endpoints miss, [llength [slew_violators]] pins over the slew limit"

write_db $::env(OUT)
