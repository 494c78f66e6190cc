# Hand-off views of both levels, included by the root Makefile

HANDOFF_OUT ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_THREADS = 4
HANDOFF_OPENROAD = openroad -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_STA = sta -no_splash -exit
HANDOFF_SCRIPTS = $(PROJECT_ROOT)/scripts
HANDOFF_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Inputs: the final layouts, the group's views and sign-off's parasitics
HANDOFF_GROUP_RESULTS ?= $(GROUP_ECO_RESULTS)
HANDOFF_GROUP_VIEWS ?= $(GROUP_VIEWS)
HANDOFF_GROUP_LEF ?= $(GROUP_LEF)
HANDOFF_TOP_RESULTS ?= $(SHIP_TOP_RESULTS)
HANDOFF_GROUP_SPEF ?= $(PROJECT_ROOT)/$(GROUP_SIGNOFF_OUT)/parasitics
HANDOFF_TOP_SPEF ?= $(SHIP_TOP_SIGNOFF)/parasitics
# The target that writes the group's views into HANDOFF_GROUP_VIEWS, or empty to take them as
# they are
HANDOFF_GROUP_VIEWS_TARGET ?= group-final-views

HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_SPEF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
spef_corner = $(filter $(1)_%,$(HANDOFF_SPEF_CORNERS))

