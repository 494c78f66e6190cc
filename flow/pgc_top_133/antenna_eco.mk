# Antenna ECO on the grade's routed top, included by the root Makefile after flow/antenna.mk
#
# The stricter antenna deck reads the GDS of the routed and repaired top (variant eco), and
# each gate that it marks gets a diode beside its pin in variant antenna, which the grade
# ships and signs off. With no gate marked, variant antenna is a copy of variant eco. The
# project's checks run the deck again on variant antenna's GDS.

TOP_ANTENNA_SOURCE = $(TOP_WORK)/results/$(PLATFORM)/pgc_top/eco
TOP_ANTENNA_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/pgc_top/antenna
TOP_ANTENNA_OUT = $(TOP_WORK)/antenna_marks
TOP_ANTENNA_TABLE = $(TOP_ANTENNA_OUT)/pgc_top_marks.tsv
# Rounds of the router's own antenna repair after the guarded nets are routed again
TOP_ANTENNA_REPAIR_ROUNDS = 1
TOP_ANTENNA_FILES = 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.spef \
  6_final.gds 6_1_merged.gds

.PHONY: top-antenna-eco
top-antenna-eco: platform $(ANTENNA_DECK)
	@test "$(GRADE)" = 133 || { echo "top-antenna-eco: the stage belongs to the grade, make ... GRADE=133"; exit 1; }
	@test -f $(TOP_ANTENNA_SOURCE)/6_final.gds || { echo "top-antenna-eco: no $(TOP_ANTENNA_SOURCE)/6_final.gds"; exit 1; }
	mkdir -p $(TOP_ANTENNA_OUT) $(TOP_ANTENNA_RESULTS) $(TOP_WORK)/logs/$(PLATFORM)/pgc_top/antenna \
	  $(TOP_WORK)/reports/$(PLATFORM)/pgc_top/antenna
	rm -f $(TOP_ANTENNA_OUT)/pgc_top.lyrdb $(TOP_ANTENNA_TABLE) $(addprefix $(TOP_ANTENNA_RESULTS)/,$(TOP_ANTENNA_FILES))
	@echo "== antenna deck on the source: $(TOP_ANTENNA_SOURCE)/6_final.gds"
	@start=$$(date +%s); \
	  klayout -b -r $(ANTENNA_DECK) -rd input=$(TOP_ANTENNA_SOURCE)/6_final.gds -rd topcell=pgc_top \
	    -rd report=$(TOP_ANTENNA_OUT)/pgc_top.lyrdb -rd threads=$(ANTENNA_THREADS) \
	    -rd log=$(TOP_ANTENNA_OUT)/pgc_top_deck.log || exit 1; \
	  echo "antenna deck on the source: $$(( $$(date +%s) - start )) s"
	@test -s $(TOP_ANTENNA_OUT)/pgc_top.lyrdb || { echo "top-antenna-eco: the deck wrote no report"; exit 1; }
	@# The marks' script fails when a gate is marked; the stage needs only its table, which
	@# the script writes once every mark is read and traced, and no line that it stopped.
	-$(ANTENNA_MARKS) --report $(TOP_ANTENNA_OUT)/pgc_top.lyrdb --top-cell pgc_top \
	  --gds $(TOP_ANTENNA_SOURCE)/6_final.gds --odb $(TOP_ANTENNA_SOURCE)/6_final.odb \
	  --block-cell pgc_group --block-odb $(ANTENNA_GROUP_ODB) --out $(TOP_ANTENNA_TABLE) \
	  > $(TOP_ANTENNA_OUT)/marks.log 2>&1
	@cat $(TOP_ANTENNA_OUT)/marks.log
	@grep -q '^PASS  report read: ' $(TOP_ANTENNA_OUT)/marks.log || { echo "top-antenna-eco: the deck's report was not read"; exit 1; }
	@! grep -q '^FAIL  stopped: ' $(TOP_ANTENNA_OUT)/marks.log || { echo "top-antenna-eco: the marks' script stopped"; exit 1; }
	@test -s $(TOP_ANTENNA_TABLE) || { echo "top-antenna-eco: no table of marks"; exit 1; }
	@marks=$$(( $$(wc -l < $(TOP_ANTENNA_TABLE)) - 1 )); \
	  echo "top-antenna-eco: $$marks gates marked on the source"; \
	  if [ $$marks -eq 0 ]; then \
	    for file in $(TOP_ANTENNA_FILES); do \
	      if [ -f $(TOP_ANTENNA_SOURCE)/$$file ]; then cp $(TOP_ANTENNA_SOURCE)/$$file $(TOP_ANTENNA_RESULTS)/; fi; \
	    done; \
	    echo "top-antenna-eco: variant antenna is a copy of variant eco"; \
	  else \
	    $(TOP_ECO_ORFS) FLOW_VARIANT=antenna run RUN_SCRIPT=$(PROJECT_ROOT)/flow/antenna_eco.tcl \
	      RUN_LOG_NAME_STEM=6_0_antenna \
	      ANTENNA_SOURCE_ODB=$$(realpath -m --relative-to=$(TOP_ANTENNA_RESULTS) $(TOP_ANTENNA_SOURCE))/6_final.odb \
	      ANTENNA_SOURCE_SDC=$$(realpath -m --relative-to=$(TOP_ANTENNA_RESULTS) $(TOP_ANTENNA_SOURCE))/6_final.sdc \
	      ANTENNA_MARKS_TABLE=$(TOP_ANTENNA_TABLE) ANTENNA_ECO_REPAIR_ROUNDS=$(TOP_ANTENNA_REPAIR_ROUNDS) || exit 1; \
	    $(TOP_ECO_ORFS) FLOW_VARIANT=antenna do-6_report do-gds || exit 1; \
	    cp $(TOP_ANTENNA_RESULTS)/6_1_fill.sdc $(TOP_ANTENNA_RESULTS)/6_final.sdc; \
	  fi
	@test -f $(TOP_ANTENNA_RESULTS)/6_final.gds && test -f $(TOP_ANTENNA_RESULTS)/6_final.odb \
	  || { echo "top-antenna-eco: variant antenna has no final layout"; exit 1; }

