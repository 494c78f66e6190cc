# pgc_top make targets, included by the root Makefile after flow/common.mk

TOP_CONFIG = $(PROJECT_ROOT)/flow/pgc_top/config.mk
TOP_WORK = $(PROJECT_ROOT)/build/pgc_top
TOP_VARIANT ?= base
TOP_CORES = 4
# The sensor is a black box with no GDS, so the merge may leave its cell empty. The platform
# sets GDS_ALLOW_EMPTY for the SRAMs' own empty cells and would override it in the design's
# configuration, so it is passed here.
TOP_GDS_ALLOW_EMPTY = RM_IHPSG13_[0-9]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)|thermal_sensor
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(TOP_CORES) GDS_ALLOW_EMPTY='$(TOP_GDS_ALLOW_EMPTY)'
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
	CHAIN_ODB=$(TOP_RESULTS)/3_place.odb CHAIN_LIST="$(TOP_CHAINS)" CHAIN_BLOCKS="$(TOP_CHAIN_BLOCKS)" \
	  CHAIN_MAX=$(SCAN_CHAIN_MAX) openroad -no_init -exit -threads 1 \
	  $(PROJECT_ROOT)/scripts/check_scan_chains.tcl > $(TOP_OUTPUT)/check_chains.log 2>&1; \
	  status=$$?; grep -v '^PASS' $(TOP_OUTPUT)/check_chains.log; exit $$status

# Scan chains: the top's own three, and four through each group
TOP_CHAINS = pat_clk 16 pat_clk 17 pat_clk 18 fab_clk 19
TOP_CHAIN_BLOCKS = u_group0 0 4 u_group1 4 4 u_group2 8 4 u_group3 12 4

top-image:
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/top_layout_image.py \
	  $(TOP_OUTPUT)/pgc_top_placed.def $(TOP_OUTPUT)/pgc_top_placed.lefs $(TOP_OUTPUT)/pgc_top_placed.png

# Clock tree, routing, fill, GDS and the flow's final report
.PHONY: top-final top-check-final-chains
top-final: platform
	$(TOP_ORFS) finish

top-check-final-chains:
	CHAIN_ODB=$(TOP_FINAL_RESULTS)/6_final.odb CHAIN_LIST="$(TOP_CHAINS)" CHAIN_BLOCKS="$(TOP_CHAIN_BLOCKS)" \
	  CHAIN_MAX=$(SCAN_CHAIN_MAX) openroad -no_init -exit -threads 1 \
	  $(PROJECT_ROOT)/scripts/check_scan_chains.tcl

# Post-route repair on the routed top of TOP_VARIANT, as variant eco, from the parasitics
# that sign-off extracted from that layout. Parasitics already in TOP_ECO_SPEF are reused.
# The route after the repair keeps the base route's markers over the SRAM stacks and will
# not converge, so it stops at iteration TOP_ECO_ROUTE_ITERATIONS (counted from 0), and
# one antenna round follows it.
TOP_ECO_VARIANT ?= eco
TOP_ECO_SOURCE ?= $(TOP_RESULTS)
TOP_SIGNOFF_CONFIG = signoff/pgc_top.toml
TOP_SIGNOFF_OUT = build/signoff/pgc_top
TOP_ECO_SIGNOFF = $(PROJECT_ROOT)/$(TOP_SIGNOFF_OUT)_$(TOP_VARIANT)_parasitics
TOP_ECO_SPEF ?= $(TOP_ECO_SIGNOFF)/parasitics
TOP_ECO_ROUTE_ITERATIONS ?= 5
TOP_ECO_ANTENNA_ITERATIONS ?= 1
TOP_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
  GDS_ALLOW_EMPTY='$(TOP_GDS_ALLOW_EMPTY)' DETAILED_ROUTE_END_ITERATION=$(TOP_ECO_ROUTE_ITERATIONS)

# The repair runs twice. The resizer gives the nets that it creates no wire, so the first
# pass left a new fanout buffer at 1.49 ns of slew, and its antenna diodes pushed two nets
# over 1 ns. The second pass repairs the first's layout on the flow's own extraction of it,
# one file for both corners.
TOP_ECO_FIRST = $(TOP_ECO_VARIANT)_first
TOP_ECO_FIRST_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/pgc_top/$(TOP_ECO_FIRST)

# One pass: variant, folder of the routed source, slow and fast parasitics
# The flow reads the source database relative to the variant's results folder.
define top_eco_pass
	mkdir -p $(TOP_WORK)/results/$(PLATFORM)/pgc_top/$(1) $(TOP_WORK)/logs/$(PLATFORM)/pgc_top/$(1) \
	  $(TOP_WORK)/reports/$(PLATFORM)/pgc_top/$(1)
	rm -f $(addprefix $(TOP_WORK)/results/$(PLATFORM)/pgc_top/$(1)/,6_1_fill.* 6_final.* 6_1_merged.gds)
	$(TOP_ECO_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE_ODB=$(shell realpath -m --relative-to=$(TOP_WORK)/results/$(PLATFORM)/pgc_top/$(1) $(2))/6_final.odb \
	  ECO_SOURCE_SDC=$(shell realpath -m --relative-to=$(TOP_WORK)/results/$(PLATFORM)/pgc_top/$(1) $(2))/6_final.sdc \
	  ECO_SPEF_SLOW=$(3) ECO_SPEF_FAST=$(4) ECO_ANTENNA_ITERATIONS=$(TOP_ECO_ANTENNA_ITERATIONS) \
	  ECO_EXTRA_TCL=$(PROJECT_ROOT)/flow/pgc_top/eco_extra.tcl
	$(TOP_ECO_ORFS) FLOW_VARIANT=$(1) do-6_report do-gds
	cp $(TOP_WORK)/results/$(PLATFORM)/pgc_top/$(1)/6_1_fill.sdc $(TOP_WORK)/results/$(PLATFORM)/pgc_top/$(1)/6_final.sdc
endef

$(TOP_ECO_FIRST_RESULTS)/6_final.gds: $(TOP_ECO_SOURCE)/6_final.odb
	-if [ ! -f $(TOP_ECO_SPEF)/slow_1p08V_125C.spef ] || [ ! -f $(TOP_ECO_SPEF)/fast_1p32V_m40C.spef ]; then \
	  signoff run $(TOP_SIGNOFF_CONFIG) --only parasitics -j $(TOP_CORES) -D variant=$(TOP_VARIANT) \
	    --out $(TOP_ECO_SIGNOFF); \
	fi
	$(call top_eco_pass,$(TOP_ECO_FIRST),$(TOP_ECO_SOURCE),$(TOP_ECO_SPEF)/slow_1p08V_125C.spef,$(TOP_ECO_SPEF)/fast_1p32V_m40C.spef)

.PHONY: top-eco
top-eco: platform $(TOP_ECO_FIRST_RESULTS)/6_final.gds
	$(call top_eco_pass,$(TOP_ECO_VARIANT),$(TOP_ECO_FIRST_RESULTS),$(TOP_ECO_FIRST_RESULTS)/6_final.spef,$(TOP_ECO_FIRST_RESULTS)/6_final.spef)

# Picture of the shipped top for the documents
.PHONY: top-image-routed
top-image-routed:
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/layout_image.py $(SHIP_TOP_RESULTS)/6_final.gds \
	  $(PROJECT_ROOT)/doc/images/pgc_top$(GRADE_SUFFIX)_routed.png 700