# Libraries of each corner
# The group's views are written with the run-time copy of the platform, as
# flow/pgc_group/views.mk reads it, so their check reads that copy too. The copy holds the
# kit's cell Liberty (flow/common.mk), which the top's view and every other session read.
HANDOFF_SRAM_LIB_slow = $(SRAM_SLOW_LIB)
HANDOFF_SRAM_LIB_typ = $(SRAM_TYP_LIB)
HANDOFF_SRAM_LIB_fast = $(SRAM_FAST_LIB)
handoff_cell_lib = $(HANDOFF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(call spef_corner,$(1)).lib
HANDOFF_TOP_LIBS = $(call handoff_cell_lib,$(1)) $(HANDOFF_SRAM_LIB_$(1)) \
  $(PROJECT_ROOT)/views/thermal_sensor_$(1).lib $(HANDOFF_OUT)/lib/pgc_group_$(1).lib
HANDOFF_GROUP_LIBS = $(call handoff_cell_lib,$(1)) $(HANDOFF_SRAM_LIB_$(1))

# Early views
# A cell pin's capacitance has a range, and timing takes its low end on early paths. A
# view holds one table for each arc, written from the late path, so its earliest
# clock-to-output was up to 0.044 ns late at the fast corner and 0.074 ns at the slow one.
# Each level therefore also gets an early view of each corner, for read_liberty -min. It
# is the view itself with its output pins taken from a second session, whose cell Liberty
# holds every range at its low end. Inputs keep the view's arcs, since their hold checks
# take the clock's late path.
HANDOFF_EARLY = $(HANDOFF_OUT)/early
handoff_early_cell_lib = $(HANDOFF_EARLY)/sg13g2_stdcell_$(call spef_corner,$(1))_early.lib
HANDOFF_EARLY_LIBS = $(call handoff_early_cell_lib,$(2)) $(HANDOFF_SRAM_LIB_$(2)) \
  $(if $(filter pgc_top,$(1)),$(PROJECT_ROOT)/views/thermal_sensor_$(2).lib $(HANDOFF_OUT)/lib/pgc_group_$(2)_early.lib)

HANDOFF_BANNER = ^(OpenROAD [0-9]|Features included|This program is licensed|Components of this program|\[INFO ORD-0030\])

# Run one step, keep its log and pass its exit status on
# $(1) log name, $(2) command
define handoff_step
	@mkdir -p $(HANDOFF_OUT)/logs
	@echo "== $(1)"
	@$(2) > $(HANDOFF_OUT)/logs/$(1).log 2>&1; status=$$?; \
	  grep -v -E '$(HANDOFF_BANNER)' $(HANDOFF_OUT)/logs/$(1).log | grep -E '^(PASS|FAIL|CHECK|NETLIST|SCAN|note|scan_shift: (chain|[0-9]+ of))|^  '; \
	  exit $$status
endef

# Commands of the checks, whose inputs the self-test replaces
# $(1) level, $(2) abstract
HANDOFF_LEF_CHECK = LEF_NAME=$(1) LEF_FILE=$(2) \
  LEF_ODB=$(if $(filter pgc_top,$(1)),$(HANDOFF_TOP_RESULTS),$(HANDOFF_GROUP_RESULTS))/6_final.odb \
  LEF_POWER_LAYER=$(if $(filter pgc_top,$(1)),TopMetal2,TopMetal1) \
  LEF_SYMMETRY="$(if $(filter pgc_top,$(1)),none,X Y)" \
  LEF_OBS_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1$(if $(filter pgc_top,$(1)), TopMetal2)" \
  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_check_lef.tcl
# $(1) level, $(2) corner, $(3) view, $(4) work folder
HANDOFF_LIB_ENV = LIB_NAME=$(1) LIB_CORNER=$(2) LIB_VIEW=$(3) LIB_WORK=$(4)
HANDOFF_LIB_LAYOUT = $(HANDOFF_LIB_ENV) LIB_ROLE=layout \
  LIB_ODB=$(if $(filter pgc_top,$(1)),$(HANDOFF_TOP_RESULTS),$(HANDOFF_GROUP_RESULTS))/6_final.odb \
  LIB_SPEF=$(HANDOFF_OUT)/spef/$(1)_$(call spef_corner,$(2)).spef \
  LIB_LIBS="$(if $(filter pgc_top,$(1)),$(call HANDOFF_TOP_LIBS,$(2)),$(GROUP_VIEW_LIBS_$(2)))" \
  LIB_MIN_LIBS=$(if $(filter pgc_top,$(1)),$(HANDOFF_OUT)/lib/pgc_group_$(2)_early.lib,none) \
  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_check_lib.tcl
# $(5), if given, replaces the early view
HANDOFF_LIB_MODEL = $(HANDOFF_LIB_ENV) LIB_ROLE=model \
  LIB_EARLY_VIEW=$(or $(5),$(HANDOFF_OUT)/lib/$(1)_$(2)_early.lib) \
  $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/handoff_check_lib.tcl
# $(1) level, $(2) mode, $(3) role, $(4) SDC
HANDOFF_SDC = SDC_ROLE=$(3) SDC_NAME=$(1) SDC_MODE=$(2) SDC_OUT=$(4) \
  SDC_ODB=$(if $(filter pgc_top,$(1)),$(HANDOFF_TOP_RESULTS),$(HANDOFF_GROUP_RESULTS))/6_final.odb \
  SDC_SPEF=$(HANDOFF_OUT)/spef/$(1)_slow_1p08V_125C.spef \
  SDC_LIBS="$(if $(filter pgc_top,$(1)),$(call HANDOFF_TOP_LIBS,slow),$(call HANDOFF_GROUP_LIBS,slow))" \
  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_sdc.tcl
# $(1) GDS, $(2) DEF
HANDOFF_SRAM_GDS = $(SRAM_MACRO)=$(SRAM_GDS)
HANDOFF_GDS_TOP = $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/handoff_check_gds.py --gds $(1) --top-cell pgc_top --def $(2) \
  --lef $(HANDOFF_OUT)/lef/pgc_group.lef --lef $(SRAM_LEF) --lef $(PROJECT_ROOT)/views/thermal_sensor.lef \
  --child pgc_group=$(HANDOFF_OUT)/gds/pgc_group.gds --child $(HANDOFF_SRAM_GDS) --black-box thermal_sensor
HANDOFF_GDS_GROUP = $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/handoff_check_gds.py --gds $(1) --top-cell pgc_group --def $(2) \
  --lef $(SRAM_LEF) --child $(HANDOFF_SRAM_GDS)
# $(1) netlist
HANDOFF_NETLIST_STA = NETLIST_FILE=$(1) $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/handoff_check_netlist.tcl
HANDOFF_CELLS = $(HANDOFF_OUT)/sims/cells/sg13g2_stdcell_qdelay.v
# The flat netlist holds the group's module, so the group netlist that the bench asks for is an
# empty file.
HANDOFF_SCAN_SHIFT = python3 $(PROJECT_ROOT)/tb/scan/run_scan_shift.py top --netlist $(1) \
  --group-netlist $(HANDOFF_OUT)/netlist/no_group.v --cells $(HANDOFF_CELLS) --out $(2)
# $(1) level, $(2) SPEF
HANDOFF_SPEF_CHECK = ( head -20 $(2) | grep -q "^\*DESIGN \"$(1)\"" && \
  grep -q '^\*D_NET' $(2) && echo "PASS  $(2) holds the parasitics of $(1)" || \
  { echo "FAIL  $(2) holds no parasitics of $(1)"; exit 1; } )

.PHONY: handoff handoff-spef handoff-gds handoff-lef-group handoff-group-views handoff-top-views \
  handoff-lef handoff-lib handoff-sdc handoff-netlist handoff-selftest

HANDOFF_LIB_RUNS = $(foreach level,pgc_group pgc_top,$(addprefix $(level)-,$(HANDOFF_CORNERS)))
HANDOFF_SDC_RUNS = $(foreach level,pgc_group pgc_top,$(addprefix $(level)-,$(HANDOFF_MODES)))
.NOTPARALLEL: handoff-top-views handoff-lib handoff-sdc

# Every step runs, and the summary lists each step's verdict.
# make handoff writes the 133 MHz grade's views, and make handoff-release-1.3.2 release 1.3.2's
ifeq ($(GRADE),)
handoff:
	$(MAKE) --no-print-directory handoff-run GRADE=133

.PHONY: handoff-release-1.3.2
handoff-release-1.3.2:
	$(MAKE) --no-print-directory handoff-run
else
handoff: handoff-run
endif

.PHONY: handoff-run
handoff-run:
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)
	git rev-parse --short HEAD > $(HANDOFF_OUT)/commit.txt
	status=0; \
	for step in spef group-views top-views gds lef lib sdc netlist; do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -j1 -k handoff-$$step; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$verdict  handoff-$$step, $$(( $$(date +%s) - start )) s" >> $(HANDOFF_OUT)/summary.txt; \
	done; \
	echo "handoff of $$(cat $(HANDOFF_OUT)/commit.txt) in $(HANDOFF_OUT):"; cat $(HANDOFF_OUT)/summary.txt; \
	exit $$status

