set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set column_width [expr {round(2.16 * $dbu)}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# NETLIST QUERIES
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Clock source port of a register clock pin, traced back through buffers, inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Flops whose D pin a net reaches through buffers and inverters.
proc data_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "D"} {
        lappend found $inst
      } elseif {[is_repeater $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# SCAN FLOPS AND DOMAINS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set domain($inst) [clock_source [$inst findITerm CLK]]
    if {$domain($inst) eq ""} {
      utl::error FLW 740 "scan stitch: no clock port behind [$inst getName]"
    }
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 741 "scan stitch: only $flop_count scan flops"
}

# SYNCHRONIZERS
# Each first stage moves as one unit with the second stage that it feeds, so no chain can end on a first stage and its output feeds only the next stage.
set paired {}
foreach port {rst_n axil_rst_n} {
  set first_stages [data_loads [[$block findBTerm $port] getNet]]
  if {[llength $first_stages] != 1} {
    utl::error FLW 742 "scan stitch: $port reaches [llength $first_stages] flops, expected one synchronizer"
  }
  set first [lindex $first_stages 0]
  set second_stages [data_loads [[$first findITerm QN] getNet]]
  if {[llength $second_stages] != 1} {
    utl::error FLW 743 "scan stitch: [$first getName] feeds [llength $second_stages] flops"
  }
  set second [lindex $second_stages 0]
  dict set paired $first $second
  set follower($second) 1
}

# Units carry their members and the place of the first one.
set units {}
foreach inst $flops {
  if {[info exists follower($inst)]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $paired $inst]} {
    lappend members [dict get $paired $inst]
  }
  lassign [centre $inst] x y
  lappend units [list $x $y $members $domain($inst)]
}

# BANDS
# Chains take horizontal bands of equal flop count from south to north, so every chain starts and ends near the west pins.
set units [lsort -integer -index 1 [lsort -integer -index 0 $units]]
set bands {}
set band {}
set band_size 0
set chain 0
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set target [expr {$base + ($chain < $extra)}]
while {[llength $units]} {
  set index 0
  if {$band_size + [llength [lindex $units 0 2]] > $target} {
    # A synchronizer pair does not fit, so the next single flop fills the band.
    set index -1
    for {set i 1} {$i < [llength $units]} {incr i} {
      if {[llength [lindex $units $i 2]] == 1} {
        set index $i
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 744 "scan stitch: cannot balance band $chain"
    }
  }
  set unit [lindex $units $index]
  set units [lreplace $units $index $index]
  lappend band $unit
  incr band_size [llength [lindex $unit 2]]
  if {$band_size == $target && $chain < $chain_count - 1} {
    lappend bands $band
    set band {}
    set band_size 0
    incr chain
    set target [expr {$base + ($chain < $extra)}]
  }
}
lappend bands $band

# Within a band the chain runs east through the lower half and back west through the upper half, in columns taken up and down alternately.
proc serpentine {units column_width eastward} {
  set keyed {}
  foreach unit $units {
    set column [expr {[lindex $unit 0] / $column_width}]
    set rank [expr {$eastward ? $column : -$column}]
    set height [expr {$column % 2 ? -[lindex $unit 1] : [lindex $unit 1]}]
    lappend keyed [list $rank $height $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# ORDER
# The members of the smaller clock domain in a chain are kept together at the place of their first member, so a chain changes clock at most twice.
set orders {}
foreach band $bands {
  set band [lsort -integer -index 1 $band]
  set half [expr {[llength $band] / 2}]
  set order [concat [serpentine [lrange $band 0 [expr {$half - 1}]] $column_width 1] \
    [serpentine [lrange $band $half end] $column_width 0]]

  set sizes [dict create]
  foreach unit $order {
    dict incr sizes [lindex $unit 3] [llength [lindex $unit 2]]
  }
  if {[dict size $sizes] > 2} {
    utl::error FLW 745 "scan stitch: a band holds more than two clock domains"
  }
  if {[dict size $sizes] == 2} {
    lassign [dict keys $sizes] domain_a domain_b
    set minor [expr {[dict get $sizes $domain_a] < [dict get $sizes $domain_b] ? $domain_a : $domain_b}]
    set minor_units [lsearch -all -inline -exact -index 3 $order $minor]
    set major_units [lsearch -all -inline -not -exact -index 3 $order $minor]
    set first [lsearch -exact -index 3 $order $minor]
    set order [concat [lrange $major_units 0 [expr {$first - 1}]] $minor_units [lrange $major_units $first end]]
  }
  lappend orders $order
}

# STITCH
# A lockup latch is open while the launching clock is low, so the capturing flop of the other domain takes the bit one half cycle later.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain kind instance clock"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $orders $chain]

  # Input port buffer, next to the pin.
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set pin_box [lindex [[lindex [$scan_in getBPins] 0] getBoxes] 0]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect [$scan_in getNet]
  place_near $in_buffer [expr {[$pin_box xMax] + 2 * $column_width}] [$pin_box yMin]
  set previous_net [output_net $block $in_buffer Y]
  set previous_inst $in_buffer
  set previous_domain ""
  set length 0
  puts $chain_file "$chain scan_in [$scan_in getName] -"

  foreach unit $order {
    foreach inst [lindex $unit 2] {
      set this_domain $domain($inst)
      if {$previous_domain ne "" && $this_domain ne $previous_domain} {
        set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
        [$lockup findITerm D] connect $previous_net
        [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        lassign [centre $previous_inst] x_from y_from
        lassign [centre $inst] x_to y_to
        place_near $lockup [expr {($x_from + $x_to) / 2}] [expr {($y_from + $y_to) / 2}]
        set previous_net [output_net $block $lockup Q]
        puts $chain_file "$chain lockup [$lockup getName] $previous_domain"
        incr lockups
      }
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous_net
      set previous_net [output_net $block $inst QN]
      set previous_inst $inst
      set previous_domain $this_domain
      incr length
      puts $chain_file "$chain flop [$inst getName] $this_domain"
    }
  }

  # The RTL ties each scan output low. The tie cell goes, and an output buffer next to the pin drives the port.
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      $iterm disconnect
      set in_use 0
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
          incr in_use
        }
      }
      if {!$in_use} {
        odb::dbInst_destroy $inst
      }
    }
  }
  if {[driver_iterm $out_net] ne "NULL"} {
    utl::error FLW 746 "scan stitch: scan_out\[$chain\] still has a driver"
  }
  set pin_box [lindex [[lindex [$scan_out getBPins] 0] getBoxes] 0]
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous_net
  [$out_buffer findITerm Y] connect $out_net
  place_near $out_buffer [expr {[$pin_box xMax] + 2 * $column_width}] [$pin_box yMin]
  puts $chain_file "$chain scan_out [$scan_out getName] -"
  utl::info FLW 747 "scan stitch: chain $chain, $length flops"
}
close $chain_file
# The chains are ordered again after the clock tree, from this copy.
file copy -force $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains_place.txt
utl::info FLW 748 "scan stitch: $flop_count flops in $chain_count chains, $lockups lockup latches"

global_connect
