# The derivative takes dru's flow whole and changes the top, the outline and the macro columns.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NAME     = dru128
export DESIGN_NICKNAME = dru128
export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))

# FLOORPLAN
# The first layout at the plan's estimate of 220.32 x 110.16 um held 12,080 um2 of cells, taps and macros after global routing. At 54% and 2:1 that gives a core of 211.68 x 105.84 um inside dru's 2.16 um margin. Both die sides are multiples of 1.08 um.
export DIE_AREA  = 0 0 216.00 110.16
export CORE_AREA = 2.16 2.16 213.84 108.00
# The previous-row column keeps dru's distance from the west core edge, and the two segment-table columns keep theirs from the east edge, so the extra width goes to the labeler between them.
export MACRO_COLUMN_SHARES = 0.15755 0.40918 0.56674
