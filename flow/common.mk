# Shared flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Run-time platform copy
# The platform is copied under build/ so that the project's track and
# global-route settings replace the stock ones without touching the install.
export PLATFORM = ihp-sg13g2
PLATFORM_SOURCE = $(FLOW_HOME)/platforms/$(PLATFORM)
PLATFORM_OVERLAY = $(PROJECT_ROOT)/flow/platform
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/$(PLATFORM)
PLATFORM_STAMP = $(PLATFORM_DIR)/.copied

# The platform carries revision 0.1.3 of the cells' Liberty, and the kit and sign-off read
# 0.1.4, which times the group's layout 16 to 59 ps slower at the slow corner. The copy
# takes the kit's Liberty, so that the flow repairs against the models that sign it off.
PDK_ROOT ?= /opt/pdk
KIT_CELL_LIBS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_, \
  slow_1p08V_125C.lib typ_1p20V_25C.lib fast_1p32V_m40C.lib)

$(PLATFORM_STAMP): $(PLATFORM_OVERLAY)/make_tracks.tcl $(PLATFORM_OVERLAY)/fastroute.tcl $(KIT_CELL_LIBS) \
    $(PROJECT_ROOT)/flow/common.mk
	rm -rf $(PLATFORM_DIR).new
	mkdir -p $(dir $(PLATFORM_DIR))
	cp -r $(PLATFORM_SOURCE) $(PLATFORM_DIR).new
	cp $(PLATFORM_OVERLAY)/make_tracks.tcl $(PLATFORM_OVERLAY)/fastroute.tcl $(PLATFORM_DIR).new/
	cp $(KIT_CELL_LIBS) $(PLATFORM_DIR).new/lib/
	rm -rf $(PLATFORM_DIR)
	mv $(PLATFORM_DIR).new $(PLATFORM_DIR)
	touch $@

# Final layouts
# Both levels end with their post-route repair, the flow variant eco.
TOP_FINAL_RESULTS = $(PROJECT_ROOT)/build/pgc_top/results/$(PLATFORM)/pgc_top/eco

# Shipped top
# The 8.5 ns release ships the thermal peak ECO's top after the scan enable hold repair
# (variant scan_hold), whose sign-off runs in the ECO's folder. Release 1.2's top (variant eco)
# is the ECO's starting point and has neither of the top's RTL repairs, so no target checks or
# hands it off as the shipped top, and the variant is not a make option.
override SHIP_TOP_VARIANT = scan_hold
SHIP_TOP_RESULTS = $(PROJECT_ROOT)/build/pgc_top/results/$(PLATFORM)/pgc_top/$(SHIP_TOP_VARIANT)
SHIP_TOP_SIGNOFF = $(PROJECT_ROOT)/build/signoff/pgc_top_thermal_peak

# Routing grid
# Metal1 to Metal5 tracks sit on the cell grid (0.48 um sites, 3.78 um rows).
export MAKE_TRACKS = $(PLATFORM_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(PLATFORM_DIR)/fastroute.tcl

# Filler
# Decap cells are left out of the filler list because they break Metal1
# spacing when placed after routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Pad views
# No level of this design holds pads, so the pad LEFs and Liberty stay out.
export LOAD_ADDITIONAL_FILES = 0

# SRAM views
# The views come from the kit itself. The platform's copy of the Liberty gives
# the read data pins a max_capacitance of 6.4e-14 in a pF library, which
# stops the resizer (RSZ-0169). The kit's copy reads 0.064.
SRAM_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LEF = $(SRAM_VIEWS)/lef/$(SRAM_MACRO).lef
SRAM_GDS = $(SRAM_VIEWS)/gds/$(SRAM_MACRO).gds
SRAM_SLOW_LIB = $(SRAM_VIEWS)/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
SRAM_FAST_LIB = $(SRAM_VIEWS)/lib/$(SRAM_MACRO)_fast_1p32V_m55C.lib
SRAM_TYP_LIB = $(SRAM_VIEWS)/lib/$(SRAM_MACRO)_typ_1p20V_25C.lib
