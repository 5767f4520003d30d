set corner_names {slow fast}
source [file join [file dirname [info script]] corners.tcl]

# The SPEF is read again after the SDC, because a load set after the parasitics is timed wrongly until then.
# Without a SPEF the wires are estimated as in the flow after the clock tree, for a look at that stage.
proc load_parasitics {} {
  if {[info exists ::env(SPEF)]} {
    foreach corner $::corner_names {
      read_spef -corner $corner $::env(SPEF)
    }
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

read_db $::env(ODB)
source [file join [file dirname [info script]] .. flow layer_rc.tcl]
load_parasitics
set ::clock_tree_built 1
read_sdc constraints/dru_func.sdc

# The flow repaired hold with scan_en free, so the scan inputs were timed alongside the data pins. The same view is used here, because in the functional mode alone no path would reach an SI pin.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
load_parasitics
set start_time [clock seconds]

# HOLD BUFFERS
# repair_timing names its hold buffers hold<n> at the clock tree stage and after global route alike. The names of a clock tree database (CTS_ODB) split the two. The ECO names its own hold_eco_<k><n>.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_names {}
if {[info exists ::env(CTS_ODB)]} {
  set tree_db [odb::dbDatabase_create]
  odb::read_db $tree_db $::env(CTS_ODB)
  foreach inst [[[$tree_db getChip] getBlock] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      dict set tree_names [$inst getName] 1
    }
  }
  odb::dbDatabase_destroy $tree_db
}

set buffers {}
set stage_of {}
set placed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^hold_eco_[0-9]+$} $name]} {
    set stage "hold ECO"
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    if {![info exists ::env(CTS_ODB)]} {
      set stage "repair_timing"
    } elseif {[dict exists $tree_names $name]} {
      set stage "clock tree"
    } else {
      set stage "global route"
    }
  } else {
    set stage ""
  }
  if {$stage ne ""} {
    lappend buffers $inst
    dict set stage_of $name $stage
  }
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr placed_cells
  }
}
if {![llength $buffers]} {
  utl::error FLW 790 "hold buffers: none found in $::env(ODB)"
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc single_load {driver load} {
  set net [[[$::block findInst $driver] findITerm Y] getNet]
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : ""}}] ""]
  return [expr {$loads eq [list $load] && ![llength [$net getBTerms]]}]
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return [expr {[get_property $pin direction] eq "input" ? "input port" : "output port"}]
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  set port [get_property $pin lib_pin_name]
  if {[[$inst getMaster] isBlock]} {
    return macro
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} {
    switch -- $port {
      SI {return "flop SI"}
      D {return "flop D"}
      QN - Q {return flop}
    }
  }
  return other
}

# Forward walk through buffers and inverters, for a buffer that no timed path goes through.
proc served_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[served_pins [$output getNet]]
        }
      }
    } else {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins [get_ports [$bterm getName]]
  }
  return $pins
}

