set form $::env(FORM)
set views $::env(VIEWS)
set block_name $::env(BLOCK)
set notes_file [expr {[info exists ::env(NOTES)] ? $::env(NOTES) : "doc/integration.rst"}]
set out_dir $::env(OUT_DIR)

# COMPARISON
# The abstract's boundary slack may differ from the block's own by a few ps at most, and so may the flat top's
# internal slack. Internal hold at the top may not read worse than the block alone by more than the hold ECO's
# margin, which is read from the ECO script. The flat top's boundary is listed but not judged, because sta leaves
# the port nets partly unannotated when it reads the SPEF below an instance.
if {$form eq "compare"} {
  set boundary_limit 3.0
  set eco [open flow/hold_eco.tcl]
  if {![regexp -line {^set hold_margin ([0-9.]+)} [read $eco] -> hold_margin]} {
    puts "VIEW READBACK FAIL: no hold_margin in flow/hold_eco.tcl"
    exit 1
  }
  close $eco

  set slack {}
  set port_slack {}
  set pin_names {}
  foreach corner {slow fast} {
    foreach run {block abstract flat} {
      set name [file join $out_dir $run.$corner.txt]
      if {![file exists $name]} {
        puts "VIEW READBACK FAIL: $name is missing"
        exit 1
      }
      set file [open $name]
      foreach line [split [read $file] \n] {
        if {[regexp {^SLACK (\S+) (\S+) (\S+)$} $line -> group check value]} {
          dict set slack $corner $run $group $check $value
        } elseif {[regexp {^PORT (\S+) (\S+) (\S+)$} $line -> port check value]} {
          dict set port_slack $corner $run $port $check $value
        } elseif {[regexp {^PIN (\S+) (.+)$} $line -> port box]} {
          lappend pin_boxes($corner,$run,$port) $box
          dict set pin_names $corner $port 1
        } elseif {[regexp {^INSERTION (\S+) (\S+) (\S+)$} $line -> clock early late]} {
          puts [format "%-6s %-9s early %6.1f ps late %6.1f ps at the block's reference register" $corner $clock $early $late]
          dict set insertion $corner $clock [list $early $late]
        } elseif {$line ne ""} {
          puts "VIEW READBACK FAIL: unread line in $name: $line"
          exit 1
        }
      }
      close $file
    }
  }

  set failures 0

  # The top counts its port budgets from the arrivals in the integration notes, which must be this layout's
  set notes [open $notes_file]
  set text [read $notes]
  close $notes
  foreach corner {slow fast} code {SS FF} {
    foreach clock {clk axil_clk} {
      if {![regexp "\\* - $clock\\n\\s+- $code\\n\\s+- (\\d+) ps\\n\\s+- (\\d+) ps" $text -> early late]} {
        puts "VIEW READBACK FAIL: no early and late arrival of $clock at $code in $notes_file"
        exit 1
      }
      lassign [dict get $insertion $corner $clock] block_early block_late
      if {abs($early - $block_early) > 1.0 || abs($late - $block_late) > 1.0} {
        puts "$corner $clock: integration notes give $early and $late ps, the layout [format {%.1f and %.1f} $block_early $block_late] ps"
        incr failures
      }
    }
  }

  # Every port timed in the block is timed through the Liberty view, and every pin of the LEF lies where the layout has it
  foreach corner {slow fast} {
    dict for {port checks} [dict get $port_slack $corner block] {
      dict for {check value} $checks {
        set other none
        if {[dict exists $port_slack $corner abstract $port $check]} { set other [dict get $port_slack $corner abstract $port $check] }
        if {($value eq "none") != ($other eq "none") || "unconstrained" in [list $value $other]} {
          puts "$corner $port $check: block $value, abstract $other"
          incr failures
        }
      }
    }
    foreach port [dict keys [dict get $pin_names $corner]] {
      foreach run {block abstract} {
        set shapes($run) none
        if {[info exists pin_boxes($corner,$run,$port)]} { set shapes($run) [lsort $pin_boxes($corner,$run,$port)] }
      }
      if {$shapes(block) ne $shapes(abstract)} {
        puts "$corner pin $port: layout [lrange $shapes(block) 0 1], LEF [lrange $shapes(abstract) 0 1]"
        incr failures
      }
    }
  }

  puts [format "%-6s %-16s %-5s %9s %9s %9s %8s %8s" corner group check block abstract flat "abs-blk" "flat-blk"]
  foreach corner {slow fast} {
    foreach group {stream_in stream_out axil_in axil_out scan_in scan_out internal} {
      foreach check {setup hold} {
        set values {}
        foreach run {block abstract flat} {
          if {[dict exists $slack $corner $run $group $check]} {
            lappend values [dict get $slack $corner $run $group $check]
          } else {
            lappend values none
          }
        }
        lassign $values block abstract flat
        set notes {}
        foreach run {block abstract flat} value $values {
          if {$value eq "none" && !($group eq "internal" && $run eq "abstract")} { lappend notes "no path in $run" }
          if {$value eq "unconstrained"} { lappend notes "unconstrained in $run" }
        }
        set abstract_delta ""
        set flat_delta ""
        if {[string is double -strict $abstract] && [string is double -strict $block]} {
          set abstract_delta [format %.1f [expr {$abstract - $block}]]
          if {abs($abstract_delta) > $boundary_limit} { lappend notes "abstract off by more than $boundary_limit ps" }
        }
        if {[string is double -strict $flat] && [string is double -strict $block]} {
          set flat_delta [format %.1f [expr {$flat - $block}]]
          if {$group eq "internal" && abs($flat_delta) > $boundary_limit} { lappend notes "flat off by more than $boundary_limit ps" }
          if {$group eq "internal" && $check eq "hold" && $flat_delta < -$hold_margin} { lappend notes "hold worse than the $hold_margin ps margin" }
        }
        set notes [lsort -unique $notes]
        if {[llength $notes]} { incr failures }
        puts [format "%-6s %-16s %-5s %9s %9s %9s %8s %8s  %s" $corner $group $check $block $abstract $flat $abstract_delta $flat_delta [join $notes ", "]]
      }
    }
  }
  if {$failures} {
    puts "VIEW READBACK FAIL: $failures rows"
    exit 1
  }
  puts "VIEW READBACK PASS"
  exit 0
}

