# =============================================================================
# antenna.mk : antenna rules with diodes counted only where they join
# =============================================================================

.PHONY: check-antenna-strict check-antenna-strict-fail

ANTENNA_DIR   ?= build/antenna
ANTENNA_GDS   ?= build/wola_top/final.gds
ANTENNA_TOP   ?= wola_top
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# -----------------------------------------------------------------------------
# Deck
# -----------------------------------------------------------------------------
# The kit's deck passes a gate whose diode only a higher metal joins. This
# copy, written at run time from the kit's own deck, sets a net's ratio to 0
# only where a diode sits on the net as judged, and marks no net as protected
# otherwise. The partitions' inputs and the gates that they drive carry the
# top's diodes, which only this copy judges.
$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 4 \
	  || { echo "the kit's antenna deck has changed: $@ is not the intended copy"; exit 1; }

# $(call strict_antenna,GDS,TOP,REPORT)
strict_antenna = klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
	-rd report=$(abspath $(3)) > $(3:.lyrdb=.log) 2>&1 \
	|| { tail -n 20 $(3:.lyrdb=.log); echo "FAIL strict antenna $(2): the deck stopped"; exit 2; }

# -----------------------------------------------------------------------------
# Final top, about half an hour
# -----------------------------------------------------------------------------
check-antenna-strict: $(ANTENNA_DIR)/strict.drc
	$(call strict_antenna,$(ANTENNA_GDS),$(ANTENNA_TOP),$(ANTENNA_DIR)/$(ANTENNA_TOP).lyrdb)
	python3 scripts/antenna/count_markers.py $(ANTENNA_DIR)/$(ANTENNA_TOP).lyrdb --label "strict antenna $(ANTENNA_TOP)"

# A gate on 400 um of Metal1 without a diode must be marked.
check-antenna-strict-fail: $(ANTENNA_DIR)/strict.drc
	$(PYTHON_EXE) scripts/antenna/bad_antenna.py $(ANTENNA_DIR)/antenna_bad.gds
	$(call strict_antenna,$(ANTENNA_DIR)/antenna_bad.gds,antenna_bad,$(ANTENNA_DIR)/antenna_bad.lyrdb)
	python3 scripts/antenna/count_markers.py $(ANTENNA_DIR)/antenna_bad.lyrdb --label "strict antenna, bad input"; \
	  test $$? -eq 1 || { echo "the strict antenna check did not fail on its bad input"; exit 1; }