# Parasitics of each level at each extraction corner
handoff-spef:
	mkdir -p $(HANDOFF_OUT)/spef
	for corner in $(HANDOFF_SPEF_CORNERS); do \
	  cp $(HANDOFF_GROUP_SPEF)/$$corner.spef $(HANDOFF_OUT)/spef/pgc_group_$$corner.spef && \
	  cp $(HANDOFF_TOP_SPEF)/$$corner.spef $(HANDOFF_OUT)/spef/pgc_top_$$corner.spef || exit 1; \
	done
	$(call handoff_step,spef,for corner in $(HANDOFF_SPEF_CORNERS); do \
	  for level in pgc_group pgc_top; do \
	    $(call HANDOFF_SPEF_CHECK,$$level,$(HANDOFF_OUT)/spef/$${level}_$$corner.spef) || exit 1; \
	  done; done)

# Group: its abstract and Liberty from its own target
handoff-lef-group:
	mkdir -p $(HANDOFF_OUT)/lef
	cp $(HANDOFF_GROUP_LEF) $(HANDOFF_OUT)/lef/pgc_group.lef

handoff-group-views:
	$(if $(HANDOFF_GROUP_VIEWS_TARGET),$(MAKE) --no-print-directory -j1 $(HANDOFF_GROUP_VIEWS_TARGET))
	$(MAKE) --no-print-directory handoff-lef-group
	mkdir -p $(HANDOFF_OUT)/lib
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_GROUP_VIEWS)/pgc_group_$$corner.lib $(HANDOFF_OUT)/lib/ || exit 1; \
	done
	$(MAKE) --no-print-directory -j1 $(addprefix handoff-early-pgc_group-,$(HANDOFF_CORNERS))

