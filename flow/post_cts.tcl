# STRAY CLOCK SINKS
# The tree builder can leave a register on a net that feeds leaf buffers. Run 05 had one such flop 40 um from its driver, at 64 ps of clock slew at typical. Each one is moved to the nearest leaf buffer on the same net, one level down like its neighbours.
set block [ord::get_db_block]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaves {}
  set strays {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_* [$inst getName]] && [string match BUF* $master]} {
      lappend leaves $inst
    } elseif {[regexp {^(SDF|DLL)} $master]} {
      lappend strays $iterm
    }
  }
  if {![llength $leaves]} {
    continue
  }
  foreach iterm $strays {
    set sink [[$iterm getInst] getBBox]
    set nearest ""
    set nearest_distance 1e12
    foreach leaf $leaves {
      set box [$leaf getBBox]
      set distance [expr {abs([$box xMin] + [$box xMax] - [$sink xMin] - [$sink xMax]) + abs([$box yMin] + [$box yMax] - [$sink yMin] - [$sink yMax])}]
      if {$distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    incr moved
    utl::info FLW 762 "clock tree: [[$iterm getInst] getName] moved from [$net getName] to the output of [$nearest getName]"
  }
}
utl::info FLW 763 "clock tree: $moved register clock pins moved to leaf nets"
# The moves are made in the database, behind the estimated wires, which timing then refuses (EST-0104) until they are estimated again.
if {$moved > 0} {
  estimate_parasitics -placement
}

# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree exists, so every port delay is referred to the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(DRU_SDC_FILE)

# CLOCK PIN BUFFERS
# A BUFx2 at the clock pin drives the wire to the roots of the tree with about 120 ps of slew at typical. A buffer beside each clock pin takes that wire.
set dbu [$block getDbUnitsPerMicron]
foreach port {clk axil_clk} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {[$pin_box xMax] / double($dbu) + 3.0}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  insert_buffer -net $port -buffer_cell BUFx12f_ASAP7_75t_R -location [list $x $y] \
    -buffer_name ${port}_pin_buffer -net_name ${port}_pin
}
estimate_parasitics -placement

# AXIL_CLK BALANCE
# The clk registers sit behind clock gates, and the tree builder delays its ungated branch to match them, while axil_clk has no gate. Its registers then see the clock about 290 ps earlier at SS, and every path from axil_clk to clk needs that much hold delay. Buffers behind the axil_clk pin buffer bring its mean register arrival within half a stage of clk's.
proc mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [dict get $means slow]
}

set axil_pin_buffer [[lindex [[[$block findBTerm axil_clk] getNet] getITerms] 0] getInst]
set axil_root_input {}
foreach iterm [[[$axil_pin_buffer findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set axil_root_input $iterm
  }
}
set balance_location [[$axil_pin_buffer getBBox] xMin]
set balance_location [list [expr {$balance_location / double($dbu) + 2.0}] \
  [expr {[[$axil_pin_buffer getBBox] yMin] / double($dbu)}]]
set gap [expr {[mean_arrival clk] - [mean_arrival axil_clk]}]
set stage_delay 30e-12
set stages 0
while {$gap > $stage_delay / 2} {
  insert_buffer -net [[$axil_root_input getNet] getName] -buffer_cell BUFx16f_ASAP7_75t_R \
    -location $balance_location -buffer_name axil_clk_balance
  estimate_parasitics -placement
  set new_gap [expr {[mean_arrival clk] - [mean_arrival axil_clk]}]
  set stage_delay [expr {$gap - $new_gap}]
  set gap $new_gap
  incr stages
  if {$stage_delay <= 0 || $stages > 20} {
    utl::error FLW 760 "axil_clk balance: [format %.1f [expr {$gap * 1e12}]] ps left after $stages stages"
  }
}
utl::info FLW 761 "axil_clk balance: $stages buffers, clk arrives [format %.1f [expr {$gap * 1e12}]] ps after axil_clk at SS"

source $::env(DRU_FLOW_DIR)/macro_clocks.tcl

# SCAN ORDER
# The chains were stitched by place before the tree existed, so many hops ran from an early gated branch to a later one and needed hold buffers. Each chain is now ordered by clock branch and leaf net.
source $::env(DRU_FLOW_DIR)/scan_restitch.tcl
estimate_parasitics -placement

# REPAIR AND LEGALIZE
repair_timing_helper
detailed_placement
check_placement
global_connect
