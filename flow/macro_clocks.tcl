set block [ord::get_db_block]

# EARLY MACRO CLOCKS
# The macro clock gates hang on the ungated branch, behind the delay buffers that balance it against the gated branches. The macros' inputs need 50 ps of hold, so each hop into a macro took about four hold buffers. A single-port macro's gate, where the macro has setup to spare on its inputs and enable, moves up its branch to an earlier tap, as far as the hold of its inputs asks. The segment table's gates stay: its write data arrives late from the solver, and its read data reaches its write pins within the cycle, so an earlier read clock takes hold from the write pins.
# The macro's clock aims 30 ps ahead of the data that the registers feeding it launch, their clock arrival plus clock-to-output, taken as the median over the worst hold paths of its inputs. A tap is kept only where the macro's inputs and gate enable keep 60 ps of setup on the estimated wires, so that at least 40 ps remain for the hold ECO after routing.
set lead 30.0
set setup_floor 60.0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets between the gate and the root, nearest first
proc ancestor_nets {net} {
  set nets {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $nets
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {[driver_of $net] ne "NULL"} {
      lappend nets $net
    }
  }
}

proc early_arrival {net} {
  set driver [driver_of $net]
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_min_rise]
}

# Hold paths into the pins that a macro clock pin checks, and the worst setup slack on those pins
proc checked_pins {clock_pin} {
  set checked {}
  foreach pin [get_pins [get_full_name [$clock_pin instance]]/*] {
    if {[get_property $pin direction] ne "input" || $pin eq $clock_pin} {
      continue
    }
    foreach path_end [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] {
      if {[get_full_name [get_property $path_end endpoint_clock_pin]] eq [get_full_name $clock_pin]} {
        lappend checked $pin
      }
    }
  }
  return $checked
}

# Capture clock less the launched data's arrival at the launching flop's output, on each pin's worst hold path
proc median_skew {pins} {
  set skews {}
  foreach pin $pins {
    foreach path_end [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] {
      set launch [get_property [lindex [get_property $path_end points] 0] arrival]
      lappend skews [expr {[$path_end target_clk_delay] * 1e12 - $launch}]
    }
  }
  set skews [lsort -real $skews]
  return [lindex $skews [expr {[llength $skews] / 2}]]
}

proc setup_slack {pins gate} {
  set slack [get_property [get_pins [$gate getName]/ENA] slack_max]
  foreach pin $pins {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

set moved 0
foreach inst [$block getInsts] {
  # Only single-port macros have a pin named clk.
  if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL"} {
    continue
  }
  set gate [[driver_of [[$inst findITerm clk] getNet]] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set clock_pin [get_pins [$inst getName]/clk]
  set pins [checked_pins $clock_pin]
  set skew [median_skew $pins]
  set wanted [expr {$skew + $lead}]
  set gate_input [$gate findITerm CLK]
  set home [$gate_input getNet]
  set home_arrival [early_arrival $home]

  # Taps from the root down, the earliest first that advances no more than wanted
  set taps {}
  foreach net [ancestor_nets $home] {
    set advance [expr {$home_arrival - [early_arrival $net]}]
    if {$advance <= $wanted} {
      lappend taps [list $net $advance]
    }
  }
  set taps [lsort -real -decreasing -index 1 $taps]

  set chosen ""
  foreach tap $taps {
    lassign $tap net advance
    $gate_input disconnect
    $gate_input connect $net
    estimate_parasitics -placement
    if {[setup_slack $pins $gate] >= $setup_floor} {
      set chosen $tap
      break
    }
    $gate_input disconnect
    $gate_input connect $home
  }
  if {$chosen eq ""} {
    estimate_parasitics -placement
    utl::info FLW 811 "macro clocks: [$inst getName] stays on [$home getName], clock [format %.1f $skew] ps behind the launched data"
    continue
  }
  incr moved
  utl::info FLW 812 "macro clocks: [$gate getName] moved from [$home getName] to [[lindex $chosen 0] getName], [format %.1f [lindex $chosen 1]] ps earlier at FF, was [format %.1f $skew] ps behind the launched data, setup slack [format %.1f [setup_slack $pins $gate]] ps"
}
utl::info FLW 813 "macro clocks: $moved macro clock gates moved to earlier taps"
