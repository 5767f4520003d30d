# INPUTS
foreach name {CORNER ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 820 "labeler loop: $name is not set"
  }
}
set sdc_file [file join [file dirname [info script]] .. constraints dru_func.sdc]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach path [list $::env(ODB) $spef $sdc_file] {
  if {$path ne "" && ![file readable $path]} {
    utl::error FLW 821 "labeler loop: cannot read $path"
  }
}

set corner_names [list $::env(CORNER)]
source [file join [file dirname [info script]] corners.tcl]
set corner $::env(CORNER)

read_db $::env(ODB)
source [file join [file dirname [info script]] .. flow layer_rc.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK TREE
# The tree is taken as built once a clock net is driven by a buffer or an inverter. Before that the clock gates drive the flops straight from the port, and the clocks stay ideal.
set tree_nets 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
    incr tree_nets
  }
}
set ::clock_tree_built [expr {$tree_nets > 0}]
set wires [expr {$spef ne "" ? "SPEF $spef" : "estimated from placement"}]
if {$::clock_tree_built} {
  puts "clock tree: built, $tree_nets clock nets driven by tree cells, clocks propagated, wires $wires"
} else {
  puts "clock tree: none, clocks ideal with arrivals 0, wires $wires"
}

# PARASITICS AND CONSTRAINTS
# The parasitics are read or estimated again after the SDC, because a load set after them is timed wrongly until then.
proc load_parasitics {} {
  if {$::spef ne ""} {
    read_spef $::spef
  } else {
    estimate_parasitics -placement
  }
}
if {$spef eq ""} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}
load_parasitics
read_sdc $sdc_file
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
load_parasitics

