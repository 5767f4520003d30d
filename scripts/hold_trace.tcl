# INPUTS
foreach name {CORNER ODB SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 830 "hold trace: $name is not set"
  }
}
foreach name {ODB SPEF} {
  if {![file readable $::env($name)]} {
    utl::error FLW 831 "hold trace: $name file $::env($name) not found"
  }
}
set sdc_file constraints/dru_func.sdc
if {![file readable $sdc_file]} {
  utl::error FLW 831 "hold trace: $sdc_file not found from [pwd]"
}
if {$::env(CORNER) ni {slow fast typical}} {
  utl::error FLW 832 "hold trace: CORNER must be slow, fast or typical, not '$::env(CORNER)'"
}

# CORNERS
# The hold buffers are taken from the worst setup path at SS in every run, so a run at another corner loads SS beside its own.
set corner_names [list $::env(CORNER)]
if {$::env(CORNER) ne "slow"} {
  lappend corner_names slow
}
source [file join [file dirname [info script]] corners.tcl]
set corner $::env(CORNER)

# The SPEF is read again after the SDC, because a load set after the parasitics is timed wrongly until then.
proc load_parasitics {} {
  foreach scene $::corner_names {
    read_spef -corner $scene $::env(SPEF)
  }
}

read_db $::env(ODB)
source [file join [file dirname [info script]] .. flow layer_rc.tcl]
load_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
load_parasitics

# PATH RECORDS
# Path objects are freed by the next pin query, so each path is copied into a dict at once.
proc is_hold_buffer {name} {
  return [regexp {(^|[./])hold([0-9]+|_eco_[0-9A-Za-z_]+)$} $name]
}

proc path_record {path_end} {
  set startpoint [get_property $path_end startpoint]
  set record [dict create slack [get_property $path_end slack] from_port [$startpoint is_top_level_port] \
    start [get_full_name $startpoint] end [get_full_name [get_property $path_end endpoint]]]
  set cells {}
  set buffers {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[$pin is_top_level_port]} {
      if {$previous eq ""} {
        lappend cells [list [get_full_name $pin] port - $arrival]
      }
    } elseif {[get_property $pin direction] eq "output"} {
      set inst [$pin instance]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      set delay [expr {$previous eq "" ? "-" : $arrival - $previous}]
      lappend cells [list $name $master $delay $arrival]
      if {[is_hold_buffer $name]} {
        lappend buffers [dict create name $name master $master delay $delay pin $pin]
      }
    }
    set previous $arrival
  }
  lappend cells [list [dict get $record end] endpoint - $previous]
  dict set record cells $cells
  dict set record buffers $buffers
  return $record
}

# Worst path of one check at one corner, over every path group
proc worst_path {check scene args} {
  set path_ends [find_timing_paths -path_delay $check -corner $scene {*}$args \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $path_ends]} {
    return {}
  }
  return [path_record [lindex $path_ends 0]]
}

