# Corners named as in the flow: slow is SS at 0.63 V and 100 C, fast is FF, typical is TT.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_codes {slow SS fast FF typical TT}
if {![info exists corner_names]} {
  set corner_names {slow fast}
}
suppress_message STA 1212
define_corners {*}$corner_names

foreach corner $corner_names {
  set code [dict get $corner_codes $corner]
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                    OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
                    SEQ_${vt}_${code}_nldm_220123.lib] {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_$name
    }
  }
  # The SRAMs have one typical view, read at every corner and derated in the SDC.
  foreach sram {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty -corner $corner $library_dir/$sram.lib
  }
}
