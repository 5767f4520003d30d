set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
set libs $platform/lib/NLDM

# SLOW CORNER LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach lib [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $libs/asap7sc7p5t_$lib
  }
}
foreach sram {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $libs/$sram.lib
}

read_db $::env(ODB)
with_output_to_variable sdc_messages { read_sdc constraints/dru_func.sdc }
puts $sdc_messages
source $platform/setRC.tcl
estimate_parasitics -placement

# CONSTRAINT CHECKS
# A pattern that matches nothing or an endpoint without a requirement fails the run.
with_output_to_variable setup_messages { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops }
puts $setup_messages
set constraint_errors [regexp -all -line {not found|unconstrained endpoint|no clock|combinational loop} "$sdc_messages\n$setup_messages"]

# SUMMARY
report_units
report_worst_slack -max -digits 1
report_tns -digits 1
puts "setup endpoints failing: [sta::endpoint_violation_count max]"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -format end

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# PORT BUDGETS
foreach {label patterns direction} {
  "stream inputs" {s_axis_* m_axis_*} input "stream outputs" {s_axis_* m_axis_*} output
  "AXI4-Lite inputs" s_axil_* input "AXI4-Lite outputs" s_axil_* output
} {
  set selected [get_ports -filter "direction == $direction" $patterns]
  puts "$label:"
  if {$direction eq "input"} {
    report_checks -from $selected -path_delay max -format summary
  } else {
    report_checks -to $selected -path_delay max -format summary
  }
}

if {$constraint_errors} {
  puts "constraint check: $constraint_errors problems"
  exit 1
}
