source $::env(PROJECT_DIR)/flow/load_routed.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The ECO aims 10 ps above zero. The rerouted nets and sign-off's own extraction move hold by a few ps. The margin is a chosen one: the view read-back times the block flat inside a one-instance top and finds internal hold unchanged. Path objects do not survive a netlist edit, so only the endpoint names are kept.
set hold_margin 10.0
set misses {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  lappend misses [get_full_name [get_property $path_end endpoint]]
}
utl::info FLW 781 "hold ECO: [llength $misses] endpoints below $hold_margin ps of hold slack, [sta::endpoint_violation_count max] miss setup"

# Nets still over the slew limit after the Vt stage, at either corner
set slew_nets {}
with_output_to_variable slew_report { report_check_types -max_slew -violators }
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin]} {
      dict set slew_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
}
utl::info FLW 787 "slew ECO: [dict size $slew_nets] nets over the slew limit"
if {![llength $misses] && ![dict size $slew_nets]} {
  write_db $::env(OUT)
  exit
}

# ROUTING SETTINGS
# As in the flow's global route and detailed route stages.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

remove_fillers
global_route -start_incremental

set inserted {}
set touched_nets {}

# SLEW BUFFERS
# The loads of a net over the slew limit are split among buffers placed among them, at most 24 loads a buffer, in bands across the net's longer side. Run 16b: a BUFx10 branch of top_label[1] to the lookup gates read 364 ps at SS against the 320 ps limit.
set slew_buffer BUFx6f_ASAP7_75t_SL
dict for {net_name unused} $slew_nets {
  set net [get_nets $net_name]
  set loads {}
  set x_low 1e12
  set x_high -1e12
  set y_low 1e12
  set y_high -1e12
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lappend loads [list [get_full_name $pin] $x $y]
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set axis [expr {$x_high - $x_low > $y_high - $y_low ? 1 : 2}]
  set loads [lsort -real -index $axis $loads]
  set groups [expr {int(ceil([llength $loads] / 24.0))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0.0
    set y 0.0
    set pins {}
    foreach member $members {
      lassign $member pin_name pin_x pin_y
      set x [expr {$x + $pin_x / [llength $members]}]
      set y [expr {$y + $pin_y / [llength $members]}]
      lappend pins $pin_name
    }
    lappend touched_nets [sta::sta_to_db_net $net]
    set name slew_eco_[llength $inserted]
    insert_buffer -buffer_cell $slew_buffer -net $net -load_pins [get_pins $pins] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name -net_name ${name}_net
    set new_net [get_nets -of_objects [get_pins [lindex $pins 0]]]
    set buffer [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction == output"]]
    lappend inserted [[sta::sta_to_db_inst $buffer] getName]
    lappend touched_nets [sta::sta_to_db_net $new_net]
  }
  utl::info FLW 788 "slew ECO: $net_name, [llength $loads] loads split among $groups buffers"
}
if {[dict size $slew_nets]} {
  report_worst_slack -max -digits 1
  report_check_types -max_slew -violators
}

# HOLD BUFFERS
# Each such endpoint gets RVT buffers in front of its data pin, one at a time, until it has the margin. The clock tree stays as it is, so skew and insertion delay do not change.
set hold_buffer BUFx2_ASAP7_75t_R
# Output ports are left to the flow's repair, and a buffer is added only while the endpoint keeps 40 ps of setup slack.
foreach endpoint_name $misses {
  set endpoint [get_pins -quiet $endpoint_name]
  if {![llength $endpoint]} {
    utl::warn FLW 785 "hold ECO: $endpoint_name is a port and gets no buffer"
    continue
  }
  set count 0
  while {[get_property $endpoint slack_min] < $hold_margin && [get_property $endpoint slack_max] > 40.0 && $count < 4} {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $endpoint]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set net [get_nets -of_objects $endpoint]
    lappend touched_nets [sta::sta_to_db_net $net]
    set name hold_eco_[llength $inserted]
    insert_buffer -buffer_cell $hold_buffer -net $net -load_pins $endpoint \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    set new_net [get_nets -of_objects $endpoint]
    set buffer [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction == output"]]
    lappend inserted [[sta::sta_to_db_inst $buffer] getName]
    lappend touched_nets [sta::sta_to_db_net $new_net]
    incr count
  }
  utl::info FLW 782 "hold ECO: $count buffers at $endpoint_name, hold slack [format %.1f [get_property $endpoint slack_min]] ps, setup slack [format %.1f [get_property $endpoint slack_max]] ps"
}

# LEGALIZATION
# Only the new buffers may move. Every other cell is locked for the placer and released after it.
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $inserted [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Every signal and clock wire is removed and the whole block is routed again from the updated guides. Rerouting only the touched nets, and then also those of every cell within 5 um of a new buffer, stopped twice in run 16b with DRT-1231 on a scan input far from any new buffer, whose net the ECO had not touched.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
utl::info FLW 786 "hold ECO: wires of $removed nets removed, [llength [lsort -unique $touched_nets]] of them touched by the ECO"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
if {![design_is_routed]} {
  utl::error FLW 783 "hold ECO: the design has unrouted nets"
}

# FILL
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|DECAP).*_ASAP7_75t_(R|L|SL)$} [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
source $::env(PROJECT_DIR)/flow/global_connect.tcl
utl::info FLW 784 "hold ECO: [llength $inserted] buffers inserted and routed ([join $inserted {, }])"

write_db $::env(OUT)
