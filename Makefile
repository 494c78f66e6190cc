# dachstein-pgc build

include flow/common.mk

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

GROUP_UTILIZATION ?= 56
GROUP_UTILIZATION_TOLERANCE ?= 5

group-check-floorplan: group-place
	$(GROUP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_7_check_floorplan \
	  CHECK_ODB=$(GROUP_RESULTS)/3_place.odb \
	  CHECK_UTILIZATION="$(GROUP_UTILIZATION) $(GROUP_UTILIZATION_TOLERANCE)"

# Top level
-include flow/pgc_top/top.mk
