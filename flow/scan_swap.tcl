set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Reconnect every pin of one flop to its scan twin and remove the flop.
proc swap_to_scan {block inst twin scan_enable} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]

  foreach pin {CLK D QN} {
    if {[dict exists $nets $pin]} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  return $scan_flop
}

# SWAP
# DFFHQN and SDFH both drive QN with the inverse of the captured bit, so pins map one to one.
# A flop with a true Q output gets its twin plus an inverter to keep the function.
# Until the chains are stitched, each SI is tied to the flop's own QN, which loads QN like a chain link will.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set cell [$master getName]
  if {[string match ICG* $cell]} {
    continue
  }
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $cell -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set scan_flop [swap_to_scan $block $inst $twin $scan_enable]
    [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]
    incr swapped
  } elseif {[regexp {^DFF([HL])Qx4_ASAP7_75t_(R|L|SL)$} $cell -> edge vt]} {
    set name [$inst getName]
    set q_net [[$inst findITerm Q] getNet]
    set twin [$db findMaster SDF${edge}x4_ASAP7_75t_$vt]
    set scan_flop [swap_to_scan $block $inst $twin $scan_enable]
    set inverse_net [odb::dbNet_create $block ${name}_qn]
    [$scan_flop findITerm QN] connect $inverse_net
    [$scan_flop findITerm SI] connect $inverse_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_$vt] ${name}_q]
    [$inverter findITerm A] connect $inverse_net
    if {$q_net ne "NULL"} {
      [$inverter findITerm Y] connect $q_net
    }
    incr swapped
    incr inverted
  } else {
    utl::error FLW 710 "scan swap: no scan twin for [$inst getName] ($cell)"
  }
}

utl::info FLW 711 "scan swap: $swapped flops replaced by scan flops, $inverted with an output inverter"