# Top: one session per corner, from the final database, sign-off's parasitics and the group's
# views of that corner; the slow session also writes the abstract
handoff-top-views: $(addprefix handoff-top-views-,$(HANDOFF_CORNERS))

$(addprefix handoff-top-views-,$(HANDOFF_CORNERS)): handoff-top-views-%:
	$(call handoff_step,top_views_$*,VIEW_NAME=pgc_top VIEW_CORNER=$* \
	  VIEW_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb VIEW_SPEF=$(HANDOFF_OUT)/spef/pgc_top_$(call spef_corner,$*).spef \
	  VIEW_SDC=constraints/pgc_top$(GRADE_SUFFIX)_func.sdc VIEW_LIBS="$(call HANDOFF_TOP_LIBS,$*)" VIEW_DIR=$(HANDOFF_OUT)/lib \
	  VIEW_LEF=$(if $(filter slow,$*),$(HANDOFF_OUT)/lef/pgc_top.lef,none) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_write_views.tcl)
	$(MAKE) --no-print-directory -j1 handoff-early-pgc_top-$*

# Early views: $* is the level and the corner
HANDOFF_EARLY_RUNS = $(foreach level,pgc_group pgc_top,$(addprefix $(level)-,$(HANDOFF_CORNERS)))
early_level = $(word 1,$(subst -, ,$(1)))
early_corner = $(word 2,$(subst -, ,$(1)))
$(addprefix handoff-early-,$(HANDOFF_EARLY_RUNS)): handoff-early-%:
	mkdir -p $(HANDOFF_EARLY)
	python3 $(HANDOFF_SCRIPTS)/handoff_early_lib.py cells $(call handoff_cell_lib,$(call early_corner,$*)) \
	  $(call handoff_early_cell_lib,$(call early_corner,$*))
	$(call handoff_step,early_views_$(subst -,_,$*),VIEW_NAME=$(call early_level,$*) VIEW_CORNER=$(call early_corner,$*) \
	  VIEW_ODB=$(if $(filter pgc_top,$(call early_level,$*)),$(HANDOFF_TOP_RESULTS),$(HANDOFF_GROUP_RESULTS))/6_final.odb \
	  VIEW_SPEF=$(HANDOFF_OUT)/spef/$(call early_level,$*)_$(call spef_corner,$(call early_corner,$*)).spef \
	  VIEW_SDC=constraints/$(call early_level,$*)$(GRADE_SUFFIX)_func.sdc \
	  VIEW_LIBS="$(call HANDOFF_EARLY_LIBS,$(call early_level,$*),$(call early_corner,$*))" \
	  VIEW_DIR=$(HANDOFF_EARLY) VIEW_LEF=none $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_write_views.tcl)
	python3 $(HANDOFF_SCRIPTS)/handoff_early_lib.py merge --view $(HANDOFF_OUT)/lib/$(subst -,_,$*).lib \
	  --early $(HANDOFF_EARLY)/$(subst -,_,$*).lib --name $(subst -,_,$*)_early $(HANDOFF_OUT)/lib/$(subst -,_,$*)_early.lib

# Layouts: the group's, and the top's, which the flow has merged with the groups, SRAMs and
# sensor
handoff-gds: handoff-lef-group
	mkdir -p $(HANDOFF_OUT)/gds
	cp $(HANDOFF_GROUP_RESULTS)/6_final.gds $(HANDOFF_OUT)/gds/pgc_group.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_OUT)/gds/pgc_top.gds
	$(call handoff_step,gds_group,$(call HANDOFF_GDS_GROUP,$(HANDOFF_OUT)/gds/pgc_group.gds,$(HANDOFF_GROUP_RESULTS)/6_final.def))
	$(call handoff_step,gds_top,$(call HANDOFF_GDS_TOP,$(HANDOFF_OUT)/gds/pgc_top.gds,$(HANDOFF_TOP_RESULTS)/6_final.def))

# Abstracts against their databases
handoff-lef:
	$(call handoff_step,lef_group,$(call HANDOFF_LEF_CHECK,pgc_group,$(HANDOFF_OUT)/lef/pgc_group.lef))
	$(call handoff_step,lef_top,$(call HANDOFF_LEF_CHECK,pgc_top,$(HANDOFF_OUT)/lef/pgc_top.lef))

