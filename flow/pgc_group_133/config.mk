# pgc_group flow settings, 133 MHz grade

# The grade keeps release 1.3's floorplan, grid, scan and tree settings, and changes the
# clock, the design description and the hooks below.
GROUP_DESIGN_JSON = $(PROJECT_ROOT)/designs/pgc_group_133.json
include $(dir $(DESIGN_CONFIG))../pgc_group/config.mk
GROUP_133_FLOW_DIR = $(PROJECT_ROOT)/flow/pgc_group_133

# Synthesis at 7.5 ns
export SDC_FILE = $(PROJECT_ROOT)/constraints/pgc_group_133_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7500

# Spare cells, fixed ahead of global placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(GROUP_133_FLOW_DIR)/spares.tcl

# Clock tree with the SRAMs' early branch
export PRE_CTS_TCL = $(GROUP_133_FLOW_DIR)/pre_cts.tcl

# Antenna diodes at the input pins, ahead of global routing
export PRE_GLOBAL_ROUTE_TCL = $(GROUP_133_FLOW_DIR)/pre_grt.tcl

# Repair after the tree, with the free registers balanced against the gated ones first
export POST_CTS_TCL = $(GROUP_133_FLOW_DIR)/post_cts.tcl
