# CLOCK WIRE MODEL
# The platform models clock wires at 51 ohm/um, while the tree is routed from M4 up. M5 stands for that mix.
set_wire_rc -clock -layer M5

# MACRO CLOCK GATES
# A macro clock pin loads 25 fF, which the wrappers' ICGx1 drives with about 165 ps of slew at typical, and ICGx4 with 78 ps. Every gate that drives a macro is sized up before the tree is built.
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $inst swapMaster $strong_gate
      incr resized
      break
    }
  }
}
utl::info FLW 750 "clock tree: $resized macro clock gates sized to [$strong_gate getName]"
