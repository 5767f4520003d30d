set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::column_width [expr {round(2.16 * $dbu)}]

source [file join [file dirname [info script]] clock_branch.tcl]

# First stages of the reset synchronizers, found back from their D pins, stay in front of their second stages.
proc is_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {rst_n axil_rst_n}} {
        return 1
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units in columns, taken up and down alternately, from west to east or back.
proc serpentine {units eastward} {
  set keyed {}
  foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    set column [expr {$x / $::column_width}]
    set rank [expr {$eastward ? $column : -$column}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $rank $height $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Units leaf by leaf, the leaves taken in order of their centre, so most hops stay within one leaf net and see almost no skew.
proc leaf_sweep {units eastward} {
  set leaves {}
  foreach unit $units {
    dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set keyed {}
  dict for {net members} $leaves {
    set sum 0
    foreach unit $members {
      incr sum [lindex [centre [lindex $unit 0]] 0]
    }
    set x [expr {$sum / [llength $members]}]
    lappend keyed [list [expr {$eastward ? $x : -$x}] $members]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered {*}[serpentine [lindex $item 1] $eastward]
  }
  return $ordered
}

# CHAINS AS STITCHED
set chains [dict create]
set domain_of {}
set chain_file [open $::env(RESULTS_DIR)/scan_chains_place.txt]
while {[gets $chain_file line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  # Instance names hold backslashes, so the fields are split, not read as a list.
  set fields [split $line]
  dict lappend chains [lindex $fields 0] $fields
  dict set domain_of [lindex $fields 2] [lindex $fields 3]
}
close $chain_file

# BRANCH ARRIVALS
# Mean early arrival of each branch at its flops, from the tree as built.
set ::branch_of {}
set arrival_sum {}
set arrival_count {}
dict for {chain lines} $chains {
  foreach line $lines {
    if {[lindex $line 1] ne "flop"} {
      continue
    }
    set inst [$block findInst [lindex $line 2]]
    set branch [clock_branch [$inst findITerm CLK]]
    dict set ::branch_of [$inst getName] $branch
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
    if {![dict exists $arrival_sum $branch]} {
      dict set arrival_sum $branch 0.0
    }
    dict set arrival_sum $branch [expr {[dict get $arrival_sum $branch] + $arrival}]
    dict incr arrival_count $branch
  }
}
set ::branch_arrival {}
dict for {branch sum} $arrival_sum {
  dict set ::branch_arrival $branch [expr {$sum / [dict get $arrival_count $branch]}]
  utl::info FLW 801 "scan restitch: branch $branch, [dict get $arrival_count $branch] flops, early arrival [format %.1f [dict get $::branch_arrival $branch]] ps"
}

# ORDER
# Within each run of one clock domain the first and last flops keep their places, and the flops between them go branch by branch, latest branch first, so a hop between branches launches on the later clock. Each branch is swept across the chain's band, one leaf net at a time.
proc reorder {run} {
  set units {}
  for {set i 0} {$i < [llength $run]} {incr i} {
    set inst [lindex $run $i]
    if {[is_first_stage $inst]} {
      lappend units [list $inst [lindex $run [incr i]]]
    } else {
      lappend units [list $inst]
    }
  }
  if {[llength $units] < 4} {
    return $run
  }
  set first [lindex $units 0]
  set last [lindex $units end]
  set groups {}
  foreach unit [lrange $units 1 end-1] {
    dict lappend groups [dict get $::branch_of [[lindex $unit 0] getName]] $unit
  }
  set first_branch [dict get $::branch_of [[lindex $first 0] getName]]
  set last_branch [dict get $::branch_of [[lindex $last 0] getName]]
  set middle {}
  foreach branch [dict keys $groups] {
    if {$branch ne $first_branch && $branch ne $last_branch} {
      lappend middle [list $branch [dict get $::branch_arrival $branch]]
    }
  }
  set sequence [list $first_branch]
  lappend sequence {*}[lmap item [lsort -real -decreasing -index 1 $middle] {lindex $item 0}]
  if {$last_branch ne $first_branch} {
    lappend sequence $last_branch
  }

  # The last sweep runs west, back to the chain's end.
  set eastward [expr {[llength $sequence] % 2}]
  set ordered [list $first]
  foreach branch $sequence {
    if {[dict exists $groups $branch]} {
      lappend ordered {*}[leaf_sweep [dict get $groups $branch] $eastward]
    }
    set eastward [expr {!$eastward}]
  }
  lappend ordered $last
  return [concat {*}$ordered]
}

# STITCH
# Each flop's scan input is moved to the output of the flop before it. Lockup latches and the port buffers keep their connections, since the ends of every run stay.
set branch_hops 0
set leaf_hops 0
set rewritten {}
set released {}
dict for {chain lines} $chains {
  set runs {}
  set run {}
  set items {}
  foreach line $lines {
    if {[lindex $line 1] eq "flop"} {
      lappend run [$block findInst [lindex $line 2]]
      continue
    }
    if {[llength $run]} {
      lappend items [list run [reorder $run]]
      set run {}
    }
    lappend items [list line $line]
  }
  if {[llength $run]} {
    lappend items [list run [reorder $run]]
  }
  foreach item $items {
    lassign $item kind value
    if {$kind eq "line"} {
      lappend rewritten $value
      continue
    }
    set previous ""
    foreach inst $value {
      if {$previous ne ""} {
        set scan_input [$inst findITerm SI]
        set source_net [[$previous findITerm QN] getNet]
        set old_net [$scan_input getNet]
        if {$old_net ne $source_net} {
          $scan_input disconnect
          $scan_input connect $source_net
          lappend released $old_net
        }
        if {[dict get $::branch_of [$previous getName]] ne [dict get $::branch_of [$inst getName]]} {
          incr branch_hops
        }
        if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
          incr leaf_hops
        }
      }
      set previous $inst
      lappend rewritten [list $chain flop [$inst getName] [dict get $domain_of [$inst getName]]]
    }
  }
}

# Buffers that served only a moved scan input are removed, back to the driving flop.
set removed 0
while {[llength $released]} {
  set released [lassign $released net]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend released $input_net
  incr removed
}
if {$removed} {
  utl::info FLW 803 "scan restitch: $removed buffers left without loads removed"
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain kind instance clock"
foreach fields $rewritten {
  puts $chain_file [join $fields " "]
}
close $chain_file
utl::info FLW 802 "scan restitch: chains ordered by clock branch and leaf, $leaf_hops hops between leaf nets, $branch_hops of them between branches"
