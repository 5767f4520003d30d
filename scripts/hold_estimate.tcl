set corner_names [list $::env(CORNER)]
source [file join [file dirname [info script]] corners.tcl]
set corner $::env(CORNER)

read_db $::env(ODB)
source [file join [file dirname [info script]] .. flow layer_rc.tcl]
set ::clock_tree_built 1
read_sdc constraints/dru_func.sdc

# As in the flow's repair, scan_en is free, so the scan inputs are timed alongside the data pins.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Hold slack of every endpoint within reach of the repair, keyed by name
proc endpoint_slacks {limit} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    dict set slacks [get_full_name $endpoint] [list [get_property $path_end slack] [$endpoint is_top_level_port]]
  }
  return $slacks
}

# ESTIMATED
# The flow's estimate after the tree: the platform's wire model, clock wires as on M5.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set estimated [endpoint_slacks 100.0]

# ROUTED
read_spef $::env(SPEF)
set routed [endpoint_slacks 150.0]

# DIFFERENCES
# Routed less estimated, by endpoint kind, for endpoints within 100 ps on the estimate. A negative difference is hold lost on the routed wires.
proc kind {name} {
  if {[regexp {/SI$} $name]} {
    return "flop SI"
  } elseif {[regexp {/D$} $name]} {
    return "flop D"
  }
  return "macro or other"
}

set differences {}
set missing 0
dict for {name value} $estimated {
  lassign $value slack is_port
  if {$is_port} {
    continue
  }
  if {![dict exists $routed $name]} {
    incr missing
    continue
  }
  set difference [expr {[lindex [dict get $routed $name] 0] - $slack}]
  dict lappend differences [kind $name] $difference
  dict lappend differences all $difference
}

proc quantile {sorted fraction} {
  set index [expr {int(floor($fraction * ([llength $sorted] - 1)))}]
  return [lindex $sorted $index]
}

puts [format "%-16s %7s %8s %8s %8s %8s %8s %8s" "endpoints ($corner)" count mean "0.1%" "1%" "5%" median max]
foreach group {all "flop SI" "flop D" "macro or other"} {
  if {![dict exists $differences $group]} {
    continue
  }
  set values [lsort -real [dict get $differences $group]]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts [format "%-16s %7d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $group [llength $values] $mean \
    [quantile $values 0.001] [quantile $values 0.01] [quantile $values 0.05] [quantile $values 0.5] [lindex $values end]]
}
puts "endpoints within 100 ps on the estimate but over 150 ps routed: $missing"
