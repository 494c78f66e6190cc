# Release 1.3 ECO thermal_peak, included by the root Makefile
#
# The release 1.2 RTL, testbench and model stay as they are. The ECO's patches are applied
# to a copy under build/eco/thermal_peak, which the ECO's design description reads.

PEAK_NAME = thermal_peak
PEAK_PATCHES = $(PROJECT_ROOT)/eco/$(PEAK_NAME)
PEAK_SOURCES = $(PROJECT_ROOT)/build/eco/$(PEAK_NAME)
PEAK_STAMP = $(PEAK_SOURCES)/.patched
PEAK_DESIGN_JSON = $(PROJECT_ROOT)/designs/pgc_top_$(PEAK_NAME).json
# The top's repairs (eco/top_repairs) apply after the ECO's own patches: the thermal
# controller's pause request and the busy pin at a resume.
REPAIR_PATCHES = $(PROJECT_ROOT)/eco/top_repairs
PEAK_PATCH_FILES = $(sort $(wildcard $(PEAK_PATCHES)/*.patch)) $(sort $(wildcard $(REPAIR_PATCHES)/*.patch))
PEAK_COPIED = rtl tb model

.PHONY: eco-peak-sources eco-peak-synth

# Copy the frozen sources and apply the patches
$(PEAK_STAMP): $(PEAK_PATCH_FILES) $(shell git -C $(PROJECT_ROOT) ls-files $(PEAK_COPIED))
	rm -rf $(PEAK_SOURCES).new
	mkdir -p $(PEAK_SOURCES).new
	cd $(PROJECT_ROOT) && cp -r --parents $$(git ls-files $(PEAK_COPIED)) $(PEAK_SOURCES).new/
	for patch in $(PEAK_PATCH_FILES); do \
	  echo "eco: applying $$(basename $$(dirname $$patch))/$$(basename $$patch)"; \
	  patch -s -d $(PEAK_SOURCES).new -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rm -rf $(PEAK_SOURCES)
	mv $(PEAK_SOURCES).new $(PEAK_SOURCES)
	touch $@

eco-peak-sources: $(PEAK_STAMP)

# Synthesize the patched RTL with the top's own settings
# The netlist is files.synth of the ECO's sign-off, which equiv proves the changed layout
# against, and the source of the logic that the ECO script copies.
PEAK_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/pgc_top/$(PEAK_NAME)
PEAK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(PEAK_NAME) NUM_CORES=$(TOP_CORES) \
  GDS_ALLOW_EMPTY='$(TOP_GDS_ALLOW_EMPTY)' TOP_DESIGN_JSON=$(PEAK_DESIGN_JSON)

eco-peak-synth: platform $(PEAK_STAMP)
	$(PEAK_ORFS) synth

# Find the logic cones that the change reaches
PEAK_CONES = $(PEAK_RESULTS)/peak_cones.tcl

$(PEAK_CONES): $(PEAK_RESULTS)/1_synth.odb $(PEAK_PATCHES)/cones.tcl
	PEAK_SYNTH_ODB=$(PEAK_RESULTS)/1_synth.odb PEAK_CONES=$@ openroad -no_init -exit -threads 1 \
	  $(PEAK_PATCHES)/cones.tcl

$(PEAK_RESULTS)/1_synth.odb: $(PEAK_STAMP)
	$(MAKE) --no-print-directory eco-peak-synth

# Edit release 1.2's routed top, then route, fill and write the GDS
# The gate pins that the stricter antenna deck marks in the top's own routing get a diode
# each (edit 2 of the script).
# The stricter deck marked on release 1.2's top the row address A_ADDR[4] of the first two
# vector-memory SRAMs, whose net joins its driver only on TopMetal1, and the gates behind
# five group inputs, whose top wire leaves the group pin on Metal3 with the pin's diode
# joined only on Metal4.
PEAK_ANTENNA_GUARDS ?= u_vector_memory/u_bank0/u_macro:A_ADDR[4] u_vector_memory/u_bank1/u_macro:A_ADDR[4] \
  u_group2:cfg_wdata[17] u_group1:cfg_wdata[17] u_group1:cfg_wdata[20] u_group3:vec_data[25] \
  u_group2:cfg_wdata[20]
PEAK_ANTENNA_ITERATIONS ?= 2
PEAK_SOURCE = $(TOP_FINAL_RESULTS)

.PHONY: eco-peak
eco-peak: platform $(PEAK_CONES)
	mkdir -p $(TOP_WORK)/logs/$(PLATFORM)/pgc_top/$(PEAK_NAME) $(TOP_WORK)/reports/$(PLATFORM)/pgc_top/$(PEAK_NAME)
	rm -f $(addprefix $(PEAK_RESULTS)/,6_1_fill.* 6_final.* 6_1_merged.gds)
	$(PEAK_ORFS) DETAILED_ROUTE_END_ITERATION=$(TOP_ECO_ROUTE_ITERATIONS) run \
	  RUN_SCRIPT=$(PEAK_PATCHES)/eco.tcl RUN_LOG_NAME_STEM=6_0_peak \
	  PEAK_SOURCE_ODB=$(shell realpath -m --relative-to=$(PEAK_RESULTS) $(PEAK_SOURCE))/6_final.odb \
	  PEAK_SOURCE_SDC=$(shell realpath -m --relative-to=$(PEAK_RESULTS) $(PEAK_SOURCE))/6_final.sdc \
	  PEAK_CONES=$(PEAK_CONES) PEAK_ANTENNA_GUARDS='$(PEAK_ANTENNA_GUARDS)' \
	  PEAK_ANTENNA_ITERATIONS=$(PEAK_ANTENNA_ITERATIONS)
	$(PEAK_ORFS) do-6_report do-gds
	cp $(PEAK_RESULTS)/6_1_fill.sdc $(PEAK_RESULTS)/6_final.sdc

# Picture of the ECO's cells among release 1.2's, for the documents
PEAK_CELLS = $(PEAK_RESULTS)/peak_cells.txt

.PHONY: eco-peak-image
eco-peak-image:
	ECO_START_ODB=$(PEAK_SOURCE)/6_final.odb ECO_FINAL_ODB=$(PEAK_RESULTS)/6_final.odb ECO_CELLS=$(PEAK_CELLS) \
	  ECO_UNITS='u_thermal_ctrl u_reg_hub' openroad -no_init -exit -threads 1 $(PROJECT_ROOT)/scripts/eco_cells.tcl
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/eco_image.py $(PEAK_CELLS) $(PROJECT_ROOT)/doc/images/pgc_top_thermal_peak_eco.png 900