# Self-test: the stage's reading of the marks' table, at the top and, with ANTENNA_LEVEL, at the
# group (flow/pgc_group_133/antenna_eco.mk)
# Each bad table must stop the stage with its own message before any layout is read. The
# good tables must be read in full: their stage then stops only at the missing layout. At the
# group, a row behind a group copy's pin is a bad row.
ANTENNA_ECO_SELFTEST = $(PROJECT_ROOT)/build/selftest/antenna_eco
ANTENNA_ECO_HEADER = gate\tx\ty\tratio\tlayers\tcollector\tmaster\tinstance_pin\tnet\tin\trouting
ANTENNA_ECO_TOP_ROW = 1\t10.00\t20.00\t200.87\tMetal4\tMetal4 198.6\tsg13g2_sdfrbpq_1\tu_a/q_reg/D\tu_a/n1\tpgc_top\tpgc_top routing
ANTENNA_ECO_GROUP_ROW = 2\t30.00\t40.00\t205.10\tMetal3\tMetal3 205.1\tsg13g2_nand2_1\tu_group1/g1/A\tn2 in pgc_group, n3 in pgc_top on u_group1/cfg_wdata[17]\tu_group1\tmarked only with pgc_top routing
ANTENNA_ECO_GROUP_LEVEL_ROW = 3\t50.00\t60.00\t250.12\tMetal3\tMetal3 159.9\tsg13g2_a21oi_2\tu_regs/g1/A2\tu_regs/n4\tpgc_group\tpgc_group routing
# $(1) case, $(2) level (ANTENNA_LEVEL)
ANTENNA_ECO_RUN = ANTENNA_MARKS_TABLE=$(ANTENNA_ECO_SELFTEST)/$(1).tsv ANTENNA_SOURCE_ODB=missing.odb \
  ANTENNA_SOURCE_SDC=missing.sdc SCRIPTS_DIR=$(FLOW_HOME)/scripts ANTENNA_LEVEL=$(2) \
  openroad -no_init -exit -threads 1 $(PROJECT_ROOT)/flow/antenna_eco.tcl

# $(1) case, $(2) table text, $(3) message that the stage must stop with, $(4) level
define antenna_eco_expect_stop
	@echo "== self-test antenna_eco_$(1)"
	@printf '$(2)' > $(ANTENNA_ECO_SELFTEST)/$(1).tsv
	@if $(call ANTENNA_ECO_RUN,$(1),$(or $(4),pgc_top)) > $(ANTENNA_ECO_SELFTEST)/$(1).log 2>&1; then echo "  passed, but must stop"; exit 1; fi; \
	  grep -q '$(3)' $(ANTENNA_ECO_SELFTEST)/$(1).log || { echo "  stopped without '$(3)'"; exit 1; }; \
	  grep -m1 '$(3)' $(ANTENNA_ECO_SELFTEST)/$(1).log | sed 's/^/  /'
endef

.PHONY: top-antenna-eco-selftest
checks-selftest: top-antenna-eco-selftest
top-antenna-eco-selftest:
	@rm -rf $(ANTENNA_ECO_SELFTEST)
	@mkdir -p $(ANTENNA_ECO_SELFTEST)
	$(call antenna_eco_expect_stop,header,gate\tx\ty\n$(ANTENNA_ECO_TOP_ROW)\n,FLW-0990)
	$(call antenna_eco_expect_stop,short_row,$(ANTENNA_ECO_HEADER)\n1\t10.00\t20.00\n,FLW-0991)
	$(call antenna_eco_expect_stop,untraced,$(ANTENNA_ECO_HEADER)\n1\t10.00\t20.00\t201.00\tMetal4\tMetal4 201.0\t-\t-\t-\t-\t-\n,FLW-0992)
	$(call antenna_eco_expect_stop,empty,$(ANTENNA_ECO_HEADER)\n,FLW-0994)
	$(call antenna_eco_expect_stop,good,$(ANTENNA_ECO_HEADER)\n$(ANTENNA_ECO_TOP_ROW)\n$(ANTENNA_ECO_GROUP_ROW)\n,antenna ECO: 2 marked gates in)
	$(call antenna_eco_expect_stop,group_level_pin,$(ANTENNA_ECO_HEADER)\n$(ANTENNA_ECO_GROUP_ROW)\n,FLW-0992,pgc_group)
	$(call antenna_eco_expect_stop,group_level_good,$(ANTENNA_ECO_HEADER)\n$(ANTENNA_ECO_GROUP_LEVEL_ROW)\n,antenna ECO: 1 marked gates in,pgc_group)
	@echo "top-antenna-eco-selftest: every bad table stopped the stage, and the good ones were read in full"
