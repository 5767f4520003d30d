# The derivative takes dru's flow whole and changes the top, the outline and the macro columns.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NAME     = dru128
export DESIGN_NICKNAME = dru128
export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))

# FLOORPLAN
# First outline from the plan's estimate, about 220 x 110 um. Both sides are multiples of 1.08 um.
export DIE_AREA  = 0 0 220.32 110.16
export CORE_AREA = 2.16 2.16 218.16 108.00
# The previous-row column keeps dru's distance from the west core edge, and the two segment-table columns keep theirs from the east edge, so the extra width goes to the labeler between them.
export MACRO_COLUMN_SHARES = 0.1544 0.4210 0.5754
