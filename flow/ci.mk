# Continuous integration targets, included by the root Makefile

CI_OUT = $(PROJECT_ROOT)/build/ci
CI_SIGNOFF_CORES ?= 4
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
GROUP_PLACED_ODB = $(GROUP_RESULTS)/3_place.odb
TOP_SYNTH_NETLIST = $(TOP_RESULTS)/1_2_yosys.v

CI_PEAK_CHECKS ?= lock,design,bench,coverage,mutants
CI_GRADE_CHECKS ?= lock,design,bench
.PHONY: ci ci-model ci-views ci-signoff-group ci-signoff-top ci-signoff-peak ci-signoff-group-133 \
  ci-signoff-top-133 ci-flow

# Quick checks first, then sign-off benches and the flows side by side
ci:
	mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory ci-model ci-views top-antenna-eco-selftest
	$(MAKE) --no-print-directory -k -j 6 ci-signoff-group ci-signoff-top ci-signoff-peak ci-signoff-group-133 \
	  ci-signoff-top-133 ci-flow
	@echo "ci: every step passed"

# Model self-test, and the committed cases against a fresh generation
ci-model:
	python3 model/test_pgc_model.py
	python3 tests/cases/gen_cases.py
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"
	python3 model/pgc_model.py tests/cases/*/

ci-views:
	openroad -no_init -exit -threads 1 scripts/check_sensor_views.tcl

# Bench and design checks of both levels, each in a folder of its own
ci-signoff-group:
	signoff run signoff/pgc_group.toml --only $(CI_SIGNOFF_CHECKS) -j $(CI_SIGNOFF_CORES) \
	  --out build/signoff/ci_pgc_group > $(CI_OUT)/signoff_group.log 2>&1; \
	  status=$$?; tail -40 $(CI_OUT)/signoff_group.log; exit $$status

ci-signoff-top:
	signoff run signoff/pgc_top.toml --only $(CI_SIGNOFF_CHECKS) -j $(CI_SIGNOFF_CORES) \
	  --out build/signoff/ci_pgc_top > $(CI_OUT)/signoff_top.log 2>&1; \
	  status=$$?; tail -40 $(CI_OUT)/signoff_top.log; exit $$status

# Release 1.3's thermal peak ECO: its patches applied, and its design, bench, coverage and
# mutants on the patched RTL
ci-signoff-peak: eco-peak-sources
	signoff run signoff/pgc_top_thermal_peak.toml --only $(CI_PEAK_CHECKS) -j $(CI_SIGNOFF_CORES) \
	  --out build/signoff/ci_pgc_top_thermal_peak > $(CI_OUT)/signoff_peak.log 2>&1; \
	  status=$$?; tail -40 $(CI_OUT)/signoff_peak.log; exit $$status

# The 133 MHz grade's design and bench at both levels, on the patched sources
ci-signoff-group-133: eco-peak-sources
	signoff run signoff/pgc_group_133.toml --only $(CI_GRADE_CHECKS) -j $(CI_SIGNOFF_CORES) \
	  --out build/signoff/ci_pgc_group_133 > $(CI_OUT)/signoff_group_133.log 2>&1; \
	  status=$$?; tail -40 $(CI_OUT)/signoff_group_133.log; exit $$status

ci-signoff-top-133: eco-peak-sources
	signoff run signoff/pgc_top_133.toml --only $(CI_GRADE_CHECKS) -j $(CI_SIGNOFF_CORES) \
	  --out build/signoff/ci_pgc_top_133 > $(CI_OUT)/signoff_top_133.log 2>&1; \
	  status=$$?; tail -40 $(CI_OUT)/signoff_top_133.log; exit $$status

# The flow's own make runs serially (-j1), since its stage files are not all declared
# as targets and a parallel make reaches a stage before its inputs exist.
# The group through global placement, its floorplan check and its constraints on the
# placed database; then the top from the placed group's views through placement, with the
# top's floorplan check and its constraints on the synthesized netlist
ci-flow:
	$(MAKE) -j1 --no-print-directory group-check-floorplan > $(CI_OUT)/group_flow.log 2>&1; \
	  status=$$?; tail -60 $(CI_OUT)/group_flow.log; exit $$status
	signoff run signoff/pgc_group.toml --early $(GROUP_PLACED_ODB) -j 2 \
	  --out build/signoff/ci_pgc_group_early > $(CI_OUT)/early_group.log 2>&1; \
	  status=$$?; tail -20 $(CI_OUT)/early_group.log; exit $$status
	$(MAKE) -j1 --no-print-directory group-views > $(CI_OUT)/group_views.log 2>&1; \
	  status=$$?; tail -20 $(CI_OUT)/group_views.log; exit $$status
	$(MAKE) -j1 --no-print-directory top-place > $(CI_OUT)/top_flow.log 2>&1; \
	  status=$$?; tail -80 $(CI_OUT)/top_flow.log; exit $$status
	signoff run signoff/pgc_top.toml --early $(TOP_SYNTH_NETLIST) -j 2 \
	  --out build/signoff/ci_pgc_top_early > $(CI_OUT)/early_top.log 2>&1; \
	  status=$$?; tail -20 $(CI_OUT)/early_top.log; exit $$status
