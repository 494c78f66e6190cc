# Full sign-off run, included by the root Makefile
#
# make signoff builds both levels of the 133 MHz grade from a clean checkout to GDS, runs
# signoff on each, and then the project's own checks and simulations. make
# signoff-release-1.3.2 does the same for release 1.2's levels and the ECO on release 1.2's
# top. Every step runs even when an earlier check fails, except where a step needs the files
# that a failed build step did not make. The step logs and a summary are kept in
# build/signoff_run and build/signoff_run_1_3_2.

SIGNOFF_RUN = $(PROJECT_ROOT)/build/signoff_run
SIGNOFF_CORES ?= 8

# Steps in order. The group's sign-off runs beside the top's build, which needs only the
# group's views and layout; a step that starts with "and-" runs in the background beside
# the step before it and is waited for before the next one.
SIGNOFF_STEPS_1_3_2 = group-build group-final-views top-build and-group-signoff peak-build peak-signoff \
  project-checks project-sims
SIGNOFF_STEPS_133 = sources group-build group-final-views top-build and-group-signoff top-signoff \
  project-checks project-sims
SIGNOFF_STEP_NAMES = $(patsubst and-%,%,$(SIGNOFF_STEPS_1_3_2) $(SIGNOFF_STEPS_133))

.PHONY: signoff signoff-top-signoff $(addprefix signoff-,$(SIGNOFF_STEP_NAMES))

# Run one step, log it and write its result to the summary
# $$1 step name
define signoff_step_shell
run_step() { \
  echo "signoff: $$1 started at $$(date +%H:%M)"; \
  if $(MAKE) -j1 --no-print-directory signoff-$$1 > $$run_dir/$$1.log 2>&1; then \
    echo "PASS  $$1" | tee -a $$run_dir/summary.txt; \
  else \
    echo "FAIL  $$1" | tee -a $$run_dir/summary.txt; return 1; \
  fi; \
  echo "signoff: $$1 ended at $$(date +%H:%M)"; \
}
endef

# Run a list of steps into a folder: $(1) folder, $(2) steps
define signoff_run
	rm -rf $(1)
	mkdir -p $(1)
	git rev-parse HEAD > $(1)/commit.txt
	@run_dir=$(1); $(signoff_step_shell); status=0; \
	steps="$(2) end"; set -- $$steps; \
	while [ "$$1" != end ]; do \
	  step=$$1; shift; \
	  case $$1 in \
	    and-*) \
	      partner=$${1#and-}; shift; \
	      run_step $$partner & partner_pid=$$!; \
	      run_step $$step || status=1; \
	      wait $$partner_pid || status=1;; \
	    *) run_step $$step || status=1;; \
	  esac; \
	  if [ $$status != 0 ] && grep -q "^FAIL  .*-build$$" $(1)/summary.txt; then \
	    echo "signoff: stopped, a build step made no layout"; break; \
	  fi; \
	done; \
	grep -h "^SIGNOFF " $(1)/*-signoff.log | tee -a $(1)/summary.txt; \
	exit $$status
endef

signoff:
	$(MAKE) --no-print-directory signoff-grade-run GRADE=133

.PHONY: signoff-grade-run
signoff-grade-run:
	$(call signoff_run,$(SIGNOFF_RUN),$(SIGNOFF_STEPS_133))

# Release 1.3.2: both levels of the 8.5 ns grade, the thermal peak ECO with the top's repairs, and their checks
SIGNOFF_RUN_1_3_2 = $(PROJECT_ROOT)/build/signoff_run_1_3_2
.PHONY: signoff-release-1.3.2
signoff-release-1.3.2:
	$(call signoff_run,$(SIGNOFF_RUN_1_3_2),$(SIGNOFF_STEPS_1_3_2))

# Group: placement with its floorplan and chain checks, to GDS, the post-route repair, on the
# grade the antenna ECO, and the chains again on the shipped layout
signoff-group-build:
	$(MAKE) -j1 --no-print-directory group-check-floorplan
	$(MAKE) -j1 --no-print-directory group-final
	$(MAKE) -j1 --no-print-directory group-eco
	$(if $(filter 133,$(GRADE)),$(MAKE) -j1 --no-print-directory group-antenna-eco)
	$(MAKE) -j1 --no-print-directory group-check-final-chains

signoff-group-signoff:
	signoff run $(GROUP_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out $(GROUP_SIGNOFF_OUT)

signoff-group-final-views:
	$(MAKE) -j1 --no-print-directory group-final-views

# Top: from the routed group's views to GDS, the post-route repair, on the grade the antenna
# ECO and the scan enable hold repair, and the chains on the shipped layout
signoff-top-build:
	$(MAKE) -j1 --no-print-directory top-place
	$(MAKE) -j1 --no-print-directory top-final
	$(MAKE) -j1 --no-print-directory top-eco
	$(if $(filter 133,$(GRADE)),$(MAKE) -j1 --no-print-directory top-antenna-eco)
	$(if $(filter 133,$(GRADE)),$(MAKE) -j1 --no-print-directory top-scan-hold)
	CHAIN_ODB=$(TOP_FINAL_RESULTS)/6_final.odb CHAIN_LIST="$(TOP_CHAINS)" CHAIN_BLOCKS="$(TOP_CHAIN_BLOCKS)" \
	  CHAIN_MAX=$(SCAN_CHAIN_MAX) openroad -no_init -exit -threads 1 \
	  $(PROJECT_ROOT)/scripts/check_scan_chains.tcl

# The grade's top, or without GRADE release 1.2's top: the ECO's starting point, which
# release 1.3.2's run builds but does not sign off. It has neither of the top's RTL repairs, and
# this run checks that base, not a release.
signoff-top-signoff:
	signoff run $(TOP_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out $(TOP_SIGNOFF_OUT)

# The ECO's patched sources, which the grade's levels read
signoff-sources:
	$(MAKE) -j1 --no-print-directory eco-peak-sources

# Thermal peak ECO: the patched sources and their synthesis, the edit of release 1.2's
# routed top, the scan enable hold repair, and the chains on the shipped layout
signoff-peak-build:
	$(MAKE) -j1 --no-print-directory eco-peak
	$(MAKE) -j1 --no-print-directory top-scan-hold
	CHAIN_ODB=$(SCAN_HOLD_RESULTS)/6_final.odb CHAIN_LIST="$(TOP_CHAINS)" CHAIN_BLOCKS="$(TOP_CHAIN_BLOCKS)" \
	  CHAIN_MAX=$(SCAN_CHAIN_MAX) openroad -no_init -exit -threads 1 \
	  $(PROJECT_ROOT)/scripts/check_scan_chains.tcl

signoff-peak-signoff:
	signoff run signoff/pgc_top_$(PEAK_NAME).toml -j $(SIGNOFF_CORES) --record \
	  --out build/signoff/pgc_top_$(PEAK_NAME)

# The project's layout checks and flat timing, then the netlist simulations
signoff-project-checks:
	$(MAKE) -k -j1 --no-print-directory checks checks-flat

signoff-project-sims:
	$(MAKE) -k -j1 --no-print-directory scan-shift-group scan-shift-top \
	  xcheck-group XCHECK_GROUP_NETLIST=$(GROUP_ECO_RESULTS)/6_final.v \
	  xcheck-top XCHECK_TOP_NETLIST=$(SHIP_TOP_RESULTS)/6_final.v
