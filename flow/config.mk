export PLATFORM         = asap7
export DESIGN_NAME      = dru
export DESIGN_NICKNAME  = dru

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(FLOW_DIR)/..)

# SOURCES
export SYNTH_HDL_FRONTEND = slang
# dru128.sv is the derivative's top, which wraps this one.
export VERILOG_FILES     ?= $(filter-out %/dru128.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
# The flow reads the functional constraints with the scan enable free. The flow copies SDC_FILE, so it finds the mode files by this folder.
export DRU_CONSTRAINTS    = $(PROJECT_DIR)/constraints
export SDC_FILE           = $(DRU_CONSTRAINTS)/dru_flow.sdc
# The flow drops SDC_FILE before the clock tree stage, which reads the SDC again under this name.
export DRU_SDC_FILE       = $(SDC_FILE)

SRAM_NAMES = fakeram_256x64 fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS    = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS    = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY    = fake.*

# SYNTHESIS
# The first Vt named gives the flops, tie cells and clock buffers.
export CORNER                 = WC
export ASAP7_USE_VT           = RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
# No adder map and no early ABC pass, so ABC maps the wide adders and comparators for delay at the slow corner.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA              ?= 0

# TIMING CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Core sized for 54% utilization of the cells, taps and macros of run 06 at the frozen RTL (11,687 um2), about 2:1.
# Both sides are multiples of 1.08 um, four rows and twenty sites.
export DIE_AREA            = 0 0 212.76 108.00
export CORE_AREA           = 2.16 2.16 210.60 105.84
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# The flow's macro placer still runs after our script and only checks the fixed macros, which sit flush with the core edge.
export MACRO_PLACE_HALO    = 0 0
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/global_connect.tcl

# CLOCK TREE
# RVT buffers only. The macros' clock pins sit behind their own clock gates, which the tree builder places on one gate tree and balances against the register tree with delay buffers.
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -root_buf BUFx16f_ASAP7_75t_R \
  -sink_clustering_size 16 -sink_clustering_max_diameter 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export DRU_FLOW_DIR           = $(FLOW_DIR)
# The estimate loses up to 10.2 ps of hold against the routed wires at FF on 1% of endpoints (run 13), so repair aims that far above the ECO's 10 ps.
export HOLD_SLACK_MARGIN      = 20

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
