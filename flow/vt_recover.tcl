set corner_names {slow fast}
source $::env(PROJECT_DIR)/scripts/corners.tcl

# The SPEF is read again after the SDC, because a load set after the parasitics is timed wrongly until then.
read_db $::env(ODB)
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/dru_func.sdc
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# CANDIDATES
# Every LVT and SLVT cell with an RVT twin of the same footprint, clock tree and fill excepted.
set block [ord::get_db_block]
set db [ord::get_db]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base vt]} {
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $base] || [$inst isFixed]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_R]
  if {$twin eq "NULL"} {
    continue
  }
  set outputs [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  if {[llength $outputs] != 1} {
    continue
  }
  lappend candidates [list $inst $twin $outputs [get_property $outputs slack_max]]
}

# SWAPS
# The cells with the most setup slack at SS go first. A swap stays when the worst path through the cell keeps the setup margin, since hold only gains from a slower cell.
set setup_margin 20.0
set swapped 0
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
    incr swapped
  }
}
utl::info FLW 770 "Vt recovery: [llength $candidates] LVT and SLVT cells, $swapped moved to RVT, $kept kept"

write_db $::env(OUT)
