# ABSTRACT
if {$::env(VIEW) eq "lef"} {
  read_db $::env(ODB)
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
  exit
}

# TIMING MODEL
# write_timing_model counts a port's driving cell into every arc, and the chip's own driver would then be counted twice. The model is therefore written from the functional SDC without drivers, but with each input's slew set to what its BUFx2 driver gives there, measured in a session of its own (VIEW slews), so that the first stage of every path sees the slew it will have in the chip.
set corner_names [list $::env(CORNER)]
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(ODB)
source [file join [file dirname [info script]] .. flow layer_rc.tcl]
read_spef $::env(SPEF)
if {$::env(VIEW) eq "lib"} {
  rename set_driving_cell ignored_set_driving_cell
  proc set_driving_cell {args} {}
}
set ::clock_tree_built 1
read_sdc constraints/dru_func.sdc
read_spef $::env(SPEF)

if {$::env(VIEW) eq "slews"} {
  set file [open $::env(OUT) w]
  foreach port [all_inputs] {
    foreach edge {rise fall} {
      foreach delay {min max} {
        puts $file [format "set_input_transition -%s -%s %.2f \[get_ports {%s}\]" $edge $delay \
          [get_property $port slew_${delay}_$edge] [get_full_name $port]]
      }
    }
  }
  close $file
  exit
}
source $::env(SLEWS)
write_timing_model -library_name $::env(BLOCK)_$::env(CORNER) -cell_name $::env(BLOCK) $::env(OUT)

# DERATED CHECKS
# write_timing_model leaves out set_timing_derate. The chip derates the model's delay arcs itself, but not its setup and hold arcs, so each input's checks would read up to 5% of its clock and data paths better than the block's own timing. The difference between derated and nominal slack is measured per input and added to that input's constraint tables. The input delays count from a reference register's propagated arrival, which the derate also moves, so each slack is taken from the port onwards.
proc input_slack {port delay} {
  set worst ""
  foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set launch [get_property [lindex [get_property $path points] 0] arrival]
    set inside [expr {$delay eq "max" ? $slack + $launch : $slack - $launch}]
    if {$worst eq "" || $inside < $worst} { set worst $inside }
  }
  return $worst
}

# EARLY OUTPUT ARCS
# A Liberty arc holds one delay, and write_timing_model takes it from the late analysis. The block's early analysis sees smaller pin capacitances and slews, so its clock-to-output paths are faster than the late ones even without derates, and the model alone would read output hold too well at the chip. Each output therefore gets a second arc, smaller by that difference, and the chip's late analysis takes the larger arc and its early analysis the smaller. OpenSTA keeps only the last of two plain arcs between the same pins, and prefers a conditional arc to a plain one, so both arcs are conditional on the functional mode (scan_en low), written in two different forms. The views thus time func mode only.
proc output_arrival {port edge delay} {
  set worst ""
  foreach path [find_timing_paths -from [all_clocks] -${edge}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    if {$worst eq "" || ($delay eq "max" ? $arrival > $worst : $arrival < $worst)} { set worst $arrival }
  }
  return $worst
}

set input_ports [lsearch -all -inline -not [all_inputs] [get_ports {clk axil_clk}]]
foreach port $input_ports {
  set derated([get_full_name $port]) [list [input_slack $port max] [input_slack $port min]]
}
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}
set_timing_derate -early 1.0 -cell_delay $sram_cells
set_timing_derate -late 1.0 -cell_delay $sram_cells
set offsets {}
foreach port $input_ports {
  set name [get_full_name $port]
  foreach check {setup hold} delay {max min} derated_slack $derated($name) {
    set nominal_slack [input_slack $port $delay]
    if {$derated_slack ne "" && $nominal_slack ne ""} {
      dict set offsets $name $check [expr {max(0.0, $nominal_slack - $derated_slack)}]
    }
  }
}
set early {}
foreach port [all_outputs] {
  foreach edge {rise fall} {
    set late_arrival [output_arrival $port $edge max]
    set early_arrival [output_arrival $port $edge min]
    if {$late_arrival ne "" && $early_arrival ne ""} {
      dict set early [get_full_name $port] cell_$edge [expr {max(0.0, $late_arrival - $early_arrival)}]
    }
  }
}

