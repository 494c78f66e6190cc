# Strict antenna check of both levels' GDS, included by the root Makefile after flow/checks.mk

ANTENNA_OUT = $(CHECKS_OUT)/final/antenna
ANTENNA_TOP_GDS ?= $(SHIP_TOP_RESULTS)/6_final.gds
ANTENNA_GROUP_GDS ?= $(GROUP_ECO_RESULTS)/6_final.gds
ANTENNA_TOP_ODB ?= $(SHIP_TOP_RESULTS)/6_final.odb
ANTENNA_GROUP_ODB ?= $(GROUP_ECO_RESULTS)/6_final.odb
ANTENNA_THREADS = 1
ANTENNA_KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK = $(ANTENNA_OUT)/strict_antenna.drc

# Metal ratio limits
# The deck marks a gate from 200. A ratio up to 220 may stand and is listed as a warning.
ANTENNA_WARN = 200
ANTENNA_LIMIT = 220
ANTENNA_MARKS = $(PYTHON_EXE) $(CHECKS_SCRIPTS)/antenna_marks.py --warn $(ANTENNA_WARN) --limit $(ANTENNA_LIMIT)

.PHONY: checks-antenna checks-antenna-top checks-antenna-group checks-antenna-selftest antenna-source

ifneq ($(CHECK_STAGE),placed)
checks: checks-antenna
endif
checks-selftest: checks-antenna-selftest

checks-antenna: checks-antenna-group checks-antenna-top

# Write the strict copy of the kit's deck
# The kit's deck takes a net as protected when any layer of it reaches diffusion, so a gate
# whose driver joins on a higher metal passes. The copy counts a layer's area only while
# the net, as far as that layer, reaches no diffusion, and holds every gate to the limit
# without a diode. Each grep fails the copy when the kit's deck no longer takes an edit.
$(ANTENNA_DECK): $(ANTENNA_KIT_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $< > $@.new
	grep -q "put('has_diode', 0)" $@.new
	grep -q '{ "d" => diode, var =>' $@.new
	grep -q 'area(d) > 0.16 ? 0 : area(#{var}) / area' $@.new
	grep -q "^script_dir = '$(ANTENNA_KIT_DECKS)'" $@.new
	mv $@.new $@

# Rerun a level's deck when its GDS, or the path of its GDS, changes
ANTENNA_GDS_pgc_top = $(abspath $(ANTENNA_TOP_GDS))
ANTENNA_GDS_pgc_group = $(abspath $(ANTENNA_GROUP_GDS))

$(ANTENNA_OUT)/pgc_top.source $(ANTENNA_OUT)/pgc_group.source: antenna-source
	@mkdir -p $(@D)
	@echo '$(ANTENNA_GDS_$(basename $(@F)))' | cmp -s - $@ || echo '$(ANTENNA_GDS_$(basename $(@F)))' > $@

# Run the deck on one level: $(1) top cell
# The deck prints its progress, and its log is kept beside the report.
define antenna_deck
	@echo "== antenna deck on $(1): $(ANTENNA_GDS_$(1))"
	@rm -f $@ $@.new
	@start=$$(date +%s); \
	  klayout -b -r $(ANTENNA_DECK) -rd input=$(ANTENNA_GDS_$(1)) -rd topcell=$(1) -rd report=$@.new \
	    -rd threads=$(ANTENNA_THREADS) -rd log=$(ANTENNA_OUT)/$(1)_deck.log || exit 1; \
	  echo "antenna deck on $(1): $$(( $$(date +%s) - start )) s on $(ANTENNA_THREADS) thread"
	@mv $@.new $@
endef

$(ANTENNA_OUT)/pgc_group.lyrdb: $(ANTENNA_GROUP_GDS) $(ANTENNA_OUT)/pgc_group.source $(ANTENNA_DECK)
	$(call antenna_deck,pgc_group)

$(ANTENNA_OUT)/pgc_top.lyrdb: $(ANTENNA_TOP_GDS) $(ANTENNA_OUT)/pgc_top.source $(ANTENNA_DECK)
	$(call antenna_deck,pgc_top)

# List and judge the marks of each level
# A mark of the top inside a group copy is looked up in the group's own report, at its place
# in the group.
checks-antenna-top checks-antenna-group: CHECKS_STAGE_OUT = $(ANTENNA_OUT)

checks-antenna-group: $(ANTENNA_OUT)/pgc_group.lyrdb
	$(call run_check,antenna_group,$(ANTENNA_MARKS) --report $< --top-cell pgc_group \
	  --gds $(ANTENNA_GROUP_GDS) --odb $(ANTENNA_GROUP_ODB) --out $(ANTENNA_OUT)/pgc_group_marks.tsv)

checks-antenna-top: $(ANTENNA_OUT)/pgc_top.lyrdb $(ANTENNA_OUT)/pgc_group.lyrdb
	$(call run_check,antenna_top,$(ANTENNA_MARKS) --report $< --top-cell pgc_top \
	  --gds $(ANTENNA_TOP_GDS) --odb $(ANTENNA_TOP_ODB) --block-cell pgc_group --block-odb $(ANTENNA_GROUP_ODB) \
	  --block-report $(ANTENNA_OUT)/pgc_group.lyrdb --out $(ANTENNA_OUT)/pgc_top_marks.tsv)

# Self-test: the marks' check on small reports
# Each bad report must fail with its own FAIL line. The report within the limit must pass
# with its warning, so that the check is seen to accept a report as well.
checks-antenna-selftest: SELFTEST_OUT = $(ANTENNA_OUT)/selftest
ANTENNA_CASE = $(ANTENNA_MARKS) --top-cell pgc_top --report $(ANTENNA_OUT)/selftest/$(1).lyrdb

checks-antenna-selftest:
	@mkdir -p $(SELFTEST_OUT)
	@rm -f $(SELFTEST_OUT)/missing.lyrdb
	@for case in over truncated unparsed no_categories within; do \
	  $(PYTHON_EXE) $(CHECKS_SCRIPTS)/antenna_bad_report.py $$case $(SELFTEST_OUT)/$$case.lyrdb || exit 1; done
	$(call expect_fail,antenna_over,$(call ANTENNA_CASE,over),gate 1 at .* metal ratio 230.0 over 220)
	$(call expect_fail,antenna_truncated,$(call ANTENNA_CASE,truncated),report .* unreadable)
	$(call expect_fail,antenna_unparsed,$(call ANTENNA_CASE,unparsed),.* value not parsed)
	$(call expect_fail,antenna_no_categories,$(call ANTENNA_CASE,no_categories),.* no categories)
	$(call expect_fail,antenna_missing,$(call ANTENNA_CASE,missing),report .* missing or empty)
	@echo "== self-test antenna_within"
	@$(call ANTENNA_CASE,within) > $(SELFTEST_OUT)/antenna_within.log 2>&1 || { echo "  failed, but must pass"; exit 1; }; \
	  grep '^WARN  gate 1 at .* metal ratio 210.0' $(SELFTEST_OUT)/antenna_within.log | sed 's/^/  /'; \
	  grep -q '^WARN  gate 1 at .* metal ratio 210.0' $(SELFTEST_OUT)/antenna_within.log || { echo "  passed without its warning"; exit 1; }
	@echo "checks-antenna-selftest: every bad report failed, and the report within the limit passed"