set corner $::env(CORNER)
set corner_names [list $corner]
# The flat form runs in sta, which has no message filter
if {[info commands suppress_message] eq ""} {
  proc suppress_message {args} {}
}
source [file join [file dirname [info script]] corners.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7

# PORT GROUPS
proc port_groups {} {
  dict create \
    stream_in  [get_ports {s_axis_left_tdata[*] s_axis_left_tvalid s_axis_left_tlast s_axis_right_tdata[*] s_axis_right_tvalid s_axis_right_tlast m_axis_result_tready}] \
    stream_out [get_ports {s_axis_left_tready s_axis_right_tready m_axis_result_tdata[*] m_axis_result_tvalid m_axis_result_tlast}] \
    axil_in    [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}] \
    axil_out   [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rvalid}] \
    scan_in    [get_ports {scan_in[*]}] \
    scan_out   [get_ports {scan_out[*]}]
}

# Worst slack over every path group, or none
proc worst {args} {
  set result none
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {[get_property $path startpoint_clock] eq "" || [get_property $path endpoint_clock] eq ""} { return unconstrained }
    set slack [get_property $path slack]
    if {$result eq "none" || $slack < $result} { set result $slack }
  }
  return [expr {$result eq "none" ? $result : [format %.1f $result]}]
}

# Worst slack of each port, and of each group over its ports
proc report_slack {file internal} {
  dict for {group ports} [port_groups] {
    set direction [expr {[string match *_in $group] ? "-from" : "-to"}]
    foreach check {setup hold} delay {max min} {
      set group_worst none
      foreach port $ports {
        set value [worst -path_delay $delay $direction $port]
        puts $file "PORT [get_full_name $port] $check $value"
        if {$value eq "unconstrained" || $group_worst eq "unconstrained"} {
          set group_worst unconstrained
        } elseif {$value ne "none" && ($group_worst eq "none" || $value < $group_worst)} {
          set group_worst $value
        }
      }
      puts $file "SLACK $group $check $group_worst"
    }
  }
  if {$internal} {
    set macros [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"]
    set starts [all_registers -clock_pins]
    set ends [all_registers -data_pins]
    foreach pin [get_pins -quiet -of_objects $macros] {
      if {[get_property $pin direction] ne "input"} continue
      if {[string match *clk [get_property $pin lib_pin_name]]} {
        lappend starts $pin
      } else {
        lappend ends $pin
      }
    }
    puts $file "SLACK internal setup [worst -path_delay max -from $starts -to $ends]"
    puts $file "SLACK internal hold [worst -path_delay min -from $starts -to $ends]"
  }
}

# BLOCK ALONE
# The block's own constraints on the recovered database, as signed off, give the reference figures.
if {$form eq "block"} {
  read_db $::env(ODB)
  source [file join [file dirname [info script]] .. flow layer_rc.tcl]
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/dru_func.sdc
  read_spef $::env(SPEF)
  set file [open [file join $out_dir block.$corner.txt] w]
  report_slack $file 1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $file [format "PIN %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [[$box getTechLayer] getName] \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }

  # Early and late arrival at the register that the port budgets count from
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    set early [dict get [::clock_arrival::edges $vertex rise min] [list $clock $corner rise]]
    set late [dict get [::clock_arrival::edges $vertex rise max] [list $clock $corner rise]]
    puts $file [format "INSERTION %s %.1f %.1f" $clock [expr {$early * 1e12}] [expr {$late * 1e12}]]
  }
  close $file

  # Top netlist from the block's ports, bused as in the block
  set widths {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set index -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name index
    if {![dict exists $widths $name] || [dict get $widths $name] < $index + 1} {
      dict set widths $name [expr {$index + 1}]
    }
    dict set directions $name [string tolower [$bterm getIoType]]
  }
  set file [open [file join $out_dir chip_top.v] w]
  puts $file "module chip_top ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $file "  [dict get $directions $name] $range$name;"
  }
  set connections {}
  dict for {name width} $widths { lappend connections "    .$name\($name\)" }
  puts $file "  $block_name u_dru (\n[join $connections ,\n]\n  );"
  puts $file "endmodule"
  close $file
  exit
}

