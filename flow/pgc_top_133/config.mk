# pgc_top flow settings, 133 MHz grade

# The grade keeps release 1.2's floorplan, pins, grid, scan and tree settings, and changes the
# clock, the sources (release 1.3's, with the thermal peak ECO's patches), the group's views and
# the spare cells.
TOP_DESIGN_JSON = $(PROJECT_ROOT)/designs/pgc_top_133.json
TOP_GROUP_RESULTS = $(PROJECT_ROOT)/build/pgc_group_133/results/ihp-sg13g2/pgc_group
TOP_GROUP_LEF = $(TOP_GROUP_RESULTS)/base/pgc_group.lef
TOP_GROUP_GDS = $(TOP_GROUP_RESULTS)/antenna/6_final.gds
TOP_GROUP_LIB_SLOW = $(PROJECT_ROOT)/build/pgc_group_133/views/pgc_group_slow.lib
TOP_GROUP_LIB_FAST = $(PROJECT_ROOT)/build/pgc_group_133/views/pgc_group_fast.lib
TOP_GROUP_LIB_TYP = $(PROJECT_ROOT)/build/pgc_group_133/views/pgc_group_typ.lib
include $(dir $(DESIGN_CONFIG))../pgc_top/config.mk

# Synthesis at 7.5 ns
export SDC_FILE = $(PROJECT_ROOT)/constraints/pgc_top_133_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7500

# Spare cells on the spine, fixed ahead of global placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/pgc_top_133/spares.tcl
