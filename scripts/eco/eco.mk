# =============================================================================
# eco.mk : patched copy of the top for the clip status change
# =============================================================================

.PHONY: eco-sources

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------
# The frozen RTL, bench, model and cases are copied to build/eco and the
# patches of eco/ applied there, so that rtl/ and tb/ keep release 1.0.
# Generated cases of the change lie in eco/cases and join the copy's cases.
ECO          ?= build/eco
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_CASES     = $(shell find eco/cases -type f 2>/dev/null | sort)
ECO_ADDED    := rtl/wola_clip_status.sv
ECO_COPIED   := rtl tb model tests/cases
ECO_DESIGN   := $(ECO)/designs/wola_top.json

ECO_SOURCE_INPUTS = $(ECO_PATCHES) $(ECO_CASES) scripts/eco/design_json.py scripts/eco/eco.mk \
                    designs/wola_top.json $(shell find $(ECO_COPIED) -type f | sort)

$(ECO)/sources.sha256: $(ECO_SOURCE_INPUTS) FORCE
	$(call stamp,$(ECO_SOURCE_INPUTS),$(ECO_ADDED))

$(ECO_DESIGN): $(ECO)/sources.sha256
	rm -rf $(ECO)/rtl $(ECO)/tb $(ECO)/model $(ECO)/tests $(ECO)/designs
	mkdir -p $(ECO)/tests $(ECO)/designs
	cp -r rtl tb model $(ECO)/
	cp -r tests/cases $(ECO)/tests/
	$(foreach patch,$(ECO_PATCHES),patch -d $(ECO) -p1 --forward --no-backup-if-mismatch < $(patch)$(newline))
	if [ -n "$(ECO_CASES)" ]; then cp -r eco/cases/. $(ECO)/tests/cases/; fi
	python3 scripts/eco/design_json.py --design designs/wola_top.json --copy $(ECO) \
	  --add $(ECO_ADDED) --out $@

eco-sources: $(ECO_DESIGN)
