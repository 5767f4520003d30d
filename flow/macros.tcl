set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

# Instances of one SRAM kind, in name order (row A before B, quarter 0 before 1).
proc srams_of {block master_name count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 720 "macros: expected $count $master_name, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

# Stack macros downward from the north core edge, first name on top.
# Corners snap down to a 2.16 um grid, the common multiple of the row height and the M4 pitch, so every macro pin lies on an M4 track. The x corner snaps to the site grid.
proc place_column {block names x orientation north} {
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {0.054 * floor($x / 0.054 + 1e-6)}]
  set top $north
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    set height [expr {[$master getHeight] / double($dbu)}]
    set y [expr {2.16 * floor(($top - $height) / 2.16 + 1e-6)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set top $y
    utl::info FLW 721 "macros: $name [$inst getOrient] at [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu)}]"
  }
}

set right_rows [srams_of $block fakeram_256x64 2]
set previous_row [srams_of $block fakeram_256x128 1]
set quarters [srams_of $block fakeregfile_128x64 4]

# COLUMNS, WEST TO EAST
# Each column starts at a share of the core width that leaves its channel room for the unit it faces. A block's configuration may give its own shares for the previous row and the two segment-table columns.
# The pins of a macro are on its west edge in R0, so MY turns them east.
set shares {0.16 0.40 0.56}
if {[info exists ::env(MACRO_COLUMN_SHARES)]} {
  set shares $::env(MACRO_COLUMN_SHARES)
}
lassign $shares previous_share segment_share_even segment_share_odd
place_column $block $right_rows $core_west MY $core_north
place_column $block $previous_row [expr {$core_west + $previous_share * $core_width}] MY $core_north
place_column $block [list [lindex $quarters 0] [lindex $quarters 2]] [expr {$core_west + $segment_share_even * $core_width}] MY $core_north
place_column $block [list [lindex $quarters 1] [lindex $quarters 3]] [expr {$core_west + $segment_share_odd * $core_width}] R0 $core_north
