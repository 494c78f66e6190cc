# dachstein-pgc build

include flow/common.mk
include flow/grade_133.mk

.DEFAULT_GOAL := group-place

.PHONY: platform
platform: $(PLATFORM_STAMP)

# Socket-group partition
GROUP_CONFIG = $(PROJECT_ROOT)/flow/pgc_group/config.mk
GROUP_WORK = $(PROJECT_ROOT)/build/pgc_group
GROUP_VARIANT ?= base
GROUP_CORES = 6
GROUP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(GROUP_CONFIG) WORK_HOME=$(GROUP_WORK) \
  FLOW_VARIANT=$(GROUP_VARIANT) NUM_CORES=$(GROUP_CORES)
GROUP_RESULTS = $(GROUP_WORK)/results/$(PLATFORM)/pgc_group/$(GROUP_VARIANT)

.PHONY: group-synth group-floorplan group-place group-check-floorplan

group-synth: platform
	$(GROUP_ORFS) synth

group-floorplan: platform
	$(GROUP_ORFS) floorplan

group-place: platform
	$(GROUP_ORFS) place
	$(GROUP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/group_place_report.tcl \
	  RUN_LOG_NAME_STEM=3_6_place_report

# Floorplan check
# At 56% of the 1,110,598 um2 core with the two SRAMs (300,205 um2), the
# standard cells fill 39.7% of the core that the SRAMs leave, within 3 points.
GROUP_UTILIZATION = 39.7 3.0

group-check-floorplan: group-place
	CHECK_ODB=$(GROUP_RESULTS)/3_place.odb CHECK_UTILIZATION="$(GROUP_UTILIZATION)" \
	  openroad -no_init -exit -threads 1 \
	  -log $(GROUP_WORK)/logs/$(PLATFORM)/pgc_group/$(GROUP_VARIANT)/3_7_check_floorplan.log \
	  $(PROJECT_ROOT)/scripts/check_floorplan.tcl
	CHAIN_ODB=$(GROUP_RESULTS)/3_place.odb CHAIN_LIST="$(GROUP_CHAINS)" CHAIN_MAX=$(SCAN_CHAIN_MAX) \
	  openroad -no_init -exit -threads 1 \
	  -log $(GROUP_WORK)/logs/$(PLATFORM)/pgc_group/$(GROUP_VARIANT)/3_8_check_chains.log \
	  $(PROJECT_ROOT)/scripts/check_scan_chains.tcl

# Scan chains: four on the pattern clock, none longer than about 1,000 flip-flops
GROUP_CHAINS = pat_clk 0 pat_clk 1 pat_clk 2 pat_clk 3
SCAN_CHAIN_MAX = 1000

# Clock tree, routing, fill, GDS and the flow's final report
.PHONY: group-final group-check-final-chains
group-final: platform
	$(GROUP_ORFS) finish

# Post-route repair on the routed group, in two passes
# The first pass, variant eco_first, repairs the routed base layout on the parasitics that
# sign-off extracted from it. A net that the repair creates is estimated as a straight
# line, but a net between the SRAM channel and the logic south of the SRAM stack detours
# round the SRAMs: a buf_1 that the first pass put on one reached 1.36 ns of slew at the
# slow corner once routed. The second pass, variant eco, repairs the first pass's layout on
# the flow's extraction of its routes, which gives one corner for both.
GROUP_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(GROUP_CONFIG) WORK_HOME=$(GROUP_WORK) NUM_CORES=$(GROUP_CORES)
GROUP_ECO_RESULTS = $(GROUP_WORK)/results/$(PLATFORM)/pgc_group/eco
GROUP_ECO_FIRST_RESULTS = $(GROUP_WORK)/results/$(PLATFORM)/pgc_group/eco_first
GROUP_SIGNOFF_CONFIG = signoff/pgc_group.toml
GROUP_SIGNOFF_OUT = build/signoff/pgc_group
GROUP_ECO_SPEF = $(PROJECT_ROOT)/$(GROUP_SIGNOFF_OUT)_base/parasitics

# One pass: $(1) variant, $(2) source variant, $(3) slow and $(4) fast parasitics
define group_eco_pass
	mkdir -p $(GROUP_WORK)/results/$(PLATFORM)/pgc_group/$(1) $(GROUP_WORK)/logs/$(PLATFORM)/pgc_group/$(1) \
	  $(GROUP_WORK)/reports/$(PLATFORM)/pgc_group/$(1)
	rm -f $(addprefix $(GROUP_WORK)/results/$(PLATFORM)/pgc_group/$(1)/,6_1_fill.* 6_final.* 6_1_merged.gds)
	$(GROUP_ECO_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE_ODB=../$(2)/6_final.odb ECO_SOURCE_SDC=../$(2)/6_final.sdc \
	  ECO_SPEF_SLOW=$(3) ECO_SPEF_FAST=$(4) ECO_EXTRA_TCL=$(PROJECT_ROOT)/flow/pgc_group/eco_clock.tcl
	$(GROUP_ECO_ORFS) FLOW_VARIANT=$(1) do-6_report
	cp $(GROUP_WORK)/results/$(PLATFORM)/pgc_group/$(1)/6_1_fill.sdc $(GROUP_WORK)/results/$(PLATFORM)/pgc_group/$(1)/6_final.sdc
endef

.PHONY: group-eco
group-eco: platform
	-signoff run $(GROUP_SIGNOFF_CONFIG) --only parasitics -j 4 -D variant=base \
	  --out $(GROUP_SIGNOFF_OUT)_base
	$(call group_eco_pass,eco_first,base,$(GROUP_ECO_SPEF)/slow_1p08V_125C.spef,$(GROUP_ECO_SPEF)/fast_1p32V_m40C.spef)
	$(call group_eco_pass,eco,eco_first,$(GROUP_ECO_FIRST_RESULTS)/6_final.spef,$(GROUP_ECO_FIRST_RESULTS)/6_final.spef)
	$(GROUP_ECO_ORFS) FLOW_VARIANT=eco do-gds

# Picture of the repaired group for the documents
.PHONY: group-image
group-image:
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/layout_image.py $(GROUP_ECO_RESULTS)/6_final.gds \
	  $(PROJECT_ROOT)/doc/images/pgc_group$(GRADE_SUFFIX)_routed.png 600

group-check-final-chains:
	CHAIN_ODB=$(GROUP_ECO_RESULTS)/6_final.odb CHAIN_LIST="$(GROUP_CHAINS)" CHAIN_MAX=$(SCAN_CHAIN_MAX) \
	  openroad -no_init -exit -threads 1 \
	  -log $(GROUP_WORK)/logs/$(PLATFORM)/pgc_group/$(GROUP_VARIANT)/6_9_check_chains.log \
	  $(PROJECT_ROOT)/scripts/check_scan_chains.tcl

# Top level
-include flow/pgc_top/top.mk

# Group views for the top
include flow/pgc_group/views.mk

# Continuous integration
include flow/ci.mk

# Project checks on the final layouts and netlists
include flow/checks.mk
include flow/antenna.mk
include flow/pgc_top_133/antenna_eco.mk
include flow/pgc_group_133/antenna_eco.mk
include flow/sims.mk
include flow/handoff.mk

# Release 1.3 ECO
include flow/thermal_peak.mk

# Scan enable hold repair on the shipped top
include flow/scan_hold.mk

# Full sign-off run
include flow/signoff.mk