proc pin_named {inst pattern} {
  set found {}
  foreach pin [get_pins -of_objects $inst] {
    if {[regexp $pattern [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

# Cell whose GCLK drives a pin, through any buffers or inverters of the tree
proc clock_gate_of {pin} {
  set start [get_full_name $pin]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      return {}
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return {}
    }
    set inst [$drivers instance]
    if {[llength [pin_named $inst {/GCLK$}]]} {
      return $inst
    }
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return {}
    }
    set pin $inputs
  }
  utl::error FLW 833 "hold trace: no clock gate within 16 cells of $start"
}

# TARGETS
# Each target is a name, the option that selects its paths and the pins or port to give it.
set targets {}
set macros [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]
if {![llength $macros]} {
  utl::error FLW 834 "hold trace: no instance of fakeregfile_128x64 in $::env(ODB)"
}
set macros [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros]
foreach macro $macros {
  set name [get_full_name $macro]
  set data_pins [pin_named $macro {/wdata_in\[[0-9]+\]$}]
  if {![llength $data_pins]} {
    utl::error FLW 834 "hold trace: $name has no wdata_in pins"
  }
  lappend targets [list "$name/wdata_in" -to $data_pins]
}
foreach macro $macros {
  set name [get_full_name $macro]
  set clock_pin [pin_named $macro {/wclk$}]
  if {[llength $clock_pin] != 1} {
    utl::error FLW 834 "hold trace: $name has no wclk pin"
  }
  set gate [clock_gate_of $clock_pin]
  if {![llength $gate]} {
    utl::error FLW 834 "hold trace: no clock gate drives $name/wclk"
  }
  set enable [pin_named $gate {/ENA$}]
  if {[llength $enable] != 1} {
    utl::error FLW 834 "hold trace: clock gate [get_full_name $gate] of $name/wclk has no ENA pin"
  }
  lappend targets [list [get_full_name $enable] -to $enable]
}
set port [get_ports -quiet m_axis_result_tready]
if {![llength $port]} {
  utl::error FLW 834 "hold trace: port m_axis_result_tready not found"
}
lappend targets [list [get_full_name $port] -from $port]

# TARGET PATHS
# Functional mode as signed off. The worst setup path at SS names the hold buffers, and a run at another corner adds its worst hold path.
set setup_paths {}
set corner_paths {}
foreach target $targets {
  lassign $target name option objects
  set record [worst_path max slow $option $objects]
  if {![dict size $record]} {
    utl::error FLW 835 "hold trace: no setup path at SS for $name"
  }
  dict set setup_paths $name $record
  if {$corner ne "slow"} {
    set record [worst_path min $corner $option $objects]
    if {![dict size $record]} {
      utl::error FLW 835 "hold trace: no hold path at $corner for $name"
    }
    dict set corner_paths $name $record
  }
}

# HOLD VIEW
# The flow repaired hold with scan_en free, so a buffer may be there for a scan input. The endpoints are timed in that view, as in hold_buffers.tcl, because the functional mode alone leaves every SI pin untimed.
set scan_enable [get_ports -quiet scan_en]
if {![llength $scan_enable]} {
  utl::error FLW 834 "hold trace: port scan_en not found"
}
unset_case_analysis $scan_enable
set_false_path -from $scan_enable

# SERVED ENDPOINTS
# Every endpoint in a buffer's fanout, with its worst slack over the paths through the buffer and a mark where that path starts at a port. An endpoint with no such path is listed as untimed.
proc slacks_through {pin check scene} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay $check -corner $scene -through $pin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $slacks $endpoint] || $slack < [lindex [dict get $slacks $endpoint] 0]} {
      dict set slacks $endpoint [list $slack [[get_property $path_end startpoint] is_top_level_port]]
    }
  }
  return $slacks
}

set served {}
dict for {name record} $setup_paths {
  foreach buffer [dict get $record buffers] {
    set buffer_name [dict get $buffer name]
    if {[dict exists $served $buffer_name]} {
      continue
    }
    set pin [dict get $buffer pin]
    set endpoints [lmap endpoint [get_fanout -from $pin -endpoints_only -flat] {get_full_name $endpoint}]
    if {![llength $endpoints]} {
      utl::error FLW 836 "hold trace: $buffer_name drives no timing endpoint"
    }
    set hold [slacks_through $pin min $corner]
    set setup [expr {$corner eq "slow" ? [slacks_through $pin max slow] : {}}]
    set rows {}
    foreach endpoint [lsort -unique $endpoints] {
      lassign [expr {[dict exists $hold $endpoint] ? [dict get $hold $endpoint] : {- 0}}] hold_slack hold_port
      lassign [expr {[dict exists $setup $endpoint] ? [dict get $setup $endpoint] : {- 0}}] setup_slack setup_port
      lappend rows [list $endpoint $hold_slack $setup_slack [expr {$hold_port || $setup_port}]]
    }
    dict set served $buffer_name [lsort -command {apply {{a b} {
      set x [lindex $a 1]
      set y [lindex $b 1]
      if {$x eq "-" || $y eq "-"} {
        return [expr {($x eq "-") - ($y eq "-")}]
      }
      return [expr {$x < $y ? -1 : $x > $y}]
    }}} $rows]
  }
}

# REPORT
# The SDC sets the port budgets against the register nearest the mean clock arrival over every loaded corner, so the choice is printed.
# With SS loaded beside another corner that register can differ from a run at one corner, which moves every figure on a path from a port. Such figures carry a star.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "port budgets of [lindex [split $key ,] 0] against [join [lrange [split $key ,] 1 end] ,] (corners: $corner_names)"
}
proc ps {value {from_port 0}} {
  if {$value eq "-"} {
    return -
  }
  return [format %.1f%s $value [expr {$from_port && [llength $::corner_names] > 1 ? "*" : ""}]]
}

