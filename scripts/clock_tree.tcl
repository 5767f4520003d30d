set corner_names [list $::env(CORNER)]
source [file join [file dirname [info script]] corners.tcl]
set corner $::env(CORNER)

read_db $::env(ODB)
read_sdc constraints/dru_func.sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Limits in ps. Clock-pin slew is judged at typical only.
set max_skew [expr {[info exists ::env(MAX_SKEW)] ? $::env(MAX_SKEW) : 100}]
set max_slew [expr {$corner eq "typical" ? 60 : 1e9}]
set failures 0

# INSERTION DELAY AND SKEW
# Latencies are the propagated arrivals of each register's active edge, macros included, midway between early and late.
set latencies [::clock_arrival::latencies {}]
puts [format "%-9s %-8s %6s %9s %9s %9s %8s" clock corner sinks "min ps" "mean ps" "max ps" "skew ps"]
foreach clock {clk axil_clk} {
  if {![dict exists $latencies $clock]} {
    puts "$clock: reaches no register"
    incr failures
    continue
  }
  set values {}
  set macro_values {}
  dict for {pin corners} [dict get $latencies $clock] {
    set picoseconds [expr {[dict get $corners $corner] * 1e12}]
    if {[string match fake* [[[$pin instance] cell] name]]} {
      lappend macro_values $picoseconds
    } else {
      lappend values $picoseconds
    }
  }

  # Skew is judged among the registers. The macros are listed against them.
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$high - $low}]
  set verdict ""
  if {$skew > $max_skew} {
    set verdict "  over $max_skew"
    incr failures
  }
  puts [format "%-9s %-8s %6d %9.1f %9.1f %9.1f %8.1f%s" $clock $corner [llength $values] $low $mean $high $skew $verdict]
  if {[llength $macro_values]} {
    puts [format "%-9s %-8s %6d %9.1f %9.1f %9.1f %8s" "  macros" $corner [llength $macro_values] \
      [tcl::mathfunc::min {*}$macro_values] [expr {[tcl::mathop::+ {*}$macro_values] / [llength $macro_values]}] \
      [tcl::mathfunc::max {*}$macro_values] ""]
  }
}

# PORT REGISTERS
# The port budgets are referred to the mean register arrival, so a port register's offset from that mean moves its port slack one for one.
set port_registers [dict create]
set interface_ports [get_ports {s_axis_* m_axis_* s_axil_*}]
foreach path_end [find_timing_paths -from $interface_ports -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_property $path_end endpoint]
  if {![$endpoint is_top_level_port]} {
    dict set port_registers [get_full_name [$endpoint instance]] input
  }
}
foreach path_end [find_timing_paths -to $interface_ports -group_path_count 100000 -endpoint_path_count 1] {
  set startpoint [get_property $path_end startpoint]
  if {![$startpoint is_top_level_port]} {
    dict set port_registers [get_full_name [$startpoint instance]] output
  }
}
foreach clock {clk axil_clk} {
  if {![dict exists $latencies $clock]} {
    continue
  }
  set values {}
  set offsets {input {} output {}}
  dict for {pin corners} [dict get $latencies $clock] {
    lappend values [expr {[dict get $corners $corner] * 1e12}]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict for {pin corners} [dict get $latencies $clock] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $port_registers $name]} {
      dict lappend offsets [dict get $port_registers $name] [expr {[dict get $corners $corner] * 1e12 - $mean}]
    }
  }
  foreach side {input output} {
    set side_offsets [dict get $offsets $side]
    if {[llength $side_offsets]} {
      puts [format "%-9s %-8s %6d port registers (%s) offset from the mean: %.1f to %.1f ps" $clock $corner \
        [llength $side_offsets] $side [tcl::mathfunc::min {*}$side_offsets] [tcl::mathfunc::max {*}$side_offsets]]
    }
  }
}

# TREE CELLS AND CLOCK PIN SLEW
# The tree is traced in the database from the clock ports through buffers, inverters and clock gates. Every pin on it counts: buffers, gates, latches, flops and macros.
set on_tree [dict create]
set tree_cells [dict create]
set dummy_loads 0
set pending {}
foreach port {clk axil_clk} {
  lappend pending [[[ord::get_db_block] findBTerm $port] getNet]
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    dict set on_tree "[$inst getName]/[[$iterm getMTerm] getName]" 1
    if {[regexp {^(BUF|INV|CKINV|ICG)} $cell] && [[$iterm getMTerm] getName] in {A CLK}} {
      set drives 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict set on_tree "[$inst getName]/[[$output getMTerm] getName]" 1
          lappend pending [$output getNet]
          set drives 1
        }
      }
      # Dummy loads that the tree builder adds for balance drive nothing and are counted apart.
      if {![string match ICG* $cell]} {
        if {$drives} {
          dict incr tree_cells $cell
        } else {
          incr dummy_loads
        }
      }
    }
  }
}

# The limit applies to the clock pins of registers, latches and macros. Pins inside the tree are reported beside them.
set worst_slew 0
set worst_pin ""
set worst_tree_slew 0
set worst_tree_pin ""
set measured 0
foreach pin [get_pins -hierarchical *] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![dict exists $on_tree "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
    continue
  }
  incr measured
  set slew [get_property $pin slew_max]
  if {[regexp {^(BUF|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
    if {$slew > $worst_tree_slew} {
      set worst_tree_slew $slew
      set worst_tree_pin [get_full_name $pin]
    }
  } elseif {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "tree pin slew at %s: worst %.1f ps at %s" $corner $worst_tree_slew $worst_tree_pin]
puts [format "clock pin slew at %s: worst %.1f ps at %s, %d of %d tree pins measured" $corner $worst_slew $worst_pin $measured [dict size $on_tree]]
if {$worst_slew > $max_slew} {
  puts "clock pin slew over $max_slew ps"
  incr failures
}
set other_vt 0
dict for {cell count} $tree_cells {
  puts "  tree cell $cell $count"
  if {![string match *_R $cell]} {
    incr other_vt $count
  }
}
puts "  dummy loads $dummy_loads"
if {![dict size $tree_cells]} {
  puts "no clock tree buffers"
  incr failures
}
if {$other_vt} {
  puts "$other_vt clock tree cells are not RVT"
  incr failures
}

puts "clock tree check at $corner: $failures failed"
exit [expr {$failures ? 1 : 0}]
