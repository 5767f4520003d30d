set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]

# Port names in interface order, each bus expanded LSB first.
proc expand_ports {block names} {
  set result {}
  foreach name $names {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend result $name
      continue
    }
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
        lappend bits [list $index [$bterm getName]]
      }
    }
    if {![llength $bits]} {
      utl::error FLW 700 "pins: no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend result [lindex $bit 1]
    }
  }
  return $result
}

# SOUTH EDGE
set south_groups [list \
  [expand_ports $block {s_axis_left_tdata s_axis_left_tvalid s_axis_left_tready s_axis_left_tlast}] \
  [expand_ports $block {s_axis_right_tdata s_axis_right_tvalid s_axis_right_tready s_axis_right_tlast}] \
  [expand_ports $block {m_axis_result_tdata m_axis_result_tvalid m_axis_result_tready m_axis_result_tlast}] \
  [expand_ports $block {
    s_axil_awaddr s_axil_awvalid s_axil_awready
    s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_wready
    s_axil_bresp s_axil_bvalid s_axil_bready
    s_axil_araddr s_axil_arvalid s_axil_arready
    s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready
  }]]

# Pins sit on M5 tracks, with a wider gap between interfaces and clear corners.
set track 0.048
set track_offset 0.012
set corner_clearance 6.0
set group_gap 6.0
set south_count 0
foreach group $south_groups {
  incr south_count [llength $group]
}
# The pitch is fixed at 18 tracks (0.864 um), so every outline of the block keeps the same pin offsets from the south-west corner.
set south_pitch [expr {18 * $track}]
set span [expr {($south_count - 1) * $south_pitch + 2 * $corner_clearance + ([llength $south_groups] - 1) * $group_gap}]
if {$span > $die_width} {
  utl::error FLW 702 "pins: the south pins need [format %.2f $span] um of the die's [format %.2f $die_width] um"
}

set x $corner_clearance
foreach group $south_groups {
  foreach name $group {
    set on_track [expr {$track_offset + $track * round(($x - $track_offset) / $track)}]
    place_pin -pin_name $name -layer M5 -location [list $on_track 0.048] -pin_size {0.024 0.096} -force_to_die_boundary
    set x [expr {$x + $south_pitch}]
  }
  set x [expr {$x - $south_pitch + $group_gap}]
}

# WEST EDGE
# Clocks, resets and scan stay in the strip below the right-row macros.
set west_pins [expand_ports $block {clk axil_clk rst_n axil_rst_n scan_en scan_in scan_out}]
set y [expr {$track_offset + 60 * $track}]
foreach name $west_pins {
  place_pin -pin_name $name -layer M4 -location [list 0.048 $y] -pin_size {0.096 0.024} -force_to_die_boundary
  set y [expr {$y + 10 * $track}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 701 "pins: not placed: $unplaced"
}
