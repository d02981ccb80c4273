# =============================================================================
# lp.mk : patched copy and bench runs of the power change
# =============================================================================

.PHONY: lp-sources synth-lp-carrier lp-gate-sinks sim-lp compare-lp-carrier bench-signoff-lp-carrier \
        bench-signoff-lp-top

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------
# The frozen RTL, bench, model and cases are copied to build/lp. The patches
# of eco/ and then those of lp/ are applied there, and the ECO's cases join
# the copy's, so that the top's copy carries both changes and rtl/ and tb/
# keep release 1.0.
LP          ?= build/lp
LP_PATCHES  := $(sort $(wildcard lp/*.patch))
LP_COPIED   := rtl tb model tests/cases
LP_DESIGNS  := $(LP)/designs/wola_carrier.json $(LP)/designs/wola_top.json

# The partition's copy takes the ECO's patches and cases too, which must leave
# its sources, bench and cases alone.
LP_FROZEN_CARRIER_RTL := $(call json_field,designs/wola_carrier.json,files)
LP_CARRIER_FILES := $(LP_FROZEN_CARRIER_RTL) $(call json_field,designs/wola_carrier.json,bench files) \
                    $(call json_field,designs/wola_carrier.json,bench data)

LP_SOURCE_INPUTS = $(ECO_PATCHES) $(LP_PATCHES) $(ECO_CASES) scripts/eco/design_json.py scripts/lp/lp.mk \
                   designs/wola_carrier.json designs/wola_top.json $(shell find $(LP_COPIED) -type f | sort)

$(LP)/sources.sha256: $(LP_SOURCE_INPUTS) FORCE
	$(call stamp,$(LP_SOURCE_INPUTS),$(ECO_ADDED) $(LP_CARRIER_FILES))

$(LP_DESIGNS) &: $(LP)/sources.sha256
	test -n "$(LP_PATCHES)" || { echo "no patch in lp/"; exit 1; }
	test -n "$(strip $(LP_CARRIER_FILES))" || { echo "no partition files in designs/wola_carrier.json"; exit 1; }
	for touched in $$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_PATCHES)) $(ECO_CASES:eco/%=tests/%); do \
	  for file in $(LP_CARRIER_FILES); do \
	    case "$$touched/" in "$$file"/*) echo "$$touched: an ECO patch changes the partition's $$file"; exit 1;; esac; \
	  done; \
	done
	rm -rf $(LP)/rtl $(LP)/tb $(LP)/model $(LP)/tests $(LP)/designs
	mkdir -p $(LP)/tests $(LP)/designs
	cp -r rtl tb model $(LP)/
	cp -r tests/cases $(LP)/tests/
	$(foreach patch,$(ECO_PATCHES) $(LP_PATCHES),patch -d $(LP) -p1 --forward --no-backup-if-mismatch < $(patch)$(newline))
	if [ -n "$(ECO_CASES)" ]; then cp -r eco/cases/. $(LP)/tests/cases/; fi
	python3 scripts/eco/design_json.py --design designs/wola_carrier.json --copy $(LP) \
	  --out $(LP)/designs/wola_carrier.json
	python3 scripts/eco/design_json.py --design designs/wola_top.json --copy $(LP) \
	  --add $(ECO_ADDED) --out $(LP)/designs/wola_top.json

lp-sources: $(LP_DESIGNS)

# -----------------------------------------------------------------------------
# Synthesis of the patched partition
# -----------------------------------------------------------------------------
# The partition's own rules synthesize the copy in a make of their own
# (layout.mk), so that synthesis and layout share one build folder.
LP_CARRIER     := $(BUILD)/wola_carrier_lp
LP_CARRIER_RTL := $(addprefix $(LP)/,$(LP_FROZEN_CARRIER_RTL))

synth-lp-carrier: $(LP_DESIGNS)
	$(MAKE) --no-print-directory $(LP_CARRIER_SETTINGS) $(LP_CARRIER)/synth/synth.v

# Flip-flops behind each clock gate of the synthesized partition
$(LP_CARRIER)/gate_sinks.txt: synth-lp-carrier scripts/lp/gate_sinks.py
	python3 scripts/lp/gate_sinks.py --registers $(LP_CARRIER)/synth/synth.v > $@ || { cat $@; exit 1; }

lp-gate-sinks: $(LP_CARRIER)/gate_sinks.txt
	head -n 1 $< && grep '^u_' $<

# -----------------------------------------------------------------------------
# Both benches on the patched copy, in the simulator
# -----------------------------------------------------------------------------
# One log for each run, so that a failing run leaves the others to go on under
# make -k.
LP_SIM           := $(BUILD)/sim_lp
LP_TOP_RTL       := $(addprefix $(LP)/,$(filter-out rtl/wola_top.sv,$(TOP_RTL)) $(ECO_ADDED) rtl/wola_top.sv)
LP_CARRIER_TESTS := $(patsubst +test=%,%,$(call json_field,designs/wola_carrier.json,bench plusargs))
LP_TOP_TESTS     := $(patsubst +test=%,%,$(BENCH_RUNS))
LP_SIM_LOGS      := $(LP_CARRIER_TESTS:%=$(LP_SIM)/carrier_%.log) $(LP_TOP_TESTS:%=$(LP_SIM)/top_%.log)

$(LP_SIM)/carrier.f $(LP_SIM)/top.f &: $(LP_DESIGNS)
	mkdir -p $(LP_SIM)
	printf '%s\n' +define+FUNCTIONAL $(SIM_MODELS) $(LP_CARRIER_RTL) $(LP)/tb/wola_carrier_tb.sv > $(LP_SIM)/carrier.f
	printf '%s\n' +define+FUNCTIONAL $(SIM_MODELS) $(LP_TOP_RTL) $(LP)/tb/wola_tb.sv > $(LP_SIM)/top.f

$(LP_SIM)/carrier_%.log: $(LP_SIM)/carrier.f
	$(call simulate,$<,wola_carrier_tb,+test=$* +cases=$(LP)/tests/cases/carrier,$@.run)
	mv $@.run $@

$(LP_SIM)/top_%.log: $(LP_SIM)/top.f
	$(call simulate,$<,wola_tb,+test=$* +cases=$(LP)/tests/cases,$@.run)
	mv $@.run $@

sim-lp: $(LP_SIM_LOGS)

# -----------------------------------------------------------------------------
# Release 1.0's partition beside the gated one
# -----------------------------------------------------------------------------
# Both partitions take the same random inputs, and every output pin is
# compared after every edge. Release 1.0's modules are renamed with a prefix,
# so that both designs elaborate together.
LP_COMPARE       := $(BUILD)/compare_lp
LP_COMPARE_SEEDS := 1 2 3 4
LP_COMPARE_BENCH := lp/compare/wola_carrier_compare_tb.sv
LP_FROZEN_RTL    := $(addprefix $(LP_COMPARE)/frozen/,$(notdir $(LP_FROZEN_CARRIER_RTL)))

$(LP_COMPARE)/compare.f: $(LP_DESIGNS) $(LP_COMPARE_BENCH)
	rm -rf $(LP_COMPARE)/frozen
	mkdir -p $(LP_COMPARE)/frozen
	$(foreach file,$(LP_FROZEN_CARRIER_RTL),sed 's/\<wola_/frozen_wola_/g' $(file) > $(LP_COMPARE)/frozen/$(notdir $(file))$(newline))
	printf '%s\n' +define+FUNCTIONAL $(SIM_MODELS) $(LP_FROZEN_RTL) $(LP_CARRIER_RTL) $(LP_COMPARE_BENCH) > $@

# The Makefile's sign-off rule comes before this file, so it names the list
# by this target.
.PHONY: lp-compare-list
lp-compare-list: $(LP_COMPARE)/compare.f

$(LP_COMPARE)/seed_%.log: $(LP_COMPARE)/compare.f
	$(call simulate_compare,$<,wola_carrier_compare_tb,+seed=$*,$@.run)
	mv $@.run $@

compare-lp-carrier: $(LP_COMPARE_SEEDS:%=$(LP_COMPARE)/seed_%.log)
	grep -h 'edges' $^

# -----------------------------------------------------------------------------
# Function checks on the patched copy
# -----------------------------------------------------------------------------
# The testbench, coverage and mutants of both levels on the patched RTL, each
# run in a folder of its own
bench-signoff-lp-carrier: lp-sources $(LP_COMPARE)/compare.f
	signoff run signoff/wola_carrier_lp.toml -j $(THREADS) --only $(FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff/wola_carrier_lp.bench

bench-signoff-lp-top: lp-sources
	signoff run signoff/wola_top_lp.toml -j $(THREADS) --only $(FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff/wola_top_lp.bench
