# Group views for the top: abstract and one Liberty file per corner

GROUP_VIEWS = $(GROUP_WORK)/views
GROUP_VIEW_SOURCE ?= $(GROUP_RESULTS)/3_place.odb
# Parasitics of the routed group, one file per corner (CORNER is replaced), or
# empty for placement estimates
GROUP_VIEW_SPEF ?=
# Clocks of the views: ideal before the tree, propagated after it
GROUP_VIEW_CLOCKS ?= ideal
GROUP_LEF = $(GROUP_RESULTS)/pgc_group.lef
GROUP_VIEW_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIB)
GROUP_VIEW_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYP_LIB)
GROUP_VIEW_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIB)

GROUP_VIEW_SDC = $(PROJECT_ROOT)/constraints/pgc_group_func.sdc

.PHONY: group-views

# Views of the placed group are estimates (ideal clocks, placement parasitics). Those of the
# routed group take its tree and each corner's extracted parasitics.
group-views: platform
	mkdir -p $(GROUP_VIEWS)
	for corner in slow typ fast; do \
	  case $$corner in \
	    slow) libs="$(GROUP_VIEW_LIBS_slow)"; spef_corner=slow_1p08V_125C;; \
	    typ) libs="$(GROUP_VIEW_LIBS_typ)"; spef_corner=typ_1p20V_25C;; \
	    fast) libs="$(GROUP_VIEW_LIBS_fast)"; spef_corner=fast_1p32V_m40C;; \
	  esac; \
	  VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_ODB=$(GROUP_VIEW_SOURCE) \
	    VIEW_SPEF="$(subst CORNER,$$spef_corner,$(GROUP_VIEW_SPEF))" VIEW_CLOCKS=$(GROUP_VIEW_CLOCKS) \
	    VIEW_SDC=$(GROUP_VIEW_SDC) VIEW_DIR=$(GROUP_VIEWS) \
	    VIEW_LEF=$(GROUP_LEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -no_init -exit -threads 2 -log $(GROUP_VIEWS)/write_$$corner.log \
	    $(PROJECT_ROOT)/scripts/group_write_views.tcl || exit 1; \
	done
	# the mirrored copies need both symmetries, which the written abstract lacks
	sed -i -e '/^\s*SYMMETRY /d' -e 's/^\(\s*\)CLASS BLOCK ;/&\n\1SYMMETRY X Y ;/' $(GROUP_LEF)
	grep -q 'SYMMETRY X Y' $(GROUP_LEF)

# Views of the repaired group (variant eco), from the parasitics that sign-off extracts for
# each corner
# The run's verdict also reflects the open items in signoff/pending, so only the three
# parasitics files are checked here.
GROUP_PARASITICS = $(PROJECT_ROOT)/$(GROUP_SIGNOFF_OUT)_parasitics/parasitics
.PHONY: group-final-views
group-final-views:
	-signoff run $(GROUP_SIGNOFF_CONFIG) --only parasitics -j 4 --out $(GROUP_SIGNOFF_OUT)_parasitics
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  test -s $(GROUP_PARASITICS)/$$corner.spef || { echo "missing $(GROUP_PARASITICS)/$$corner.spef"; exit 1; }; \
	done
	$(MAKE) --no-print-directory group-views GROUP_VIEW_SOURCE=$(GROUP_ECO_RESULTS)/6_final.odb GROUP_VIEW_CLOCKS=propagated \
	  GROUP_VIEW_SPEF=$(GROUP_PARASITICS)/CORNER.spef
