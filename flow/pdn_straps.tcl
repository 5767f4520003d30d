set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m2 [$tech findLayer M2]
set m8 [$tech findLayer M8]

# M8 STRAPS
# Each strap lies centred on a rail of its own net, so it joins the M8 landing of every stack on that rail and stays 0.07 um clear of the other net's stacks.
# Straps stop 1 um short of each macro, whose M4 bars are stacked to M9 on another pitch.
set strap_width [expr {round(0.36 * $dbu)}]
set strap_pitch [expr {round(4.32 * $dbu)}]
set macro_clearance [expr {round(1.0 * $dbu)}]

set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $macro_clearance}] [expr {[$box yMin] - $macro_clearance}] \
      [expr {[$box xMax] + $macro_clearance}] [expr {[$box yMax] + $macro_clearance}]]
  }
}

# Rail centres of a net, from its M2 followpins.
proc rail_centres {net layer} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

set added 0
foreach {net_name phase} {VDD 0 VSS 2160} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set next_y [expr {[$core yMin] + $phase}]
  foreach y [rail_centres $net $m2] {
    if {$y < $next_y} {
      continue
    }
    set next_y [expr {$y + $strap_pitch}]
    set y_low [expr {$y - $strap_width / 2}]
    set y_high [expr {$y_low + $strap_width}]

    # Cut the strap where it crosses a macro.
    set spans [list [list [$core xMin] [$core xMax]]]
    foreach area $blocked {
      lassign $area x_low area_y_low x_high area_y_high
      if {$y_high <= $area_y_low || $y_low >= $area_y_high} {
        continue
      }
      set kept {}
      foreach span $spans {
        lassign $span start end
        if {$end <= $x_low || $start >= $x_high} {
          lappend kept $span
          continue
        }
        if {$start < $x_low} {
          lappend kept [list $start $x_low]
        }
        if {$end > $x_high} {
          lappend kept [list $x_high $end]
        }
      }
      set spans $kept
    }

    foreach span $spans {
      lassign $span start end
      if {$end - $start >= 10 * $strap_width} {
        odb::dbSBox_create $swire $m8 $start $y_low $end $y_high STRIPE
        incr added
      }
    }
  }
}
utl::info FLW 730 "power grid: $added M8 strap segments added"
