# pgc_top make targets, included by the root Makefile after flow/common.mk

TOP_CONFIG = $(PROJECT_ROOT)/flow/pgc_top/config.mk
TOP_WORK = $(PROJECT_ROOT)/build/pgc_top
TOP_VARIANT ?= base
TOP_CORES = 4
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(TOP_CORES)
TOP_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/pgc_top/$(TOP_VARIANT)
TOP_OUTPUT = $(PROJECT_ROOT)/build/topflow

.PHONY: top-synth top-floorplan top-place top-check-floorplan top-image

top-synth: platform
	$(TOP_ORFS) synth

top-floorplan: platform
	$(TOP_ORFS) floorplan

# Place, then report timing at the slow corner, check the floorplan and draw the layout
top-place: platform
	$(TOP_ORFS) place
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/top_place_report.tcl \
	  RUN_LOG_NAME_STEM=3_6_place_report TOP_OUTPUT=$(TOP_OUTPUT)
	$(MAKE) --no-print-directory top-image top-check-floorplan

# The check's log is kept and its exit status passed on
top-check-floorplan:
	mkdir -p $(TOP_OUTPUT)
	TOP_CHECK_ODB=$(TOP_RESULTS)/3_place.odb openroad -no_init -exit \
	  $(PROJECT_ROOT)/scripts/top_check_floorplan.tcl > $(TOP_OUTPUT)/check_floorplan.log 2>&1; \
	  status=$$?; cat $(TOP_OUTPUT)/check_floorplan.log; exit $$status

top-image:
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/top_layout_image.py \
	  $(TOP_OUTPUT)/pgc_top_placed.def $(TOP_OUTPUT)/pgc_top_placed.lefs $(TOP_OUTPUT)/pgc_top_placed.png
