# Scan enable hold repair on the shipped top, included by the root Makefile
#
# The shift SDC times scan_en from its pin, and on both tops it reaches a few scan
# multiplexers near the pin with little hold slack at the fast corner. The stage gives those
# branches a delay cell (flow/scan_hold.tcl) on the layout that the top's build ends with:
# the antenna ECO's on the grade (variant antenna), the thermal peak ECO's on release 1.2's
# top (variant thermal_peak). Its result, variant scan_hold, is the shipped top.

SCAN_HOLD_FROM = $(if $(filter 133,$(GRADE)),antenna,$(PEAK_NAME))
SCAN_HOLD_SOURCE = $(TOP_WORK)/results/$(PLATFORM)/pgc_top/$(SCAN_HOLD_FROM)
SCAN_HOLD_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/pgc_top/scan_hold
SCAN_HOLD_CONFIG = $(if $(filter 133,$(GRADE)),$(TOP_SIGNOFF_CONFIG),signoff/pgc_top_$(PEAK_NAME).toml)
SCAN_HOLD_PARASITICS = $(PROJECT_ROOT)/build/signoff/$(basename $(notdir $(SCAN_HOLD_CONFIG)))_scan_hold_source
SCAN_HOLD_SDC = $(PROJECT_ROOT)/constraints/pgc_top$(GRADE_SUFFIX)_shift.sdc

# Flat timing reads these paths about 0.1 ns shorter than the top alone, where the stage
# measures them, so the margin is 0.15 ns.
SCAN_HOLD_MARGIN = 0.15
SCAN_HOLD_ANTENNA_ROUNDS = 1
# The smallest delay cell; one gives each short branch about 0.2 ns at the fast corner
SCAN_HOLD_CELL = sg13g2_dlygate4sd1_1
SCAN_HOLD_FILES = 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.spef \
  6_final.gds 6_1_merged.gds

.PHONY: top-scan-hold
top-scan-hold: platform
	@test -f $(SCAN_HOLD_SOURCE)/6_final.odb || { echo "top-scan-hold: no $(SCAN_HOLD_SOURCE)/6_final.odb"; exit 1; }
	mkdir -p $(SCAN_HOLD_RESULTS) $(TOP_WORK)/logs/$(PLATFORM)/pgc_top/scan_hold \
	  $(TOP_WORK)/reports/$(PLATFORM)/pgc_top/scan_hold
	rm -f $(addprefix $(SCAN_HOLD_RESULTS)/,$(SCAN_HOLD_FILES))
	-signoff run $(SCAN_HOLD_CONFIG) --only parasitics -j $(TOP_CORES) -D variant=$(SCAN_HOLD_FROM) \
	  --out $(SCAN_HOLD_PARASITICS)
	@test -f $(SCAN_HOLD_PARASITICS)/parasitics/slow_1p08V_125C.spef \
	  && test -f $(SCAN_HOLD_PARASITICS)/parasitics/fast_1p32V_m40C.spef \
	  || { echo "top-scan-hold: sign-off extracted no parasitics of variant $(SCAN_HOLD_FROM)"; exit 1; }
	$(TOP_ECO_ORFS) FLOW_VARIANT=scan_hold run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scan_hold.tcl \
	  RUN_LOG_NAME_STEM=6_0_scan_hold \
	  SCAN_HOLD_SOURCE_ODB=$(shell realpath -m --relative-to=$(SCAN_HOLD_RESULTS) $(SCAN_HOLD_SOURCE))/6_final.odb \
	  SCAN_HOLD_SOURCE_SDC=$(shell realpath -m --relative-to=$(SCAN_HOLD_RESULTS) $(SCAN_HOLD_SOURCE))/6_final.sdc \
	  SCAN_HOLD_SDC=$(shell realpath -m --relative-to=$(SCAN_HOLD_RESULTS) $(SCAN_HOLD_SDC)) \
	  SCAN_HOLD_SPEF_SLOW=$(SCAN_HOLD_PARASITICS)/parasitics/slow_1p08V_125C.spef \
	  SCAN_HOLD_SPEF_FAST=$(SCAN_HOLD_PARASITICS)/parasitics/fast_1p32V_m40C.spef \
	  SCAN_HOLD_MARGIN=$(SCAN_HOLD_MARGIN) SCAN_HOLD_ANTENNA_ROUNDS=$(SCAN_HOLD_ANTENNA_ROUNDS) \
	  SCAN_HOLD_CELL=$(SCAN_HOLD_CELL)
	$(TOP_ECO_ORFS) FLOW_VARIANT=scan_hold do-6_report do-gds
	cp $(SCAN_HOLD_RESULTS)/6_1_fill.sdc $(SCAN_HOLD_RESULTS)/6_final.sdc
	@test -f $(SCAN_HOLD_RESULTS)/6_final.gds || { echo "top-scan-hold: variant scan_hold has no final layout"; exit 1; }
