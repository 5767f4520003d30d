set corner_names {slow fast}
source $::env(PROJECT_DIR)/scripts/corners.tcl

# The SPEF is read again after the SDC, because a load set after the parasitics is timed wrongly until then.
read_db $::env(ODB)
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/dru_func.sdc
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
