source $::env(DRU_CONSTRAINTS)/dru_func.sdc

# SCAN
# The flow times shift paths alongside the functional ones, so scan_en is released here and every scan path gets hold repair. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
# scan_en is constant within every mode, so its own transitions are not timed.
set_false_path -from [get_ports scan_en]
