set corner_names [list $::env(CORNER)]
source [file join [file dirname [info script]] corners.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)

# The SPEF is read again after the SDC, because a load set after the parasitics is timed wrongly until then.
read_db $::env(ODB)
source [file join [file dirname [info script]] .. flow layer_rc.tcl]
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/dru_$mode.sdc
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place of a path's end on the floorplan, in um
proc place_of {pin} {
  if {[$pin is_top_level_port]} {
    set box [[lindex [[$::block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  return [format "(%.0f, %.0f)" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# WORST PATHS
# One path an endpoint, the five worst of each check, with the clock arrival at each end
set check [expr {$corner eq "slow" ? "max" : "min"}]
puts [format "%s %s %s: start, end, slack, launch and capture clock arrival (ps), start and end (um)" $mode $corner [expr {$check eq "max" ? "setup" : "hold"}]]
set rows {}
foreach path_end [lrange [find_timing_paths -path_delay $check -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 0 4] {
  lappend rows [list [get_property $path_end startpoint] [get_property $path_end endpoint] [get_property $path_end slack] \
    [expr {[$path_end target_clk_delay] * 1e12}]]
}

# The launch clock is read at the startpoint's clock pin once the paths are no longer needed, since a pin query frees them.
foreach row $rows {
  lassign $row startpoint endpoint slack capture
  set launch [get_property $startpoint arrival_[expr {$check eq "max" ? "max" : "min"}]_rise]
  if {![$startpoint is_top_level_port]} {
    set clock_pin [get_pins -quiet [get_full_name [$startpoint instance]]/CLK]
    if {[llength $clock_pin]} {
      set launch [get_property $clock_pin arrival_[expr {$check eq "max" ? "max" : "min"}]_rise]
    }
  }
  puts [format "  %s -> %s  %.1f  %.1f / %.1f  %s -> %s" [get_full_name $startpoint] [get_full_name $endpoint] \
    $slack $launch $capture [place_of $startpoint] [place_of $endpoint]]
}