proc print_path {title record} {
  puts [format "%s: slack %s ps, %s -> %s" $title [ps [dict get $record slack] [dict get $record from_port]] \
    [dict get $record start] [dict get $record end]]
  puts [format "  %-56s %-24s %8s %8s" cell master delay arrival]
  foreach cell [dict get $record cells] {
    lassign $cell name master delay arrival
    puts [format "  %-56s %-24s %8s %8s%s" $name $master [ps $delay] [ps $arrival] [expr {[is_hold_buffer $name] ? "  hold buffer" : ""}]]
  }
}

set hold_corner [expr {$corner eq "slow" ? "SS" : [dict get $corner_codes $corner]}]
set summary {}
foreach target $targets {
  set name [lindex $target 0]
  set record [dict get $setup_paths $name]
  set buffers [dict get $record buffers]
  puts ""
  puts "TARGET $name"
  if {$corner eq "slow"} {
    print_path "setup at SS" $record
  } else {
    print_path "hold at $hold_corner" [dict get $corner_paths $name]
    puts [format "setup at SS: slack %s ps, %d hold buffers on the path%s" [ps [dict get $record slack] [dict get $record from_port]] \
      [llength $buffers] [expr {[llength $buffers] ? ":" : ""}]]
    foreach buffer $buffers {
      puts [format "  %-56s %-24s %8s" [dict get $buffer name] [dict get $buffer master] [ps [dict get $buffer delay]]]
    }
  }

  set total_delay 0.0
  set buffer_rows {}
  foreach buffer $buffers {
    set buffer_name [dict get $buffer name]
    set total_delay [expr {$total_delay + [dict get $buffer delay]}]
    set rows [dict get $served $buffer_name]
    puts ""
    puts [format "%s (%s, %s ps at SS on the setup path): %d endpoints in its fanout" \
      $buffer_name [dict get $buffer master] [ps [dict get $buffer delay]] [llength $rows]]
    if {$corner eq "slow"} {
      puts [format "  %-64s %10s %10s" endpoint "hold SS" "setup SS"]
    } else {
      puts [format "  %-64s %10s" endpoint "hold $hold_corner"]
    }
    foreach row $rows {
      lassign $row endpoint hold setup from_port
      set mark [expr {$row eq [lindex $rows 0] && $hold ne "-" ? "  smallest hold" : ""}]
      if {$corner eq "slow"} {
        puts [format "  %-64s %10s %10s%s" $endpoint [ps $hold $from_port] [ps $setup $from_port] $mark]
      } else {
        puts [format "  %-64s %10s%s" $endpoint [ps $hold $from_port] $mark]
      }
    }
    lappend buffer_rows [list $buffer_name [dict get $buffer master] [dict get $buffer delay] [llength $rows] {*}[lindex $rows 0]]
  }
  lappend summary [list $name [dict get $record slack] [dict get $record from_port] [llength $buffers] $total_delay $buffer_rows]
}

# SUMMARY
# One line a target, then one a hold buffer on its worst setup path at SS with the endpoint of smallest hold slack through it
puts ""
puts "SUMMARY at $corner: hold buffers from the worst setup path at SS, hold slack through each buffer at $hold_corner with scan_en free"
puts [format "%-48s %9s %8s %9s" target "setup SS" buffers "delay SS"]
puts [format "  %-20s %-22s %9s %9s  %-56s %9s" "hold buffer" master "delay SS" endpoints "smallest hold slack at" "hold $hold_corner"]
foreach row $summary {
  lassign $row name slack from_port count delay buffer_rows
  puts [format "%-48s %9s %8d %9s" $name [ps $slack $from_port] $count [ps $delay]]
  foreach buffer_row $buffer_rows {
    lassign $buffer_row buffer_name master buffer_delay endpoints worst_endpoint worst_hold - worst_port
    if {$worst_hold eq "-"} {
      set worst_endpoint "none timed"
    }
    puts [format "  %-20s %-22s %9s %9d  %-56s %9s" $buffer_name $master [ps $buffer_delay] $endpoints $worst_endpoint [ps $worst_hold $worst_port]]
  }
}
if {[llength $corner_names] > 1} {
  puts "* path from a port, timed against the port budget of this run's corners ($corner_names), which can differ from a run at one corner"
}