# Liberty against the layout's timing at the same corner, every level and corner
handoff-lib: $(addprefix handoff-lib-,$(HANDOFF_LIB_RUNS))

$(addprefix handoff-lib-,$(HANDOFF_LIB_RUNS)): handoff-lib-%:
	$(call handoff_step,lib_$(subst -,_,$*)_layout,$(call HANDOFF_LIB_LAYOUT,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(HANDOFF_OUT)/lib/$(subst -,_,$*).lib,$(HANDOFF_OUT)/checks/lib))
	$(call handoff_step,lib_$(subst -,_,$*),$(call HANDOFF_LIB_MODEL,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(HANDOFF_OUT)/lib/$(subst -,_,$*).lib,$(HANDOFF_OUT)/checks/lib))

# Constraints of each mode, written from the tool's session and timed again
handoff-sdc: $(addprefix handoff-sdc-,$(HANDOFF_SDC_RUNS))

$(addprefix handoff-sdc-,$(HANDOFF_SDC_RUNS)): handoff-sdc-%:
	$(call handoff_step,sdc_$(subst -,_,$*)_write,$(call HANDOFF_SDC,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),write,$(HANDOFF_OUT)/sdc/$(subst -,_,$*).sdc))
	$(call handoff_step,sdc_$(subst -,_,$*),$(call HANDOFF_SDC,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),check,$(HANDOFF_OUT)/sdc/$(subst -,_,$*).sdc))

# Flat netlist: both levels in one file, read by STA and shifted through every chain
# Each level's netlist is written from its final database, because the flow's 6_final.v leaves
# out the antenna diodes, whose pins the extracted SPEF names.
handoff-netlist:
	mkdir -p $(HANDOFF_OUT)/netlist
	echo 'write_verilog $(HANDOFF_OUT)/netlist/pgc_group.v' | $(HANDOFF_OPENROAD) \
	  -db $(HANDOFF_GROUP_RESULTS)/6_final.odb /dev/stdin > $(HANDOFF_OUT)/netlist/pgc_group.log 2>&1
	echo 'write_verilog $(HANDOFF_OUT)/netlist/pgc_top.v' | $(HANDOFF_OPENROAD) \
	  -db $(HANDOFF_TOP_RESULTS)/6_final.odb /dev/stdin > $(HANDOFF_OUT)/netlist/pgc_top.log 2>&1
	$(MAKE) --no-print-directory SIMS_OUT=$(HANDOFF_OUT)/sims $(HANDOFF_CELLS)
	echo "// pgc_group is defined in pgc_top_flat.v" > $(HANDOFF_OUT)/netlist/no_group.v
	$(call handoff_step,netlist_join,python3 $(HANDOFF_SCRIPTS)/handoff_flat_netlist.py \
	  --top $(HANDOFF_OUT)/netlist/pgc_top.v --group $(HANDOFF_OUT)/netlist/pgc_group.v \
	  --out $(HANDOFF_OUT)/netlist/pgc_top_flat.v)
	$(call handoff_step,netlist_sta,$(call HANDOFF_NETLIST_STA,$(HANDOFF_OUT)/netlist/pgc_top_flat.v))
	$(call handoff_step,netlist_scan_shift,$(call HANDOFF_SCAN_SHIFT,$(HANDOFF_OUT)/netlist/pgc_top_flat.v,$(HANDOFF_OUT)/sims/scan_flat))

# Self-test: each check must fail on a bad input and when an input is missing
# It runs on the views of a finished make handoff. Each case must exit non-zero with its own
# FAIL line.
# $(1) case name, $(2) command, $(3) start of the FAIL line
HANDOFF_SELFTEST = $(HANDOFF_OUT)/selftest
HANDOFF_FAULT = python3 $(HANDOFF_SCRIPTS)/handoff_faults.py

