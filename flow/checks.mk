# Layout checks and flat timing, included by the root Makefile

CHECKS_OUT = $(PROJECT_ROOT)/build/checks
CHECKS_THREADS = 4
CHECKS_SCRIPTS = $(PROJECT_ROOT)/scripts
CHECKS_OPENROAD = openroad -no_init -exit -threads $(CHECKS_THREADS)
CHECKS_STA = sta -no_splash -exit
CHECKS_KIT_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

# Stage of the layouts under check
# final reads the routed databases with their extracted SPEF. placed reads the placed databases
# with parasitics estimated from placement and ideal clocks, and its figures are estimates.
CHECK_STAGE ?= final
CHECKS_STAGE_OUT = $(CHECKS_OUT)/$(CHECK_STAGE)

ifeq ($(CHECK_STAGE),placed)
CHECK_GROUP_ODB ?= $(GROUP_RESULTS)/3_place.odb
CHECK_TOP_ODB ?= $(TOP_RESULTS)/3_place.odb
CHECK_GROUP_NETLIST ?= $(CHECKS_STAGE_OUT)/pgc_group.v
CHECK_TOP_NETLIST ?= $(CHECKS_STAGE_OUT)/pgc_top.v
CHECK_PARASITICS = placement
FLAT_CLOCKS = ideal
else
CHECK_GROUP_ODB ?= $(GROUP_ECO_RESULTS)/6_final.odb
CHECK_TOP_ODB ?= $(SHIP_TOP_RESULTS)/6_final.odb
CHECK_GROUP_NETLIST ?= $(CHECKS_STAGE_OUT)/pgc_group.v
CHECK_TOP_NETLIST ?= $(CHECKS_STAGE_OUT)/pgc_top.v
CHECK_PARASITICS = spef
FLAT_CLOCKS = propagated
endif

