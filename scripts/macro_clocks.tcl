set corner_names [list $::env(CORNER)]
source [file join [file dirname [info script]] corners.tcl]
set corner $::env(CORNER)

# The SPEF is read again after the SDC, because a load set after the parasitics is timed wrongly until then.
read_db $::env(ODB)
source [file join [file dirname [info script]] .. flow layer_rc.tcl]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/dru_func.sdc
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Worst path of each kind and its clock arrivals, launch at the startpoint's clock pin and capture at the endpoint's. The path starts at the launching flop's output, and a pin query frees the path, so the launch clock is read last.
proc worst {check args} {
  set path_ends [find_timing_paths -path_delay $check {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    return [list - - - -]
  }
  set path_end [lindex $path_ends 0]
  set slack [get_property $path_end slack]
  set capture [expr {[$path_end target_clk_delay] * 1e12}]
  set startpoint [get_property $path_end startpoint]
  set launch -
  if {![$startpoint is_top_level_port]} {
    set instance [get_full_name [$startpoint instance]]
    foreach clock_pin [get_pins -quiet [list $instance/CLK $instance/clk $instance/rclk]] {
      set launch [get_property $clock_pin [expr {$check eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
    }
  }
  return [list $slack $launch $capture [get_full_name $startpoint]]
}

proc ps {value} {
  return [expr {$value eq "-" ? "-" : [format %.1f $value]}]
}

# MACRO CLOCK PINS
# Each clock pin, the gate that drives it, its early and late arrival, and the worst setup and hold on the pins that it clocks, on the paths that it launches and at the gate's enable.
puts [format "%-44s %7s %7s | %8s %7s %7s | %8s %7s %7s | %8s %7s | %8s" \
  "macro clock pin ($corner)" early late "in setup" launch capture "in hold" launch capture "rd setup" capture "ena setup"]
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {![[$db_inst getMaster] isBlock]} {
    continue
  }
  set name [get_full_name $inst]
  foreach clock_pin [get_pins -quiet [list $name/clk $name/rclk $name/wclk]] {
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]

    # Input pins checked against this clock pin
    set checked {}
    foreach pin [get_pins $name/*] {
      if {[get_property $pin direction] ne "input" || $pin eq $clock_pin} {
        continue
      }
      foreach path_end [find_timing_paths -to $pin -group_path_count 1 -endpoint_path_count 1] {
        if {[get_full_name [get_property $path_end endpoint_clock_pin]] eq [get_full_name $clock_pin]} {
          lappend checked $pin
        }
      }
    }
    lassign [worst max -to $checked] in_setup setup_launch setup_capture
    lassign [worst min -to $checked] in_hold hold_launch hold_capture
    lassign [worst max -from $clock_pin] read_setup - read_capture

    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
    set enable [get_pins -quiet [get_full_name $gate]/ENA]
    set enable_setup [expr {[llength $enable] ? [get_property $enable slack_max] : "-"}]
    puts [format "%-44s %7s %7s | %8s %7s %7s | %8s %7s %7s | %8s %7s | %8s" \
      [get_full_name $clock_pin] [ps $early] [ps $late] \
      [ps $in_setup] [ps $setup_launch] [ps $setup_capture] \
      [ps $in_hold] [ps $hold_launch] [ps $hold_capture] \
      [ps $read_setup] [ps $read_capture] [ps $enable_setup]]
  }
}