# LOOP FLOPS
# Classes are picked by full name, so the flat names of dru and those under core in dru128 both match. The index brackets may come escaped.
set classes {
  entries   {equiv_table\.gen_entry\\?\[[0-9]+\\?\]\.gen_used\.entry}
  top_label {labeler\.(top_label|near_top_field)}
  root_top  {labeler\.root_top}
  merge     {labeler\.merge_(valid|high|low)}
}
set index {(\\?\[[0-9]+\\?\])?(\$|$)}
set flops [dict create]
set depth 0
foreach cell [get_cells -quiet {*equiv_table.gen_entry* *labeler.*}] {
  set name [get_full_name $cell]
  set clock_pin [$cell find_pin CLK]
  if {$clock_pin eq "NULL" || $clock_pin eq ""} {
    continue
  }
  foreach {class pattern} $classes {
    if {[regexp $pattern$index $name]} {
      dict lappend flops $class $cell
      if {[regexp {gen_entry\\?\[([0-9]+)} $name -> entry]} {
        set depth [expr {max($depth, $entry + 1)}]
      }
    }
  }
}
foreach {class pattern} $classes {
  if {![dict exists $flops $class]} {
    utl::error FLW 822 "labeler loop: no flop matches $class ($pattern)"
  }
  puts [format "loop flops %-9s %4d" $class [llength [dict get $flops $class]]]
  foreach cell [dict get $flops $class] {
    if {![[sta::sta_to_db_inst $cell] isPlaced]} {
      utl::error FLW 826 "labeler loop: [get_full_name $cell] is not placed"
    }
  }
}
puts "equivalence table: entries up to $depth"

# Place of a pin's instance on the floorplan, in um
proc place_of {pin} {
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  return [format "(%.0f, %.0f)" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Clock arrival at a flop's CLK pin in ps, late (max) or early (min)
# The pin's own arrival property also carries data that reaches the pin through a clock gate's enable, so only paths tagged with a clock are taken, through the SDC's clock_arrival helpers.
# Before the tree the vertex arrivals are those of the unbuffered clock nets, which no check uses. An ideal clock reaches every pin at its edge, since the SDC sets no latency.
proc clock_arrival {pin side} {
  if {!$::clock_tree_built} {
    return 0.0
  }
  set times [dict values [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]]
  if {![llength $times]} {
    utl::error FLW 825 "labeler loop: no clock reaches [get_full_name $pin]"
  }
  return [expr {[tcl::mathfunc::$side {*}$times] * 1e12}]
}

# Leaf clock net on a flop's CLK pin, with its driving cell
proc leaf_of {cell} {
  set net [[sta::sta_to_db_pin [$cell find_pin CLK]] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "[$net getName] from a port"
  }
  return "[$net getName] from [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
}

# The loop runs from the table and top_label through the lookup into root_top, and from root_top through the merge registers back into the table. Only D pins are taken as ends, so the scan hops between loop flops stay out.
set loop_starts [concat {*}[dict values $flops]]
set loop_ends {}
foreach class {entries root_top merge} {
  foreach cell [dict get $flops $class] {
    set data_pin [$cell find_pin D]
    if {$data_pin eq "NULL"} {
      utl::error FLW 822 "labeler loop: [get_full_name $cell] has no D pin"
    }
    lappend loop_ends $data_pin
  }
}

proc loop_worst {count} {
  set found [find_timing_paths -path_delay max -from $::loop_starts -to $::loop_ends \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  if {![llength $found]} {
    utl::error FLW 823 "labeler loop: no timed path between the loop flops"
  }
  return $found
}

# WORST LOOP PATHS
puts [format "func %s setup, loop paths: start, end, slack, data delay, launch and capture clock arrival (ps)" $corner]
set rows {}
foreach path_end [lrange [loop_worst 5] 0 4] {
  lappend rows [list [get_property $path_end startpoint] [get_property $path_end endpoint] [get_property $path_end slack] \
    [expr {[$path_end data_arrival_time] * 1e12}] [expr {[$path_end target_clk_delay] * 1e12}]]
}
set loop_slack [lindex $rows 0 2]
if {![string is double -strict $loop_slack]} {
  utl::error FLW 824 "labeler loop: worst slack '$loop_slack' is not a number"
}

# The launch clock is read at the startpoint's clock pin once the paths are no longer needed, since a pin query frees them.
foreach row $rows {
  lassign $row startpoint endpoint slack arrival capture
  set launch [clock_arrival [[$startpoint instance] find_pin CLK] max]
  puts [format "  %s -> %s  %.1f  %.1f  %.1f / %.1f" [get_full_name $startpoint] [get_full_name $endpoint] \
    $slack [expr {$arrival - $launch}] $launch $capture]
  puts [format "    launch %s at %s" [leaf_of [$startpoint instance]] [place_of $startpoint]]
  puts [format "    capture %s at %s" [leaf_of [$endpoint instance]] [place_of $endpoint]]
}

# CLOCK ARRIVALS
# Late arrivals are those a launch sees and early ones those a capture sees, both with the derates.
puts [format "%-10s %5s %5s %9s %9s %9s %9s %9s %9s" class flops leaves "late min" "mean" "max" "early min" "mean" "max"]
set arrivals [dict create]
# The loop row takes the table, top_label and root_top. The merge registers are listed apart.
foreach class {entries top_label root_top merge loop} {
  if {$class eq "loop"} {
    set cells [concat {*}[dict get $flops entries] {*}[dict get $flops top_label] {*}[dict get $flops root_top]]
  } else {
    set cells [dict get $flops $class]
  }
  set late {}
  set early {}
  set leaves [dict create]
  foreach cell $cells {
    set clock_pin [$cell find_pin CLK]
    lappend late [clock_arrival $clock_pin max]
    lappend early [clock_arrival $clock_pin min]
    dict incr leaves [leaf_of $cell]
  }
  dict set arrivals $class late $late
  dict set arrivals $class leaves $leaves
  dict set arrivals $class early $early
  puts [format "%-10s %5d %5d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $class [llength $cells] [dict size $leaves] \
    [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [tcl::mathfunc::max {*}$early]]
}
foreach class {top_label root_top} {
  dict for {leaf count} [dict get $arrivals $class leaves] {
    puts "  $class: $count on $leaf"
  }
}

# Check pessimism removal credits back the derate on the shared part of the tree, so this difference is larger than the skew cost below.
set top_late [tcl::mathfunc::max {*}[dict get $arrivals top_label late]]
set root_early [tcl::mathfunc::min {*}[dict get $arrivals root_top early]]
puts [format "top_label late %.1f ps against root_top early %.1f ps: %.1f ps lost" $top_late $root_early [expr {$top_late - $root_early}]]

# IDEAL CLOCKS
# The same database with every clock ideal, so the tree's skew cost on the loop is one number.
unset_propagated_clock [all_clocks]
set ideal_slack [get_property [lindex [loop_worst 1] 0] slack]
if {![string is double -strict $ideal_slack]} {
  utl::error FLW 824 "labeler loop: ideal worst slack '$ideal_slack' is not a number"
}
puts [format "labeler loop: func %s setup slack %.1f ps, ideal clocks %.1f ps, skew cost %.1f ps (%s, wires %s)" \
  $corner $loop_slack $ideal_slack [expr {$ideal_slack - $loop_slack}] \
  [expr {$::clock_tree_built ? "propagated clocks" : "no clock tree"}] [expr {$spef ne "" ? "from SPEF" : "estimated"}]]
