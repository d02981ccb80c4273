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

# -----------------------------------------------------------------------------
# Top's slack at the partitions' pins
# -----------------------------------------------------------------------------
# The top's sign-off layout and parasitics with the partition views that
# PINS_VIEWS names, one session for each mode and corner
.PHONY: partition-pin-slack

PINS_VIEWS       ?= $(BUILD)/wola_carrier_lp/signoff_views
PINS_TOP_SIGNOFF ?= $(BUILD)/signoff/wola_top_lp
PINS_WORK        ?= $(BUILD)/partition_pins/$(notdir $(PINS_VIEWS))
PINS_MODES       := func shift mbist
PINS_CORNERS     := slow fast
PINS_RC_slow     := slow_1p08V_125C
PINS_RC_fast     := fast_1p32V_m40C
PINS_RUNS        := $(foreach mode,$(PINS_MODES),$(foreach corner,$(PINS_CORNERS),$(mode)_$(corner)))

$(PINS_WORK)/%.txt: FORCE
	mkdir -p $(@D)
	PINS_MODE=$(word 1,$(subst _, ,$*)) PINS_CORNER=$(word 2,$(subst _, ,$*)) \
	PINS_LIBS="$(HANDOFF_KIT_$(word 2,$(subst _, ,$*))) $(PINS_VIEWS)/wola_carrier_$(word 2,$(subst _, ,$*)).lib" \
	PINS_NETLIST=$(PINS_TOP_SIGNOFF)/layout/final.v PINS_PARTITION=wola_carrier \
	PINS_SPEF=$(PINS_TOP_SIGNOFF)/parasitics/$(PINS_RC_$(word 2,$(subst _, ,$*))).spef \
	PINS_SDC=constraints/wola_top_$(word 1,$(subst _, ,$*)).sdc \
	sta -no_init -exit scripts/timing/partition_pins.tcl > $@.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^TIMED ' $@.log; then \
	  grep -E '^FAIL|Error' $@.log | head -n 5; echo "FAIL partition pins $*: no reading (exit $$status), see $@.log"; exit 1; fi
	grep '^pins: ' $@.log | sed 's/^pins: //' > $@

partition-pin-slack: $(foreach run,$(PINS_RUNS),$(PINS_WORK)/$(run).txt)
	@echo "$(PINS_VIEWS) on $(PINS_TOP_SIGNOFF)"
	@cat $^

# -----------------------------------------------------------------------------
# Partition port budgets against what the top delivers
# -----------------------------------------------------------------------------
# For each mode at the slow and fast corners, the partition's sign-off
# netlist is timed alone with its own constraints, and the top's with every
# partition linked as a netlist, both with sign-off's parasitics. Both read
# the times at the same cells behind each partition pin.
.PHONY: check-port-budgets check-port-budgets-fail port-budgets-table

DELIVERY_WORK    ?= $(POWER_DIR)/port_budgets
DELIVERY_SDC_DIR ?= constraints
DELIVERY_MODES   := func shift mbist
DELIVERY_CORNERS := slow fast
DELIVERY_RC_slow := slow_1p08V_125C
DELIVERY_RC_fast := fast_1p32V_m40C
DELIVERY_RUNS    := $(foreach mode,$(DELIVERY_MODES),$(foreach corner,$(DELIVERY_CORNERS),$(mode)_$(corner)))

delivery_mode   = $(word 1,$(subst _, ,$(1)))
delivery_corner = $(word 2,$(subst _, ,$(1)))

# $(call delivery_session,LEVEL,RUN,SDC,OUT[,PINS])
delivery_session = DELIVERY_LEVEL=$(1) DELIVERY_MODE=$(call delivery_mode,$(2)) DELIVERY_CORNER=$(call delivery_corner,$(2)) \
	DELIVERY_LIBS="$(LIBS_$(call delivery_corner,$(2)))" DELIVERY_SDC=$(3) DELIVERY_OUT=$(4) DELIVERY_PINS=$(5) \
	DELIVERY_PARTITION=$(PARTITION_NAME) \
	DELIVERY_PARTITION_NETLIST=$(PARTITION_SIGNOFF)/layout/final.v \
	DELIVERY_PARTITION_SPEF=$(PARTITION_SIGNOFF)/parasitics/$(DELIVERY_RC_$(call delivery_corner,$(2))).spef \
	DELIVERY_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v \
	DELIVERY_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(DELIVERY_RC_$(call delivery_corner,$(2))).spef \
	sta -no_init -exit scripts/timing/port_delivery.tcl > $(4).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^TIMED ' $(4).log || grep -q '^FAIL' $(4).log; then \
	  grep -E '^FAIL|Error' $(4).log | head -n 5; \
	  echo "FAIL port budgets $(1) $(2): the session stopped (exit $$status), see $(4).log"; rm -f $(4); exit 1; fi

