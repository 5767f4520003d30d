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

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, which leaves every gated flop untimed in shift mode. The case is moved from scan_en to the scan flops' own SE pins, so the gates pass the clock.
if {$mode eq "shift"} {
  set flop_scan_enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDF* [[[$pin instance] cell] name]]} {
      lappend flop_scan_enables $pin
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $flop_scan_enables
  set_false_path -from [get_ports scan_en]
}
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
report_units
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops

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
exit [expr {$setup_wns < 0 || $hold_wns < 0 || [llength $short_endpoints] > 0}]
