# Antenna ECO on the grade's routed group, included by the root Makefile after flow/antenna.mk
#
# The stricter antenna deck reads the GDS of the routed and repaired group (variant eco), and
# each gate that it marks gets a diode beside every input of its net in variant antenna,
# which the grade ships, signs off and builds the top on (flow/antenna_eco.tcl, as on the
# top). With no gate marked, variant antenna is a copy of variant eco. The project's checks
# run the deck again on variant antenna's GDS.

GROUP_ANTENNA_SOURCE = $(GROUP_WORK)/results/$(PLATFORM)/pgc_group/eco
GROUP_ANTENNA_RESULTS = $(GROUP_WORK)/results/$(PLATFORM)/pgc_group/antenna
GROUP_ANTENNA_OUT = $(GROUP_WORK)/antenna_marks
GROUP_ANTENNA_TABLE = $(GROUP_ANTENNA_OUT)/pgc_group_marks.tsv
# Rounds of the router's own antenna repair after the guarded nets are routed again
GROUP_ANTENNA_REPAIR_ROUNDS = 1
GROUP_ANTENNA_FILES = 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.spef \
  6_final.gds 6_1_merged.gds

.PHONY: group-antenna-eco
group-antenna-eco: platform $(ANTENNA_DECK)
	@test "$(GRADE)" = 133 || { echo "group-antenna-eco: the stage belongs to the grade, make ... GRADE=133"; exit 1; }
	@test -f $(GROUP_ANTENNA_SOURCE)/6_final.gds || { echo "group-antenna-eco: no $(GROUP_ANTENNA_SOURCE)/6_final.gds"; exit 1; }
	mkdir -p $(GROUP_ANTENNA_OUT) $(GROUP_ANTENNA_RESULTS) $(GROUP_WORK)/logs/$(PLATFORM)/pgc_group/antenna \
	  $(GROUP_WORK)/reports/$(PLATFORM)/pgc_group/antenna
	rm -f $(GROUP_ANTENNA_OUT)/pgc_group.lyrdb $(GROUP_ANTENNA_TABLE) $(addprefix $(GROUP_ANTENNA_RESULTS)/,$(GROUP_ANTENNA_FILES))
	@echo "== antenna deck on the source: $(GROUP_ANTENNA_SOURCE)/6_final.gds"
	@start=$$(date +%s); \
	  klayout -b -r $(ANTENNA_DECK) -rd input=$(GROUP_ANTENNA_SOURCE)/6_final.gds -rd topcell=pgc_group \
	    -rd report=$(GROUP_ANTENNA_OUT)/pgc_group.lyrdb -rd threads=$(ANTENNA_THREADS) \
	    -rd log=$(GROUP_ANTENNA_OUT)/pgc_group_deck.log || exit 1; \
	  echo "antenna deck on the source: $$(( $$(date +%s) - start )) s"
	@test -s $(GROUP_ANTENNA_OUT)/pgc_group.lyrdb || { echo "group-antenna-eco: the deck wrote no report"; exit 1; }
	@# The marks' script fails when a gate is marked; the stage needs only its table, which
	@# the script writes once every mark is read and traced, and no line that it stopped.
	-$(ANTENNA_MARKS) --report $(GROUP_ANTENNA_OUT)/pgc_group.lyrdb --top-cell pgc_group \
	  --gds $(GROUP_ANTENNA_SOURCE)/6_final.gds --odb $(GROUP_ANTENNA_SOURCE)/6_final.odb \
	  --out $(GROUP_ANTENNA_TABLE) > $(GROUP_ANTENNA_OUT)/marks.log 2>&1
	@cat $(GROUP_ANTENNA_OUT)/marks.log
	@grep -q '^PASS  report read: ' $(GROUP_ANTENNA_OUT)/marks.log || { echo "group-antenna-eco: the deck's report was not read"; exit 1; }
	@! grep -q '^FAIL  stopped: ' $(GROUP_ANTENNA_OUT)/marks.log || { echo "group-antenna-eco: the marks' script stopped"; exit 1; }
	@test -s $(GROUP_ANTENNA_TABLE) || { echo "group-antenna-eco: no table of marks"; exit 1; }
	@marks=$$(( $$(wc -l < $(GROUP_ANTENNA_TABLE)) - 1 )); \
	  echo "group-antenna-eco: $$marks gates marked on the source"; \
	  if [ $$marks -eq 0 ]; then \
	    for file in $(GROUP_ANTENNA_FILES); do \
	      if [ -f $(GROUP_ANTENNA_SOURCE)/$$file ]; then cp $(GROUP_ANTENNA_SOURCE)/$$file $(GROUP_ANTENNA_RESULTS)/; fi; \
	    done; \
	    echo "group-antenna-eco: variant antenna is a copy of variant eco"; \
	  else \
	    $(GROUP_ECO_ORFS) FLOW_VARIANT=antenna run RUN_SCRIPT=$(PROJECT_ROOT)/flow/antenna_eco.tcl \
	      RUN_LOG_NAME_STEM=6_0_antenna ANTENNA_LEVEL=pgc_group \
	      ANTENNA_SOURCE_ODB=$$(realpath -m --relative-to=$(GROUP_ANTENNA_RESULTS) $(GROUP_ANTENNA_SOURCE))/6_final.odb \
	      ANTENNA_SOURCE_SDC=$$(realpath -m --relative-to=$(GROUP_ANTENNA_RESULTS) $(GROUP_ANTENNA_SOURCE))/6_final.sdc \
	      ANTENNA_MARKS_TABLE=$(GROUP_ANTENNA_TABLE) ANTENNA_ECO_REPAIR_ROUNDS=$(GROUP_ANTENNA_REPAIR_ROUNDS) || exit 1; \
	    $(GROUP_ECO_ORFS) FLOW_VARIANT=antenna do-6_report do-gds || exit 1; \
	    cp $(GROUP_ANTENNA_RESULTS)/6_1_fill.sdc $(GROUP_ANTENNA_RESULTS)/6_final.sdc; \
	  fi
	@test -f $(GROUP_ANTENNA_RESULTS)/6_final.gds && test -f $(GROUP_ANTENNA_RESULTS)/6_final.odb \
	  || { echo "group-antenna-eco: variant antenna has no final layout"; exit 1; }
