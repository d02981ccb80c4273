# =============================================================================
# timing.mk : flow timer readings set up as sign-off times
# =============================================================================

.PHONY: stage-slack

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
# One flow results folder of either level, the partition's by default. Its
# final DEF is extracted as sign-off extracts it, and every stage database is
# timed at both corners.
STAGE_LEVEL   ?= carrier
STAGE_RESULTS ?= $(CARRIER_RESULTS)
STAGE_WORK    ?= $(BUILD)/stage_slack/$(STAGE_LEVEL)
STAGES        ?= 3_place 4_cts 5_1_grt 6_final

# Sign-off's corners take the extracted capacitance times 1.12 (slow) and
# 0.88 (fast), as the unit lines of its parasitics files give.
STAGE_CAP_FACTOR_slow := 1.12
STAGE_CAP_FACTOR_fast := 0.88

# Before the tree the clocks are ideal and the port budgets count from the
# clock's edge.
stage_parasitics_3_place   := placement
stage_parasitics_4_cts     := placement
stage_parasitics_5_1_grt   := global_routing
stage_parasitics_6_final    = $(abspath $(STAGE_WORK))/6_final_nominal.spef
stage_clocks_built_3_place := 0
stage_clocks_built_4_cts   := 1
stage_clocks_built_5_1_grt := 1
stage_clocks_built_6_final := 1

# -----------------------------------------------------------------------------
# Libraries, abstracts and constraints by level
# -----------------------------------------------------------------------------
CELL_FAST_LIB  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_FAST_LIBS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

stage_libs_carrier_slow = $(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
stage_libs_carrier_fast = $(CELL_FAST_LIB) $(SRAM_FAST_LIBS)
stage_libs_top_slow     = $(CELL_SLOW_LIB) $(abspath $(CARRIER_VIEW_DIR))/wola_carrier_slow.lib
stage_libs_top_fast     = $(CELL_FAST_LIB) $(abspath $(CARRIER_VIEW_DIR))/wola_carrier_fast.lib
stage_lefs_carrier      = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
stage_lefs_top          = $(abspath $(CARRIER_VIEW_DIR))/wola_carrier.lef
stage_sdc_carrier      := constraints/wola_carrier_func.sdc
stage_sdc_top          := constraints/wola_top_func.sdc

# Estimates and extraction alike take the vias at the technology LEF's
# resistance.
STAGE_LAYER_RC := flow/wola_top/layer_rc.tcl

# The final wires are extracted by the open extractor that sign-off runs, on
# the flow's DEF, with the flow's rules.
EXTRACTOR := openroad

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
# $(call stage_session,STAGE,CORNER)
define stage_session
	test -s $(STAGE_RESULTS)/$(1).odb || { echo "no $(1).odb in $(STAGE_RESULTS)"; exit 1; }
	STAGE_NAME=$(1) STAGE_CORNER=$(2) STAGE_WORK=$(abspath $(STAGE_WORK)) \
	STAGE_DB=$(STAGE_RESULTS)/$(1).odb \
	STAGE_LIBS="$(stage_libs_$(STAGE_LEVEL)_$(2))" \
	STAGE_SDC=$(stage_sdc_$(STAGE_LEVEL)) \
	STAGE_PARASITICS=$(stage_parasitics_$(1)) \
	STAGE_CAP_FACTOR=$(STAGE_CAP_FACTOR_$(2)) \
	STAGE_CLOCKS_BUILT=$(stage_clocks_built_$(1)) \
	LAYER_PARASITICS_FILE=$(abspath $(STAGE_LAYER_RC)) \
	PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
	$(call router_session,scripts/timing/stage_slack.tcl,$(STAGE_WORK)/$(1)_$(2).log)
	grep -h '^stage_slack:' $(STAGE_WORK)/$(1)_$(2).log >> $(STAGE_WORK)/slack.txt
endef

# The nominal extraction first, which each corner's session then scales
stage-slack:
	test -n "$(stage_sdc_$(STAGE_LEVEL))" || { echo "STAGE_LEVEL is carrier or top, not $(STAGE_LEVEL)"; exit 1; }
	rm -rf $(STAGE_WORK)
	mkdir -p $(STAGE_WORK)
	$(if $(filter 6_final,$(STAGES)),test -s $(STAGE_RESULTS)/6_final.def || { echo "no 6_final.def in $(STAGE_RESULTS)"; exit 1; })
	$(if $(filter 6_final,$(STAGES)),TECH_LEF=$(TECH_LEF) SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  EXTRACT_LEFS="$(stage_lefs_$(STAGE_LEVEL))" EXTRACT_DEF=$(STAGE_RESULTS)/6_final.def \
	  EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_SPEF=$(stage_parasitics_6_final) \
	  $(EXTRACTOR) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) scripts/timing/extract.tcl \
	  > $(STAGE_WORK)/extract.log 2>&1 || { tail -n 20 $(STAGE_WORK)/extract.log; exit 1; })
	$(foreach stage,$(STAGES),$(foreach corner,slow fast,$(call stage_session,$(stage),$(corner))$(newline)))
	test $$(wc -l < $(STAGE_WORK)/slack.txt) -eq $$(( 2 * $(words $(STAGES)) )) \
	  || { echo "a session gave no reading"; exit 1; }
	@echo "$(STAGE_RESULTS)"
	@sed 's/^stage_slack: //' $(STAGE_WORK)/slack.txt