define handoff_expect_fail
	@mkdir -p $(HANDOFF_SELFTEST)
	@echo "== self-test $(1)"
	@if $(2) > $(HANDOFF_SELFTEST)/$(1).log 2>&1; then echo "  passed, but must fail"; exit 1; fi; \
	  grep -q -E '^(FAIL  |scan_shift: )$(3)' $(HANDOFF_SELFTEST)/$(1).log || { echo "  failed without '$(3)'"; exit 1; }; \
	  grep -E '^(FAIL|fault:|SCAN FAIL|scan_shift: .*(repeats|missing))' $(HANDOFF_SELFTEST)/$(1).log | sed 's/^/  /'
endef

handoff-selftest:
	@mkdir -p $(HANDOFF_SELFTEST)
	$(HANDOFF_FAULT) lef_pin sts_busy $(HANDOFF_OUT)/lef/pgc_top.lef $(HANDOFF_SELFTEST)/pgc_top_no_pin.lef
	$(call handoff_expect_fail,lef_pin,$(call HANDOFF_LEF_CHECK,pgc_top,$(HANDOFF_SELFTEST)/pgc_top_no_pin.lef),every one of)
	$(call handoff_expect_fail,lef_missing,$(call HANDOFF_LEF_CHECK,pgc_top,$(HANDOFF_SELFTEST)/none.lef),.*input files readable)
	$(HANDOFF_FAULT) lib_setup 'skt_compare[0]' $(HANDOFF_OUT)/lib/pgc_group_slow.lib $(HANDOFF_SELFTEST)/pgc_group_slow.lib
	$(call handoff_expect_fail,lib_setup,$(call HANDOFF_LIB_MODEL,pgc_group,slow,$(HANDOFF_SELFTEST)/pgc_group_slow.lib,$(HANDOFF_OUT)/checks/lib),skt_compare\[0\] setup)
	$(call handoff_expect_fail,lib_missing,$(call HANDOFF_LIB_MODEL,pgc_group,slow,$(HANDOFF_SELFTEST)/none.lib,$(HANDOFF_OUT)/checks/lib),.*input files readable)
	$(HANDOFF_FAULT) lib_output 'skt_drive[0]' $(HANDOFF_OUT)/lib/pgc_group_slow_early.lib $(HANDOFF_SELFTEST)/pgc_group_slow_early.lib
	$(call handoff_expect_fail,lib_early,$(call HANDOFF_LIB_MODEL,pgc_group,slow,$(HANDOFF_OUT)/lib/pgc_group_slow.lib,$(HANDOFF_OUT)/checks/lib,$(HANDOFF_SELFTEST)/pgc_group_slow_early.lib),skt_drive\[0\] early)
	$(call handoff_expect_fail,lib_early_missing,$(call HANDOFF_LIB_MODEL,pgc_group,slow,$(HANDOFF_OUT)/lib/pgc_group_slow.lib,$(HANDOFF_OUT)/checks/lib,$(HANDOFF_SELFTEST)/none.lib),.*input files readable)
	$(HANDOFF_FAULT) lib_tree pat_clk $(HANDOFF_OUT)/lib/pgc_top_slow.lib $(HANDOFF_SELFTEST)/pgc_top_slow.lib
	$(call handoff_expect_fail,lib_tree,$(call HANDOFF_LIB_MODEL,pgc_top,slow,$(HANDOFF_SELFTEST)/pgc_top_slow.lib,$(HANDOFF_OUT)/checks/lib),pat_clk min clock tree path)
	$(HANDOFF_FAULT) netlist_cell sg13g2_buf_1 $(HANDOFF_OUT)/netlist/pgc_top_flat.v $(HANDOFF_SELFTEST)/pgc_top_flat_cell.v
	$(call handoff_expect_fail,netlist_cell,$(call HANDOFF_NETLIST_STA,$(HANDOFF_SELFTEST)/pgc_top_flat_cell.v),.*every one a library cell)
	$(call handoff_expect_fail,netlist_missing,$(call HANDOFF_NETLIST_STA,$(HANDOFF_SELFTEST)/none.v),.*input files readable)
	python3 $(PROJECT_ROOT)/tb/scan/break_chain.py $(HANDOFF_OUT)/netlist/pgc_top_flat.v cut $(HANDOFF_SELFTEST)/pgc_top_flat_cut.v
	$(call handoff_expect_fail,netlist_shift,$(call HANDOFF_SCAN_SHIFT,$(HANDOFF_SELFTEST)/pgc_top_flat_cut.v,$(HANDOFF_SELFTEST)/scan_cut),chain .* repeats the input on no clock)
	$(call handoff_expect_fail,netlist_shift_missing,$(call HANDOFF_SCAN_SHIFT,$(HANDOFF_SELFTEST)/none.v,$(HANDOFF_SELFTEST)/scan_none),missing input)
	$(HANDOFF_FAULT) def_move u_group1 $(HANDOFF_TOP_RESULTS)/6_final.def $(HANDOFF_SELFTEST)/pgc_top_moved.def
	$(call handoff_expect_fail,gds_place,$(call HANDOFF_GDS_TOP,$(HANDOFF_OUT)/gds/pgc_top.gds,$(HANDOFF_SELFTEST)/pgc_top_moved.def),.*lie at their place)
	$(call handoff_expect_fail,gds_merge,$(call HANDOFF_GDS_TOP,$(HANDOFF_OUT)/gds/pgc_group.gds,$(HANDOFF_TOP_RESULTS)/6_final.def),one top cell)
	$(call handoff_expect_fail,gds_missing,$(call HANDOFF_GDS_TOP,$(HANDOFF_SELFTEST)/none.gds,$(HANDOFF_TOP_RESULTS)/6_final.def),inputs readable)
	cp $(HANDOFF_OUT)/sdc/pgc_top_func.timing.tsv $(HANDOFF_SELFTEST)/pgc_top_func_delay.timing.tsv
	$(HANDOFF_FAULT) sdc_delay run_start $(HANDOFF_OUT)/sdc/pgc_top_func.sdc $(HANDOFF_SELFTEST)/pgc_top_func_delay.sdc
	$(call handoff_expect_fail,sdc_delay,$(call HANDOFF_SDC,pgc_top,func,check,$(HANDOFF_SELFTEST)/pgc_top_func_delay.sdc),.*equal the project.s SDC)
	cp $(HANDOFF_OUT)/sdc/pgc_top_func.timing.tsv $(HANDOFF_SELFTEST)/pgc_top_func_source.timing.tsv
	$(HANDOFF_FAULT) sdc_source /opt/signoff/sdc.tcl $(HANDOFF_OUT)/sdc/pgc_top_func.sdc $(HANDOFF_SELFTEST)/pgc_top_func_source.sdc
	$(call handoff_expect_fail,sdc_source,$(call HANDOFF_SDC,pgc_top,func,check,$(HANDOFF_SELFTEST)/pgc_top_func_source.sdc),no file)
	$(call handoff_expect_fail,sdc_missing,$(call HANDOFF_SDC,pgc_top,func,check,$(HANDOFF_SELFTEST)/none.sdc),.*input files readable)
	$(call handoff_expect_fail,spef_design,$(call HANDOFF_SPEF_CHECK,pgc_top,$(HANDOFF_OUT)/spef/pgc_group_slow_1p08V_125C.spef),.*holds no parasitics)
	$(call handoff_expect_fail,spef_missing,$(call HANDOFF_SPEF_CHECK,pgc_top,$(HANDOFF_SELFTEST)/none.spef),.*holds no parasitics)
	@echo "handoff-selftest: every check failed on its bad input and on a missing input"

# Sensor record for the documents, from the logs of make checks-top
# SENSOR_RECORD_RUN names the layouts and the commit that the logs come from.
.PHONY: handoff-sensor-record
handoff-sensor-record:
	test -n "$(SENSOR_RECORD_RUN)" || { echo "handoff-sensor-record: name the run in SENSOR_RECORD_RUN"; exit 1; }
	python3 $(HANDOFF_SCRIPTS)/handoff_sensor_record.py --logs $(CHECKS_STAGE_OUT) \
	  --run "$(SENSOR_RECORD_RUN)" --out $(PROJECT_ROOT)/doc/sensor.rst