# LIBERTY EDITS
proc shift_numbers {line offset} {
  set head ""
  set body $line
  regexp {^(\s*values\s*\()(.*)$} $line -> head body
  set body [regsub -all {(-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?)} $body "\[format %.6g \[expr {\\1 + $offset}\]\]"]
  return $head[subst -nobackslashes -novariables $body]
}

set file [open $::env(OUT)]
set lines [split [read $file] \n]
close $file
set scale ""
set pin ""
set check ""
set table ""
set in_values 0
set group {}
set depth 0
set derated_lines 0
set early_arcs 0
set output {}
foreach line $lines {
  if {[regexp {time_unit\s*:\s*"?1(ps|ns)"?} $line -> unit]} {
    set scale [expr {$unit eq "ps" ? 1.0 : 1e-3}]
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    set pin [string map {\\ ""} $pin]
    set check ""
  } elseif {[regexp {timing_type\s*:\s*"?(setup|hold)_(rising|falling)} $line -> check]} {
  } elseif {[regexp {timing_type} $line]} {
    set check ""
  }

  # Constraint tables of an input
  if {$check ne "" && [regexp {^\s*values\s*\(} $line]} {
    set in_values 1
  }
  if {$in_values && [dict exists $offsets $pin $check]} {
    if {$scale eq ""} {
      utl::error FLW 797 "timing model: no time_unit ahead of the first table in $::env(OUT)"
    }
    set line [shift_numbers $line [expr {[dict get $offsets $pin $check] * $scale}]]
    incr derated_lines
  }
  if {$in_values && [string match *)* $line]} {
    set in_values 0
  }

  # Timing groups of an output, kept whole and repeated with the early delays
  if {![llength $group] && [dict exists $early $pin] && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {[llength $group]} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }
    if {[lsearch -regexp $group {timing_type\s*:\s*"?(rising|falling)_edge}] < 0} {
      lappend output {*}$group
    } else {
      if {$scale eq ""} {
        utl::error FLW 798 "timing model: no time_unit ahead of the first arc in $::env(OUT)"
      }
      foreach condition {"!scan_en" "!scan_en & !scan_en"} {
        set table ""
        foreach group_line $group {
          if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $group_line -> table]} {
          } elseif {$condition ne "!scan_en" && $table in {cell_rise cell_fall} && [regexp {^\s*values\s*\(} $group_line]} {
            set group_line [shift_numbers $group_line [expr {-[dict get $early $pin $table] * $scale}]]
          }
          lappend output $group_line
          if {[regexp {^(\s*)timing_type\s*:\s*"?(rising|falling)_edge} $group_line -> indent]} {
            lappend output "${indent}when : \"$condition\";"
          }
        }
      }
      incr early_arcs
    }
    set group {}
    continue
  }
  lappend output $line
}
if {!$derated_lines || !$early_arcs} {
  utl::error FLW 795 "timing model: $derated_lines constraint lines and $early_arcs output arcs found to edit in $::env(OUT)"
}
set file [open $::env(OUT) w]
puts -nonewline $file [join $output \n]
close $file
set largest_offset 0.0
dict for {name checks} $offsets {
  dict for {check offset} $checks { set largest_offset [expr {max($largest_offset, $offset)}] }
}
set largest_early 0.0
dict for {name edges} $early {
  dict for {edge offset} $edges { set largest_early [expr {max($largest_early, $offset)}] }
}
utl::info FLW 796 [format "timing model: %d constraint table lines derated (largest %.1f ps), %d early output arcs (largest difference %.1f ps)" \
  $derated_lines $largest_offset $early_arcs $largest_early]
