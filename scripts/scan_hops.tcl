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
# Every scan input and every flop data input, with its worst hold path, the skew between its clock pins and the delay of the hold buffers on the path. From a port or a macro the skew is the path's capture latency less the data's launch.
set hops {}
set unit_pairs {}
foreach {pin_name mode} {SI scan D functional} {
  foreach pin [get_pins -hierarchical */$pin_name] {
    if {![string match SDF* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set path_ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_ends]} {
      continue
    }
    set path_end [lindex $path_ends 0]
    set startpoint [get_property $path_end startpoint]
    set slack [get_property $path_end slack]
    set launch_clock [get_property [get_property $path_end startpoint_clock] name]
    set capture_clock [get_property [get_property $path_end endpoint_clock] name]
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
    # The path starts at the launching flop's output, so the launch clock is read at its clock pin, after every figure of the path, since a pin query frees the path.
    set launch_clock_pin [expr {[$startpoint is_top_level_port] ? "" : [get_pins -quiet [get_full_name [$startpoint instance]]/CLK]}]
    if {[llength $launch_clock_pin]} {
      set launch [get_property $launch_clock_pin arrival_min_rise]
    }
    if {[$startpoint is_top_level_port]} {
      set class "input port"
      set from_unit [get_full_name $startpoint]
      regsub {\[.*$} $from_unit "" from_unit
    } else {
      set capture_pin [get_pins [get_full_name [$pin instance]]/CLK]
      set class [expr {[llength $launch_clock_pin] ? [branch_class $launch_clock_pin $capture_pin] : "from macro"}]

      # Between two flops the skew is taken from the early arrivals at both clock pins, without the derates' spread.
      if {[llength $launch_clock_pin]} {
        set capture [get_property $capture_pin arrival_min_rise]
      }
      set from_unit [lindex [split [get_full_name [$startpoint instance]] .] 0]
    }
    set before [expr {$slack - $hold_delay}]
    dict lappend hops [list $mode $class] [list [expr {$capture - $launch}] $slack $before $hold_count]
    if {$mode eq "functional" && $hold_count} {
      set to_unit [lindex [split [get_full_name [$pin instance]] .] 0]
      dict lappend unit_pairs "$from_unit -> $to_unit, $launch_clock -> $capture_clock" [list $hold_count $before]
    }
  }
}

# TABLES
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

foreach mode {scan functional} {
  puts ""
  puts [format "%-18s %6s %9s %8s %9s %9s %9s %9s %10s" "$mode hops ($corner)" hops "buffered" buffers "mean skew" "max skew" "min hold" "med hold" "med before"]
  set total_hops 0
  set total_buffers 0
  foreach class {"same leaf" "same branch" "gate to gate" "gate to ungated" "ungated to gate" "other clock" "from macro" "input port"} {
    if {![dict exists $hops [list $mode $class]]} {
      continue
    }
    set items [dict get $hops [list $mode $class]]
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
  puts "$mode hops: $total_hops, hold buffers on them: $total_buffers"
}

# Buffered functional hops by unit and clock pair, most buffers first
puts ""
puts [format "%-64s %6s %8s %10s" "buffered functional hops ($corner)" hops buffers "med before"]
set rows {}
dict for {pair items} $unit_pairs {
  lappend rows [list $pair [llength $items] [tcl::mathop::+ 0 {*}[lmap item $items {lindex $item 0}]] [median [lmap item $items {lindex $item 1}]]]
}
foreach row [lrange [lsort -integer -decreasing -index 2 $rows] 0 14] {
  puts [format "%-64s %6d %8d %10.1f" {*}$row]
}
