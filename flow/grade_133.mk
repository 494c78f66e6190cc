# 133 MHz grade, included by the root Makefile after flow/common.mk

# With GRADE=133, every level target runs on the grade's configurations, constraints and build
# folders, and make signoff signs off the grade. The settings override the levels' own, so they
# must be read before any rule that names a layout.
ifeq ($(GRADE),133)
GRADE_SUFFIX = _133

# Group
override GROUP_CONFIG = $(PROJECT_ROOT)/flow/pgc_group_133/config.mk
override GROUP_WORK = $(PROJECT_ROOT)/build/pgc_group_133
override GROUP_SIGNOFF_CONFIG = signoff/pgc_group_133.toml
override GROUP_SIGNOFF_OUT = build/signoff/pgc_group_133
override GROUP_VIEW_SDC = $(PROJECT_ROOT)/constraints/pgc_group_133_func.sdc

# Top
override TOP_CONFIG = $(PROJECT_ROOT)/flow/pgc_top_133/config.mk
override TOP_WORK = $(PROJECT_ROOT)/build/pgc_top_133
override TOP_OUTPUT = $(PROJECT_ROOT)/build/topflow_133
override TOP_SIGNOFF_CONFIG = signoff/pgc_top_133.toml
override TOP_SIGNOFF_OUT = build/signoff/pgc_top_133
override SHIP_TOP_VARIANT = eco
override TOP_FINAL_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/pgc_top/eco
override SHIP_TOP_RESULTS = $(TOP_FINAL_RESULTS)
override SHIP_TOP_SIGNOFF = $(PROJECT_ROOT)/$(TOP_SIGNOFF_OUT)

# Checks, simulations and hand-off
# The checks' scripts read the grade's SDC by GRADE_SUFFIX. SIMS_OUT is set without override,
# so that make handoff can still point it at its own folder.
export GRADE_SUFFIX
override CHECKS_OUT = $(PROJECT_ROOT)/build/checks_133
SIMS_OUT = $(PROJECT_ROOT)/build/sims_133
HANDOFF_OUT = $(PROJECT_ROOT)/build/handoff_133
endif
