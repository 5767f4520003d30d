set corner_names [list $::env(CORNER)]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. flow clock_branch.tcl]
set corner $::env(CORNER)

# Without a SPEF the wires are estimated as in the flow after the clock tree.
proc load_parasitics {} {
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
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

# As in the flow's repair, scan_en is free, so every scan input is timed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
load_parasitics

# CLASSES
# A hop is classed by the clock branches of its two flops. Ungated branches are named by their clock port.
proc branch_class {launch_pin capture_pin} {
  set launch [sta::sta_to_db_pin $launch_pin]
  set capture [sta::sta_to_db_pin $capture_pin]
  if {[$launch getNet] eq [$capture getNet]} {
    return "same leaf"
  }
  set from [clock_branch $launch]
  set to [clock_branch $capture]
  set ports {clk axil_clk}
  if {$from eq $to} {
    return "same branch"
  } elseif {$from in $ports && $to in $ports} {
    return "other clock"
  } elseif {$from in $ports} {
    return "ungated to gate"
  } elseif {$to in $ports} {
    return "gate to ungated"
  }
  return "gate to gate"
}

# HOPS
set hops {}
foreach pin [get_pins -hierarchical */SI] {
  set path_ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    continue
  }
  set path_end [lindex $path_ends 0]
  set startpoint [get_property $path_end startpoint]
  set slack [get_property $path_end slack]
  set capture [expr {[$path_end target_clk_delay] * 1e12}]
  set points [get_property $path_end points]
  set launch [get_property [lindex $points 0] arrival]
  set hold_delay 0.0
  set hold_count 0
  set previous $launch
  foreach point $points {
    set arrival [get_property $point arrival]
    if {[regexp {^hold(_eco_)?[0-9]+/Y$} [get_full_name [get_property $point pin]]]} {
      set hold_delay [expr {$hold_delay + $arrival - $previous}]
      incr hold_count
    }
    set previous $arrival
  }
  if {[$startpoint is_top_level_port]} {
    set class "scan input port"
  } else {
    set launch_pin [get_pins [get_full_name [$startpoint instance]]/CLK]
    set capture_pin [get_pins [get_full_name [$pin instance]]/CLK]
    set class [branch_class $launch_pin $capture_pin]
  }
  dict lappend hops $class [list [expr {$capture - $launch}] $slack [expr {$slack - $hold_delay}] $hold_count]
}

# TABLE
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

puts [format "%-18s %6s %9s %8s %9s %9s %9s %9s %10s" "scan hops ($corner)" hops "buffered" buffers "mean skew" "max skew" "min hold" "med hold" "med before"]
set total_hops 0
set total_buffers 0
foreach class {"same leaf" "same branch" "gate to gate" "gate to ungated" "ungated to gate" "other clock" "scan input port"} {
  if {![dict exists $hops $class]} {
    continue
  }
  set items [dict get $hops $class]
  set skews [lmap item $items {lindex $item 0}]
  set slacks [lmap item $items {lindex $item 1}]
  set before [lmap item $items {lindex $item 2}]
  set buffers [tcl::mathop::+ 0 {*}[lmap item $items {lindex $item 3}]]
  set buffered [llength [lsearch -all -not -index 3 $items 0]]
  puts [format "%-18s %6d %9d %8d %9.1f %9.1f %9.1f %9.1f %10.1f" $class [llength $items] $buffered $buffers \
    [expr {[tcl::mathop::+ {*}$skews] / double([llength $skews])}] [tcl::mathfunc::max {*}$skews] \
    [tcl::mathfunc::min {*}$slacks] [median $slacks] [median $before]]
  incr total_hops [llength $items]
  incr total_buffers $buffers
}
puts "scan hops: $total_hops, hold buffers on them: $total_buffers"