# Each flat session reads its partition session's list, which is kept.
.PRECIOUS: $(DELIVERY_WORK)/partition_%.tsv

$(DELIVERY_WORK)/partition_%.tsv: FORCE
	mkdir -p $(@D)
	$(call delivery_session,partition,$*,$(DELIVERY_SDC_DIR)/$(PARTITION_NAME)_$(call delivery_mode,$*).sdc,$@)

$(DELIVERY_WORK)/flat_%.tsv: $(DELIVERY_WORK)/partition_%.tsv
	$(call delivery_session,flat,$*,constraints/wola_top_$(call delivery_mode,$*).sdc,$@,$<)

# $(call port_budgets,WORK,RUNS)
port_budgets = python3 scripts/timing/port_delivery.py --work $(1) --runs $(2) --out $(1)/port_budgets.tsv \
	--summary $(1)/summary.txt

# The sessions run side by side, one thread each, however the own checks are
# called.
DELIVERY_JOBS ?= 6

check-port-budgets:
	$(MAKE) --no-print-directory -j$(DELIVERY_JOBS) $(foreach run,$(DELIVERY_RUNS),$(DELIVERY_WORK)/flat_$(run).tsv)
	$(call port_budgets,$(DELIVERY_WORK),$(DELIVERY_RUNS))

# The summary of the last check, as the documents show it
PORT_BUDGETS_TABLE ?= doc/generated/port_budgets.txt

port-budgets-table:
	python3 scripts/timing/port_delivery.py --work $(DELIVERY_WORK) --runs $(DELIVERY_RUNS) \
	  --out $(DELIVERY_WORK)/port_budgets.tsv --summary $(PORT_BUDGETS_TABLE) \
	  --title "Generated by scripts/timing/port_delivery.py (make port-budgets-table) from $(PARTITION_SIGNOFF) and $(TOP_SIGNOFF)"

# The partition's sample input budget of the sign-off modes cut by 1 ns,
# timed against the top's delivery in functional mode at the slow corner
DELIVERY_BAD = $(DELIVERY_WORK)/bad

check-port-budgets-fail: $(DELIVERY_WORK)/flat_func_slow.tsv
	rm -rf $(DELIVERY_BAD)
	mkdir -p $(DELIVERY_BAD)/constraints
	cp $(DELIVERY_SDC_DIR)/$(PARTITION_NAME)*.sdc $(DELIVERY_BAD)/constraints/
	awk '/set sample_input_budget/ && ++seen == 2 { $$3 = $$3 - 1.0 } { print }' \
	  $(DELIVERY_SDC_DIR)/$(PARTITION_NAME).sdc > $(DELIVERY_BAD)/constraints/$(PARTITION_NAME).sdc
	diff $(DELIVERY_SDC_DIR)/$(PARTITION_NAME).sdc $(DELIVERY_BAD)/constraints/$(PARTITION_NAME).sdc; test $$? -eq 1
	$(call delivery_session,partition,func_slow,$(DELIVERY_BAD)/constraints/$(PARTITION_NAME)_func.sdc,$(DELIVERY_BAD)/partition_func_slow.tsv)
	cp $< $(DELIVERY_BAD)/
	$(call port_budgets,$(DELIVERY_BAD),func_slow) > $(DELIVERY_BAD)/verdict.txt 2>&1; \
	status=$$?; cat $(DELIVERY_BAD)/verdict.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL port budgets func_slow in_data' $(DELIVERY_BAD)/verdict.txt; then \
	  echo "check-port-budgets did not fail on its bad input (exit $$status)"; exit 1; fi