# WORST HOLD PATH PER BUFFER
# Each buffer is charged to the worst hold path through its output, at either corner. A hop is the startpoint and endpoint of such a path.
set hops {}
set buffer_hop {}
set untimed 0
foreach inst $buffers {
  set name [$inst getName]
  if {[dict exists $buffer_hop $name]} {
    continue
  }
  set path_ends [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    set pins [served_pins [[$inst findITerm Y] getNet]]
    set kind [expr {[llength $pins] ? [pin_kind [lindex $pins 0]] : "other"}]
    dict set buffer_hop $name [list untimed $kind - -]
    incr untimed
    continue
  }
  set path_end [lindex $path_ends 0]
  set startpoint [get_property $path_end startpoint]
  set endpoint [get_property $path_end endpoint]
  set hop "[get_full_name $startpoint] [get_full_name $endpoint]"
  set launch [get_property [get_property $path_end startpoint_clock] name]
  set capture [get_property [get_property $path_end endpoint_clock] name]
  set classes [list $hop [pin_kind $endpoint] $launch $capture]
  dict set buffer_hop $name $classes

  # Delay of the hold buffers on the path, and the distance from startpoint to endpoint, straight and along the path
  set hold_count 0
  set hold_delay 0.0
  set along 0.0
  set previous_arrival 0.0
  set locations {}
  set chain {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[regexp {^(hold(_eco_)?[0-9]+)/Y$} [get_full_name $pin] -> buffer_name]} {
      incr hold_count
      set hold_delay [expr {$hold_delay + $arrival - $previous_arrival}]
      lappend chain $buffer_name
    }
    set previous_arrival $arrival
    if {[$pin is_top_level_port]} {
      set box [[lindex [[$block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    } else {
      set location [center [sta::sta_to_db_inst [$pin instance]]]
    }
    if {[llength $locations]} {
      set along [expr {$along + [manhattan $location [lindex $locations end]]}]
    }
    lappend locations $location
  }
  set straight [manhattan [lindex $locations 0] [lindex $locations end]]

  # Buffers in series with this one, each driving only the next, see exactly the same paths and share its hop without a search of their own
  set position [lsearch -exact $chain $name]
  foreach step {-1 1} {
    set index $position
    while {1} {
      set upper [lindex $chain [expr {$step < 0 ? $index - 1 : $index}]]
      set lower [lindex $chain [expr {$step < 0 ? $index : $index + 1}]]
      if {$upper eq "" || $lower eq "" || ![single_load $upper $lower]} {
        break
      }
      incr index $step
      dict set buffer_hop [lindex $chain $index] $classes
    }
  }
  if {[dict exists $hops $hop]} {
    continue
  }

  # Every figure is taken from the path before the clock pin is queried, because that query clears the filtered search and frees the path.
  set slack [get_property $path_end slack]
  set capture_latency [expr {[$path_end target_clk_delay] * 1e12}]
  set hold_time [expr {[$path_end margin] * 1e12}]
  set skew ""
  set start_kind [pin_kind $startpoint]
  if {$start_kind eq "flop" || $start_kind eq "macro"} {
    set start_name [get_full_name [$startpoint instance]]
    foreach clock_pin [get_pins -quiet [list $start_name/CLK $start_name/clk]] {
      set skew [expr {$capture_latency - [get_property $clock_pin arrival_min_rise]}]
    }
  }
  dict set hops $hop [dict create kind [pin_kind $endpoint] start $start_kind launch $launch capture $capture \
    buffers $hold_count delay $hold_delay slack $slack before [expr {$slack - $hold_delay}] \
    skew $skew hold $hold_time straight $straight along $along]
}
set run_time [expr {[clock seconds] - $start_time}]

# TABLES
proc mode_of {kind} {
  return [expr {$kind eq "flop SI" ? "scan" : "functional"}]
}

proc median {values} {
  if {![llength $values]} {
    return 0.0
  }
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set total_area 0.0
set by_stage {}
set by_kind {}
set by_pair {}
set by_cell {}
foreach inst $buffers {
  set name [$inst getName]
  lassign [dict get $buffer_hop $name] hop kind launch capture
  set cell_area [area $inst]
  set total_area [expr {$total_area + $cell_area}]
  dict incr by_stage [dict get $stage_of $name]
  dict incr by_kind $kind
  dict incr by_pair "$launch -> $capture, [mode_of $kind]"
  dict incr by_cell [[$inst getMaster] getName]
}

puts ""
puts [format "%-24s %8s" "insertion stage" buffers]
dict for {stage count} $by_stage {
  puts [format "%-24s %8d" $stage $count]
}

puts ""
puts [format "%-24s %8s" cell buffers]
dict for {cell count} $by_cell {
  puts [format "%-24s %8d" $cell $count]
}

puts ""
puts [format "%-14s %-12s %8s %6s %8s %10s %10s %9s %9s %9s %9s %9s" endpoint mode buffers hops "per hop" "delay ps" "slack ps" "before ps" "skew ps" "hold ps" "hop um" "path um"]
foreach kind {"flop SI" "flop D" macro "output port" other} {
  set selected {}
  dict for {hop data} $hops {
    if {[dict get $data kind] eq $kind} {
      lappend selected $data
    }
  }
  set buffer_count [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}]
  set columns {}
  foreach field {buffers delay slack before skew hold straight along} {
    set values {}
    foreach data $selected {
      if {[dict get $data $field] ne ""} {
        lappend values [dict get $data $field]
      }
    }
    dict set columns $field $values
  }
  puts [format "%-14s %-12s %8d %6d %8.2f %10.1f %10.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $kind [mode_of $kind] $buffer_count [llength $selected] \
    [mean [dict get $columns buffers]] [median [dict get $columns delay]] [median [dict get $columns slack]] \
    [median [dict get $columns before]] [median [dict get $columns skew]] [median [dict get $columns hold]] \
    [median [dict get $columns straight]] [median [dict get $columns along]]]
}
if {$untimed} {
  puts "untimed buffers, classified by the pin they drive: $untimed"
}

puts ""
puts [format "%-40s %8s" "launch -> capture, mode" buffers]
foreach pair [lsort [dict keys $by_pair]] {
  puts [format "%-40s %8d" $pair [dict get $by_pair $pair]]
}

puts ""
puts [format "%-24s %8s" "hops by startpoint" hops]
set by_start {}
dict for {hop data} $hops {
  dict incr by_start "[dict get $data start], [mode_of [dict get $data kind]]"
}
foreach start [lsort [dict keys $by_start]] {
  puts [format "%-24s %8d" $start [dict get $by_start $start]]
}

# Buffers per hop and the estimated slack before buffering, scan hops only
puts ""
puts [format "%-24s %8s %12s %12s" "scan hop buffers" hops "before ps" "skew ps"]
set histogram {}
dict for {hop data} $hops {
  if {[dict get $data kind] eq "flop SI"} {
    set count [expr {min([dict get $data buffers], 4)}]
    dict lappend histogram $count $data
  }
}
foreach count [lsort -integer [dict keys $histogram]] {
  set before {}
  set skews {}
  foreach data [dict get $histogram $count] {
    lappend before [dict get $data before]
    if {[dict get $data skew] ne ""} {
      lappend skews [dict get $data skew]
    }
  }
  puts [format "%-24s %8d %12.1f %12.1f" [expr {$count == 4 ? "4 or more" : $count}] [llength [dict get $histogram $count]] [median $before] [median $skews]]
}

set positive 0
set scan_hops 0
dict for {hop data} $hops {
  if {[dict get $data kind] eq "flop SI"} {
    incr scan_hops
    if {[dict get $data before] >= 0} {
      incr positive
    }
  }
}

# CLOCK TREE CELLS
# Buffers and dummy loads of the tree count against the hold target where they exceed release 1.0's, and so does a delay cell by any other name. Release 1.0's figures are counted the same way, by name, on its rebuild (run 13).
set tree_buffers {}
set dummy_loads 0
set other_delay_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^clkload} $name]} {
    incr dummy_loads
    continue
  }
  if {[string match HB* $master] && ![dict exists $stage_of $name]} {
    incr other_delay_cells
  }
  if {![regexp {^(BUF|INV|HB)} $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict incr tree_buffers [regsub {_?[0-9].*$} $name ""]
    }
  }
}
set tree_total [tcl::mathop::+ 0 {*}[dict values $tree_buffers]]
set release_tree 605
set release_loads 219
set tree_extra [expr {max(0, $tree_total - $release_tree) + max(0, $dummy_loads - $release_loads)}]
puts ""
puts [format "%-24s %8s" "clock tree cells" cells]
dict for {prefix count} $tree_buffers {
  puts [format "%-24s %8d" $prefix $count]
}
puts [format "%-24s %8d" "dummy loads" $dummy_loads]
puts "clock tree: $tree_total buffers and $dummy_loads dummy loads, against $release_tree and $release_loads in release 1.0"

puts ""
puts [format "hold buffers: %d of %d placed standard cells (%.2f%%, taps, fill and decap excluded), %.1f um2" \
  [llength $buffers] $placed_cells [expr {100.0 * [llength $buffers] / $placed_cells}] $total_area]
puts [format "cells added for hold or skew: %d (hold buffers %d, delay cells by other names %d, clock tree cells beyond release 1.0 %d)" \
  [expr {[llength $buffers] + $other_delay_cells + $tree_extra}] [llength $buffers] $other_delay_cells $tree_extra]
puts [format "scan hops with hold slack at or above zero without their buffers: %d of %d" $positive $scan_hops]
puts "path search: $run_time s"
