# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree exists, so every port delay is referred to the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(DRU_SDC_FILE)

# CLOCK PIN BUFFERS
# A BUFx2 at the clock pin drives the wire to the roots of the tree with about 120 ps of slew at typical. A buffer beside each clock pin takes that wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {clk axil_clk} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {[$pin_box xMax] / double($dbu) + 3.0}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  insert_buffer -net $port -buffer_cell BUFx12f_ASAP7_75t_R -location [list $x $y] \
    -buffer_name ${port}_pin_buffer -net_name ${port}_pin
}
estimate_parasitics -placement

# REPAIR AND LEGALIZE
repair_timing_helper
detailed_placement
check_placement
global_connect
