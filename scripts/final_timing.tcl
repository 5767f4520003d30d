set corner_names [list $::env(CORNER)]
source [file join [file dirname [info script]] corners.tcl]
set mode $::env(MODE)
set corner $::env(CORNER)

# The SPEF is read again after the SDC, because a load set after the parasitics is timed wrongly until then.
# Without a SPEF the wires are estimated from placement, for a look before routing.
read_db $::env(ODB)
source [file join [file dirname [info script]] .. flow layer_rc.tcl]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/dru_$mode.sdc

if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
report_units
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops
}
puts $setup_messages

# UNCONSTRAINED ENDPOINTS
# The SDC is read exactly as sign-off reads it, and every register, macro and port endpoint must be timed in each mode.
set unconstrained_count 0
set unconstrained {}
set listing 0
foreach line [split $setup_messages "\n"] {
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> unconstrained_count]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> pin_name]} {
    lappend unconstrained $pin_name
  } else {
    set listing 0
  }
}
# An endpoint on a cell other than a macro is a register, latch or clock gate pin.
set register_pins 0
set macro_pins 0
set port_pins 0
foreach pin_name $unconstrained {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    incr port_pins
  } elseif {[string match fake* [[[$pin instance] cell] name]]} {
    incr macro_pins
  } else {
    incr register_pins
  }
}
foreach pin_name [lrange $unconstrained 0 9] {
  puts "unconstrained $mode $corner: $pin_name"
}
puts [format "unconstrained %s %s: %d endpoints (%d register pins, %d macro pins, %d ports)" \
  $mode $corner $unconstrained_count $register_pins $macro_pins $port_pins]
set unconstrained_failed [expr {$unconstrained_count > 0 || [llength $unconstrained] != $unconstrained_count}]

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# SUMMARY
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
puts [format "timing %s %s: setup WNS %.1f ps TNS %.1f ps (%d endpoints), hold WNS %.1f ps TNS %.1f ps (%d endpoints)" \
  $mode $corner [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] $setup_failing \
  [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns] $hold_failing]

# HOLD MARGIN
# The hold ECO aims at 10 ps of hold slack but only logs an endpoint that it cannot bring there, so the margin is checked here on every endpoint except the ports, whose budgets are the chip's.
set hold_bar 10.0
set short_endpoints {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_bar -group_path_count 1000000 -endpoint_path_count 1] {
  set endpoint [get_property $path_end endpoint]
  if {[$endpoint is_top_level_port]} {
    continue
  }
  lappend short_endpoints [list [get_full_name $endpoint] [get_property $path_end slack]]
}
set short_endpoints [lsort -real -index 1 $short_endpoints]
foreach item [lrange $short_endpoints 0 9] {
  puts [format "hold margin %s %s: %-60s %.1f ps" $mode $corner {*}$item]
}
puts [format "hold margin %s %s: %d endpoints other than ports below %.1f ps of hold slack" \
  $mode $corner [llength $short_endpoints] $hold_bar]
exit [expr {$setup_wns < 0 || $hold_wns < 0 || [llength $short_endpoints] > 0 || $unconstrained_failed}]
