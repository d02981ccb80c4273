# =============================================================================
# drc.mk : minimum-area markers on the partitions' fragments, judged on the
#          merged top
# =============================================================================
# The sign-off command checks the top with the partitions as black boxes and
# keeps only part of their metal, so the kit's extra minimum-area rules can
# mark a fragment of a partition polygon (runs/r23_rebuild_1_3.rst). This
# check reads the markers of ``make drc-top-extra-sp`` and holds each one to
# the polygon that it belongs to in the merged GDS, partitions inside.

.PHONY: check-fragment-area check-fragment-area-fail

FRAGMENT_RUN  ?= $(DRC_EXTRA_SP)/run
FRAGMENT_GDS  ?= $(SP_TOP)/final.gds
FRAGMENT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
FRAGMENT_WORK := $(BUILD)/fragment_area

check-fragment-area:
	@test -s $(FRAGMENT_RUN)/report.json \
	  || { echo "FAIL fragment area: $(FRAGMENT_RUN) holds no report.json, so its DRC did not end"; exit 1; }
	@reports=$$(ls $(FRAGMENT_RUN)/drc/*.lyrdb 2> /dev/null); \
	test -n "$$reports" || { echo "FAIL fragment area: no marker report in $(FRAGMENT_RUN)/drc"; exit 1; }; \
	$(PYTHON_EXE) scripts/drc/fragment_area.py --gds $(FRAGMENT_GDS) --top wola_top --blackbox wola_carrier \
	  --layers $(FRAGMENT_DECK) $$reports

# A lone via cover in a black box, a marker of the top's own and a rule that
# is not an area rule must each fail, and a cover on its wire must pass.
check-fragment-area-fail:
	mkdir -p $(FRAGMENT_WORK)
	$(PYTHON_EXE) scripts/drc/bad_fragments.py $(FRAGMENT_WORK)/bad.gds $(FRAGMENT_WORK)/bad.lyrdb
	$(PYTHON_EXE) scripts/drc/fragment_area.py --gds $(FRAGMENT_WORK)/bad.gds --top bad_top --blackbox bad_box \
	  --layers $(FRAGMENT_DECK) $(FRAGMENT_WORK)/bad.lyrdb > $(FRAGMENT_WORK)/bad.log; \
	  status=$$?; cat $(FRAGMENT_WORK)/bad.log; \
	  test $$status -eq 1 || { echo "FAIL check-fragment-area-fail: exit $$status, 1 expected"; exit 1; }; \
	  grep -qx 'FAIL fragment area: 3 misses, 1 markers met the rule on the merged layout' $(FRAGMENT_WORK)/bad.log \
	    || { echo "FAIL check-fragment-area-fail: the three planted misses were not all found"; exit 1; }
	@echo "PASS check-fragment-area-fail: the check fails on its three planted misses"