# ONE-INSTANCE TOP
# The top wraps one dru by the names of its ports, and takes its clocks, drivers, loads and budgets from
# chip_top.sdc, which follows the integration notes.
set top_file [file join $out_dir chip_top.v]
if {$form eq "abstract"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef [file join $views $block_name.lef]
  read_liberty -corner $corner [file join $views ${block_name}_$corner.lib]
  read_verilog $top_file
  link_design chip_top
} elseif {$form eq "flat"} {
  read_verilog [file join $views $block_name.v]
  read_verilog $top_file
  link_design chip_top
} else {
  error "FORM must be block, abstract, flat or compare"
}

# Early and late arrival that the port budgets count from, from the integration notes
set notes [open $notes_file]
set text [read $notes]
close $notes
set code [dict get {slow SS fast FF} $corner]
foreach clock {clk axil_clk} {
  if {![regexp "\\* - $clock\\n\\s+- $code\\n\\s+- (\\d+) ps\\n\\s+- (\\d+) ps" $text -> early late]} {
    error "no early and late arrival of $clock at $code in $notes_file"
  }
  set ::clock_early($clock) $early
  set ::clock_late($clock) $late
}
source tests/cases/chip_top.sdc
# The SPEF is read once, after the loads: sta adds a second reading to the first.
if {$form eq "flat"} {
  read_spef -path u_dru [file join $views $block_name.spef]
}
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops
set file [open [file join $out_dir $form.$corner.txt] w]
report_slack $file [expr {$form eq "flat"}]
if {$form eq "abstract"} {
  set master [[ord::get_db] findMaster $block_name]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $file [format "PIN %s %s %.3f %.3f %.3f %.3f" [$mterm getName] [[$box getTechLayer] getName] \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
}
close $file