# Extracted parasitics, one file per corner, from the sign-off runs of both levels
CHECK_GROUP_SPEF_slow ?= $(PROJECT_ROOT)/$(GROUP_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
CHECK_GROUP_SPEF_typ ?= $(PROJECT_ROOT)/$(GROUP_SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
CHECK_GROUP_SPEF_fast ?= $(PROJECT_ROOT)/$(GROUP_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
CHECK_TOP_SPEF_slow ?= $(SHIP_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
CHECK_TOP_SPEF_typ ?= $(SHIP_TOP_SIGNOFF)/parasitics/typ_1p20V_25C.spef
CHECK_TOP_SPEF_fast ?= $(SHIP_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

# Flat timing reads SPEF at both stages: at placed, one estimate serves both corners
ifeq ($(CHECK_STAGE),placed)
FLAT_GROUP_SPEF_slow ?= $(CHECKS_STAGE_OUT)/pgc_group.spef
FLAT_GROUP_SPEF_fast ?= $(CHECKS_STAGE_OUT)/pgc_group.spef
FLAT_TOP_SPEF_slow ?= $(CHECKS_STAGE_OUT)/pgc_top.spef
FLAT_TOP_SPEF_fast ?= $(CHECKS_STAGE_OUT)/pgc_top.spef
else
FLAT_GROUP_SPEF_slow ?= $(CHECK_GROUP_SPEF_slow)
FLAT_GROUP_SPEF_fast ?= $(CHECK_GROUP_SPEF_fast)
FLAT_TOP_SPEF_slow ?= $(CHECK_TOP_SPEF_slow)
FLAT_TOP_SPEF_fast ?= $(CHECK_TOP_SPEF_fast)
endif

GROUP_POWER_FILE = $(CHECKS_STAGE_OUT)/pgc_group_power.txt
CHECKS_BANNER = ^(OpenROAD [0-9]|Features included|This program is licensed|Components of this program|\[INFO ORD-0030\])

# Run a check, keep its log and pass its exit status on
# $(1) log name, $(2) command
define run_check
	@mkdir -p $(CHECKS_STAGE_OUT)
	@echo "== $(1)"
	@$(2) > $(CHECKS_STAGE_OUT)/$(1).log 2>&1; status=$$?; \
	  grep -v -E '$(CHECKS_BANNER)' $(CHECKS_STAGE_OUT)/$(1).log; exit $$status
endef

# Commands of the checks
# $(1) corner, and for the sensor's timing $(2) mode
LAYOUT_CHECK = $(CHECKS_OPENROAD) $(CHECKS_SCRIPTS)/final_checks.tcl
PARASITICS_ENV = CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_RC_FILE=$(PLATFORM_DIR)/setRC.tcl
SENSOR_TIMING = CHECK_ODB=$(CHECK_TOP_ODB) CHECK_CORNER=$(1) CHECK_MODE=$(2) $(PARASITICS_ENV) CHECK_SPEF=$(CHECK_TOP_SPEF_$(1)) \
  CHECK_GROUP_LIB=$(GROUP_VIEWS)/pgc_group_$(1).lib $(CHECKS_OPENROAD) $(CHECKS_SCRIPTS)/sensor_timing.tcl
SENSOR_IR = CHECK_ODB=$(CHECK_TOP_ODB) $(PARASITICS_ENV) CHECK_SPEF=$(CHECK_TOP_SPEF_typ) \
  CHECK_GROUP_LIB=$(GROUP_VIEWS)/pgc_group_typ.lib CHECK_GROUP_POWER=$(GROUP_POWER_FILE) \
  $(CHECKS_OPENROAD) $(CHECKS_SCRIPTS)/sensor_ir.tcl
FLAT_TIMING = FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_GROUP_NETLIST=$(CHECK_GROUP_NETLIST) \
  FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_OUT=$(CHECKS_STAGE_OUT)/flat FLAT_CORNER=$(1) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) FLAT_GROUP_SPEF=$(FLAT_GROUP_SPEF_$(1)) \
  $(CHECKS_STA) $(CHECKS_SCRIPTS)/flat_timing.tcl

# Clock report of pat_clk, $(1) corner, $(2) output folder
# Any stage's database can be given, such as CHECK_GROUP_ODB=.../4_cts.odb with CHECK_STAGE=placed
# right after CTS, which estimates the parasitics from placement.
CLOCK_OUT = $(CHECKS_STAGE_OUT)/clock
CLOCK_LEVEL_ENV = CLOCK_CORNER=$(1) CLOCK_OUT=$(2) $(PARASITICS_ENV:CHECK_%=CLOCK_%)
CLOCK_GROUP = CLOCK_ODB=$(CHECK_GROUP_ODB) CLOCK_SPEF=$(CHECK_GROUP_SPEF_$(1)) $(CLOCK_LEVEL_ENV) \
  $(CHECKS_OPENROAD) $(CHECKS_SCRIPTS)/clock_report.tcl
CLOCK_TOP = CLOCK_ODB=$(CHECK_TOP_ODB) CLOCK_SPEF=$(CHECK_TOP_SPEF_$(1)) CLOCK_GROUP_LIB=$(GROUP_VIEWS)/pgc_group_$(1).lib \
  $(CLOCK_LEVEL_ENV) $(CHECKS_OPENROAD) $(CHECKS_SCRIPTS)/clock_report.tcl
CLOCK_FLAT = CLOCK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CLOCK_GROUP_NETLIST=$(CHECK_GROUP_NETLIST) \
  CLOCK_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) CLOCK_GROUP_SPEF=$(FLAT_GROUP_SPEF_$(1)) CLOCK_CORNER=$(1) CLOCK_OUT=$(2) \
  $(CHECKS_STA) $(CHECKS_SCRIPTS)/clock_report.tcl

SENSOR_RUNS = func-slow func-fast shift-slow shift-fast
FLAT_RUNS = func-slow shift-slow func-fast shift-fast
CLOCK_RUNS = $(foreach level,group top flat,$(level)-slow $(level)-fast)

.PHONY: checks checks-group checks-group-layout checks-group-power checks-top checks-top-layout \
  checks-sensor-ir checks-flat checks-placed checks-placed-views checks-selftest checks-selftest-flat \
  checks-clock-group checks-clock-top checks-clock-flat checks-selftest-clock \
  $(addprefix checks-sensor-timing-,$(SENSOR_RUNS)) $(addprefix checks-flat-,$(FLAT_RUNS)) \
  $(addprefix checks-clock-,$(CLOCK_RUNS))

# Each check runs with 4 threads, so the checks of one target run one after another.
.NOTPARALLEL: checks checks-group checks-top checks-flat checks-placed checks-selftest checks-selftest-flat \
  checks-clock-group checks-clock-top checks-clock-flat checks-selftest-clock

checks: checks-group checks-top

# Group: layout, and its power for the top's IR drop
checks-group: checks-group-layout checks-group-power

checks-group-layout: platform
	$(call run_check,group_layout,CHECK_ODB=$(CHECK_GROUP_ODB) $(LAYOUT_CHECK))

checks-group-power: platform
	$(call run_check,group_power,CHECK_ODB=$(CHECK_GROUP_ODB) $(PARASITICS_ENV) \
	  CHECK_SPEF=$(CHECK_GROUP_SPEF_typ) CHECK_POWER_OUT=$(GROUP_POWER_FILE) \
	  $(CHECKS_OPENROAD) $(CHECKS_SCRIPTS)/sensor_ir.tcl)

# Top: layout, the sensor's interface at both corners in both modes and the sensor's IR drop
# The IR drop takes each group's power from the group's own layout.
checks-top: checks-top-layout $(addprefix checks-sensor-timing-,$(SENSOR_RUNS)) checks-sensor-ir

checks-top-layout: platform
	$(call run_check,top_layout,CHECK_ODB=$(CHECK_TOP_ODB) $(LAYOUT_CHECK))

$(addprefix checks-sensor-timing-,$(SENSOR_RUNS)): checks-sensor-timing-%: platform
	$(call run_check,sensor_timing_$(subst -,_,$*),$(call SENSOR_TIMING,$(word 2,$(subst -, ,$*)),$(word 1,$(subst -, ,$*))))

checks-sensor-ir: platform checks-group-power
	$(call run_check,sensor_ir,CHECK_OUT=$(CHECKS_STAGE_OUT)/ir $(SENSOR_IR))

# Clock report of each level and of the flat design, at both corners
# Before CTS there is no tree to report, so the placed stage leaves the reports out of checks.
checks-clock-group: checks-clock-group-slow checks-clock-group-fast
checks-clock-top: checks-clock-top-slow checks-clock-top-fast
checks-clock-flat: checks-clock-flat-slow checks-clock-flat-fast

ifneq ($(CHECK_STAGE),placed)
checks-group: checks-clock-group
checks-top: checks-clock-top
checks-flat: checks-clock-flat
endif

$(addprefix checks-clock-group-,slow fast): checks-clock-group-%: platform
	$(call run_check,clock_group_$*,$(call CLOCK_GROUP,$*,$(CLOCK_OUT)))

$(addprefix checks-clock-top-,slow fast): checks-clock-top-%: platform
	$(call run_check,clock_top_$*,$(call CLOCK_TOP,$*,$(CLOCK_OUT)))

$(addprefix checks-clock-flat-,slow fast): checks-clock-flat-%: $(CHECK_GROUP_NETLIST) $(CHECK_TOP_NETLIST)
	$(call run_check,clock_flat_$*,$(call CLOCK_FLAT,$*,$(CLOCK_OUT)))

# Flat timing: setup at slow and hold at fast, in both modes
checks-flat: $(addprefix checks-flat-,$(FLAT_RUNS))

$(addprefix checks-flat-,$(FLAT_RUNS)): checks-flat-%: $(CHECK_GROUP_NETLIST) $(CHECK_TOP_NETLIST)
	$(call run_check,flat_$(subst -,_,$*),FLAT_MODE=$(word 1,$(subst -, ,$*)) \
	  $(call FLAT_TIMING,$(word 2,$(subst -, ,$*))))

# Write the final netlists from the databases
# The flow's 6_final.v leaves out physical-only cells, the antenna diodes among them, but the
# extracted SPEF runs some nets through a diode's pin, and the loads beyond it would read no wire.
ifneq ($(CHECK_STAGE),placed)
$(CHECKS_STAGE_OUT)/pgc_group.v: $(CHECK_GROUP_ODB)
	@mkdir -p $(@D)
	echo 'write_verilog $@' | $(CHECKS_OPENROAD) -db $< /dev/stdin > $@.log 2>&1

$(CHECKS_STAGE_OUT)/pgc_top.v: $(CHECK_TOP_ODB)
	@mkdir -p $(@D)
	echo 'write_verilog $@' | $(CHECKS_OPENROAD) -db $< /dev/stdin > $@.log 2>&1
endif

# Placed netlists and estimated parasitics for the placed stage
PLACED_LIBS = $(CHECKS_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIB)

checks-placed-views: platform
	mkdir -p $(CHECKS_STAGE_OUT)
	VIEW_ODB=$(CHECK_GROUP_ODB) VIEW_LIBS="$(PLACED_LIBS)" VIEW_RC_FILE=$(PLATFORM_DIR)/setRC.tcl \
	  VIEW_NETLIST=$(CHECK_GROUP_NETLIST) VIEW_SPEF=$(FLAT_GROUP_SPEF_slow) \
	  $(CHECKS_OPENROAD) -log $(CHECKS_STAGE_OUT)/pgc_group_views.log $(CHECKS_SCRIPTS)/checks_placed_views.tcl
	VIEW_ODB=$(CHECK_TOP_ODB) \
	  VIEW_LIBS="$(PLACED_LIBS) $(PROJECT_ROOT)/views/thermal_sensor_slow.lib $(GROUP_VIEWS)/pgc_group_slow.lib" \
	  VIEW_RC_FILE=$(PLATFORM_DIR)/setRC.tcl VIEW_NETLIST=$(CHECK_TOP_NETLIST) VIEW_SPEF=$(FLAT_TOP_SPEF_slow) \
	  $(CHECKS_OPENROAD) -log $(CHECKS_STAGE_OUT)/pgc_top_views.log $(CHECKS_SCRIPTS)/checks_placed_views.tcl

# Every check on the placed databases
# -k runs them all, so one failure still shows the others' figures.
checks-placed:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECK_STAGE=placed checks-placed-views
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k CHECK_STAGE=placed checks checks-flat

# Self-test: each check must fail on a bad input
# Layout faults edit the database in the check's own session. The other cases tighten a limit or
# take an input away. Each case must exit non-zero with its own FAIL line.
# $(1) case name, $(2) command, $(3) start of the FAIL line
SELFTEST_OUT = $(CHECKS_STAGE_OUT)/selftest

define expect_fail
	@mkdir -p $(SELFTEST_OUT)
	@echo "== self-test $(1)"
	@if $(2) > $(SELFTEST_OUT)/$(1).log 2>&1; then echo "  passed, but must fail"; exit 1; fi; \
	  grep -q '^FAIL  $(3)' $(SELFTEST_OUT)/$(1).log || { echo "  failed without 'FAIL  $(3)'"; exit 1; }; \
	  grep -E '^(FAIL|fault:)' $(SELFTEST_OUT)/$(1).log | sed 's/^/  /'
endef

checks-selftest: platform checks-group-power checks-selftest-flat checks-selftest-clock
	$(call expect_fail,utilization,CHECK_UTILIZATION_TARGET=70 CHECK_ODB=$(CHECK_GROUP_ODB) $(LAYOUT_CHECK),utilization)
	$(call expect_fail,group_top_metal2,CHECK_FAULT=top_metal2 CHECK_ODB=$(CHECK_GROUP_ODB) $(LAYOUT_CHECK),no TopMetal2 in the group)
	$(call expect_fail,channel,CHECK_FAULT=channel CHECK_ODB=$(CHECK_TOP_ODB) $(LAYOUT_CHECK),channel south of u_group0)
	$(call expect_fail,halo_cell,CHECK_FAULT=halo_cell CHECK_ODB=$(CHECK_TOP_ODB) $(LAYOUT_CHECK),no cell within)
	$(call expect_fail,sensor_wire,CHECK_FAULT=sensor_wire CHECK_ODB=$(CHECK_TOP_ODB) $(LAYOUT_CHECK),no signal wire over the sensor.* [1-9][0-9]* found)
	$(call expect_fail,sensor_strap,CHECK_FAULT=sensor_strap CHECK_ODB=$(CHECK_TOP_ODB) $(LAYOUT_CHECK),no supply wire over the sensor)
	$(call expect_fail,top_metal2,CHECK_FAULT=top_metal2 CHECK_ODB=$(CHECK_TOP_ODB) $(LAYOUT_CHECK),TopMetal2 keeps)
	$(call expect_fail,sensor_slack,CHECK_SLACK_LIMIT=8.0 $(call SENSOR_TIMING,slow,func),u_sensor CODE)
	$(call expect_fail,sensor_ir,CHECK_IR_LIMIT_PCT=0.01 CHECK_OUT=$(SELFTEST_OUT)/ir $(SENSOR_IR),u_sensor/VDD drop)
	@echo "checks-selftest: every check failed on its bad input"

# Flat timing's own cases
# flat_parasitics drops the first net of the top's SPEF.
FLAT_CUT_SPEF = $(SELFTEST_OUT)/pgc_top_cut.spef

checks-selftest-flat: $(CHECK_GROUP_NETLIST) $(CHECK_TOP_NETLIST)
	$(call expect_fail,flat_slack,FLAT_SLACK_LIMIT=30.0 FLAT_MODE=shift $(call FLAT_TIMING,slow),setup WNS)
	$(call expect_fail,flat_inputs,FLAT_ROOT=$(SELFTEST_OUT)/empty FLAT_MODE=func $(call FLAT_TIMING,slow),.*input files readable)
	awk '/^\*D_NET/ && !cut {skip = 1; cut = 1} !skip; /^\*END/ {skip = 0}' $(FLAT_TOP_SPEF_slow) > $(FLAT_CUT_SPEF)
	$(call expect_fail,flat_parasitics,FLAT_MODE=func \
	  $(subst $(FLAT_TOP_SPEF_slow),$(FLAT_CUT_SPEF),$(call FLAT_TIMING,slow)),parasitics on every loaded net)

# Clock report's own cases
# clock_pin and clock_sram disconnect a clock pin in the group's database, clock_parasitics
# drops the pat_clk port's net from the group's SPEF, and clock_constraints reads an SDC with
# no clock of that name, at the period of the grade's pat_clk.
CLOCK_CUT_SPEF = $(SELFTEST_OUT)/pgc_group_clock_cut.spef
CLOCK_EMPTY_SDC = $(SELFTEST_OUT)/no_clock.sdc
CLOCK_EMPTY_PERIOD = $(shell sed -n 's/^create_clock -name pat_clk -period \([0-9.]*\) .*/\1/p' \
  $(PROJECT_ROOT)/constraints/pgc_group$(GRADE_SUFFIX)_func.sdc)
CLOCK_PIN_FAIL = [0-9]* clock pins of registers.* without: [^ )]

checks-selftest-clock: platform
	$(call expect_fail,clock_pin,CLOCK_FAULT=clock_pin $(call CLOCK_GROUP,slow,$(SELFTEST_OUT)/clock),$(CLOCK_PIN_FAIL))
	$(call expect_fail,clock_sram,CLOCK_FAULT=sram_clock $(call CLOCK_GROUP,fast,$(SELFTEST_OUT)/clock),group srams on pat_clk: 1, exactly 2)
	$(call expect_fail,clock_inputs,$(subst $(CHECK_TOP_SPEF_fast),$(SELFTEST_OUT)/missing.spef,$(call CLOCK_TOP,fast,$(SELFTEST_OUT)/clock)),.*input files readable)
	@mkdir -p $(SELFTEST_OUT)
	awk '/^\*[0-9]+ pat_clk$$/ {id = $$1} /^\*D_NET/ {skip = ($$2 == id)} !skip; /^\*END/ {skip = 0}' \
	  $(CHECK_GROUP_SPEF_slow) > $(CLOCK_CUT_SPEF)
	$(call expect_fail,clock_parasitics,$(subst $(CHECK_GROUP_SPEF_slow),$(CLOCK_CUT_SPEF),$(call CLOCK_GROUP,slow,$(SELFTEST_OUT)/clock)),parasitics on every net of the tree)
	echo 'create_clock -name other_clk -period $(CLOCK_EMPTY_PERIOD) [get_ports pat_clk]' > $(CLOCK_EMPTY_SDC)
	$(call expect_fail,clock_constraints,CLOCK_SDC=$(CLOCK_EMPTY_SDC) $(call CLOCK_GROUP,slow,$(SELFTEST_OUT)/clock),clock pat_clk defined)
	@echo "checks-selftest-clock: every case failed on its bad input"
