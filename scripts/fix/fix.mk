# =============================================================================
# fix.mk : patched copy and bench runs of release 1.4's corrections
# =============================================================================

.PHONY: fx-sources sim-fx sim-fx-frozen

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------
# The frozen RTL, bench, model and cases are copied to build/fx, and the
# patches of eco/, lp/ and fix/ are applied there in that order, so that the
# copy holds release 1.3's function with the corrections and rtl/ and tb/
# keep release 1.0.
FX          ?= build/fx
FX_PATCHES  := $(sort $(wildcard fix/*.patch))
FX_CASES     = $(shell find fix/cases -type f 2>/dev/null | sort)
FX_DESIGNS  := $(FX)/designs/wola_carrier.json $(FX)/designs/wola_top.json

FX_SOURCE_INPUTS = $(ECO_PATCHES) $(LP_PATCHES) $(FX_PATCHES) $(ECO_CASES) $(FX_CASES) scripts/eco/design_json.py \
                   scripts/fix/fix.mk designs/wola_carrier.json designs/wola_top.json \
                   $(shell find $(LP_COPIED) -type f | sort)

$(FX)/sources.sha256: $(FX_SOURCE_INPUTS) FORCE
	$(call stamp,$(FX_SOURCE_INPUTS),$(ECO_ADDED))

$(FX_DESIGNS) &: $(FX)/sources.sha256
	test -n "$(FX_PATCHES)" || { echo "no patch in fix/"; exit 1; }
	rm -rf $(FX)/rtl $(FX)/tb $(FX)/model $(FX)/tests $(FX)/designs
	mkdir -p $(FX)/tests $(FX)/designs
	cp -r rtl tb model $(FX)/
	cp -r tests/cases $(FX)/tests/
	$(foreach patch,$(ECO_PATCHES) $(LP_PATCHES) $(FX_PATCHES),patch -d $(FX) -p1 --forward --no-backup-if-mismatch < $(patch)$(newline))
	if [ -n "$(ECO_CASES)" ]; then cp -r eco/cases/. $(FX)/tests/cases/; fi
	if [ -n "$(FX_CASES)" ]; then cp -r fix/cases/. $(FX)/tests/cases/; fi
	python3 scripts/eco/design_json.py --design designs/wola_carrier.json --copy $(FX) \
	  --out $(FX)/designs/wola_carrier.json
	python3 scripts/eco/design_json.py --design designs/wola_top.json --copy $(FX) \
	  --add $(ECO_ADDED) --out $(FX)/designs/wola_top.json

fx-sources: $(FX_DESIGNS)

# -----------------------------------------------------------------------------
# Both benches on the patched copy, in the simulator
# -----------------------------------------------------------------------------
# One log for each run. sim-fx-frozen runs the patched bench on release 1.3's
# RTL (build/lp), where the runs that hold the tests of the corrections fail.
FX_SIM          := $(BUILD)/sim_fx
FX_CARRIER_RTL  := $(addprefix $(FX)/,$(LP_FROZEN_CARRIER_RTL))
FX_TOP_RTL      := $(addprefix $(FX)/,$(filter-out rtl/wola_top.sv,$(TOP_RTL)) $(ECO_ADDED) rtl/wola_top.sv)
FX_SIM_LOGS     := $(LP_CARRIER_TESTS:%=$(FX_SIM)/carrier_%.log) $(LP_TOP_TESTS:%=$(FX_SIM)/top_%.log)
FX_FROZEN_LOGS  := $(LP_TOP_TESTS:%=$(FX_SIM)/frozen_top_%.log)

$(FX_SIM)/carrier.f $(FX_SIM)/top.f $(FX_SIM)/frozen_top.f &: $(FX_DESIGNS) $(LP_DESIGNS)
	mkdir -p $(FX_SIM)
	printf '%s\n' +define+FUNCTIONAL $(SIM_MODELS) $(FX_CARRIER_RTL) $(FX)/tb/wola_carrier_tb.sv > $(FX_SIM)/carrier.f
	printf '%s\n' +define+FUNCTIONAL $(SIM_MODELS) $(FX_TOP_RTL) $(FX)/tb/wola_tb.sv > $(FX_SIM)/top.f
	printf '%s\n' +define+FUNCTIONAL $(SIM_MODELS) $(LP_TOP_RTL) $(FX)/tb/wola_tb.sv > $(FX_SIM)/frozen_top.f

$(FX_SIM)/carrier_%.log: $(FX_SIM)/carrier.f
	$(call simulate,$<,wola_carrier_tb,+test=$* +cases=$(FX)/tests/cases/carrier,$@.run)
	mv $@.run $@

$(FX_SIM)/top_%.log: $(FX_SIM)/top.f
	$(call simulate,$<,wola_tb,+test=$* +cases=$(FX)/tests/cases,$@.run)
	mv $@.run $@

$(FX_SIM)/frozen_top_%.log: $(FX_SIM)/frozen_top.f
	$(call simulate,$<,wola_tb,+test=$* +cases=$(FX)/tests/cases,$@.run)
	mv $@.run $@

sim-fx: $(FX_SIM_LOGS)

sim-fx-frozen: $(FX_FROZEN_LOGS)

# -----------------------------------------------------------------------------
# Synthesis of the patched levels
# -----------------------------------------------------------------------------
# The partition's corrections touch an assertion alone, so its patched copy
# must synthesize to release 1.2's netlist, on which release 1.3's partition
# stands.
FX_CARRIER := $(BUILD)/wola_carrier_fx
FX_CARRIER_SETTINGS = CARRIER=$(FX_CARRIER) \
                      CARRIER_DESIGN=$(FX)/designs/wola_carrier.json \
                      CARRIER_CONFIG=flow/wola_carrier_lp/config.mk

.PHONY: synth-fx-carrier check-fx-carrier-netlist synth-fx fx-change route-fx-top

synth-fx-carrier: $(FX_DESIGNS)
	$(MAKE) --no-print-directory $(FX_CARRIER_SETTINGS) $(FX_CARRIER)/synth/synth.v

check-fx-carrier-netlist: synth-fx-carrier synth-lp-carrier
	cmp $(FX_CARRIER)/synth/synth.v $(LP_CARRIER)/synth/synth.v \
	  || { echo "the corrected partition does not synthesize to release 1.2's netlist"; exit 1; }
	@echo "the corrected partition synthesizes to release 1.2's netlist"

FX_TOP     := $(BUILD)/wola_top_fx
FX_RESULTS := $(call flow_results,$(FX_TOP),wola_top)

FX_SYNTH_INPUTS = $(FX_TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk

$(FX_TOP)/synth.sha256: $(FX_DESIGNS) FORCE
	$(call stamp,$(FX_SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(FX_TOP)/synth/synth.v: $(FX_TOP)/synth.sha256
	$(call synthesize,wola_top,$(FX_TOP)/synth,$(FX_TOP_RTL),$(TOP_SDC),wola_carrier,rst_n reg_rst_n)

synth-fx: $(FX_TOP)/synth/synth.v

# -----------------------------------------------------------------------------
# Change list against release 1.3's routed top
# -----------------------------------------------------------------------------
# The port registers keep their cells and places under the names of the
# corrected synthesis, and the spares stay as they are.
$(FX_TOP)/change.tcl: $(FX_TOP)/synth/synth.v $(SP_TOP)/final.def scripts/eco/derive_change.py
	python3 scripts/eco/derive_change.py --frozen $(SP_TOP)/final.v --frozen-def $(SP_TOP)/final.def \
	  --patched $(FX_TOP)/synth/synth.v --liberty $(CELL_SLOW_LIB) \
	  --macro-lef $(LP_CARRIER_VIEW_DIR)/wola_carrier.lef --skip-port scan_out \
	  --scan-master sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 --keep-frozen 'spare_g*' --rename-stem \
	  --remove-unread --prefix fix_ --tcl $@ --report $(FX_TOP)/change.txt

fx-change: $(FX_TOP)/change.tcl

# -----------------------------------------------------------------------------
# Layout stages on release 1.3's routed top
# -----------------------------------------------------------------------------
# The stages run in a work folder of their own from release 1.3's final
# database, constraints and parasitics, then the flow's final report and GDS
# merge. The partitions stay release 1.3's, read through release 1.2's
# abstract as in release 1.3. The first stage (eco.tcl) places, repairs and
# routes the change list and keeps its database as fix_routed.odb; the second
# (beside.tcl) moves the load muxes beside their registers and routes the
# nets on their pins again.
FX_FIX_INPUTS = $(FX_TOP)/change.tcl flow/wola_top_fx/eco.tcl flow/wola_top_fx/taps.tcl scripts/fix/rename_sdc.py \
                $(SP_TOP)/final.def $(SP_CARRIER)/final.gds $(LP_CARRIER_VIEW_DIR)/wola_carrier.lef tools/tools.mk
FX_BESIDE_INPUTS = $(FX_TOP)/fix.sha256 flow/wola_top_fx/beside.tcl $(SP_TOP)/final.def tools/tools.mk tools/export_layout.tcl

fx_flow = $(call flow_make,flow/wola_top/config.mk,$(FX_TOP)/flow,wola_top,$(FX_TOP)/synth/synth.v) \
	CARRIER_VIEWS=$(abspath $(LP_CARRIER_VIEW_DIR)) CARRIER_GDS=$(abspath $(SP_CARRIER)/final.gds) \
	$(call flow_keep_netlist,$(FX_RESULTS))

$(FX_TOP)/fix.sha256: $(FX_TOP)/change.tcl $(SP_TOP)/final.def FORCE
	$(call stamp,$(FX_FIX_INPUTS),$(LAYOUT_THREADS))

$(FX_RESULTS)/fix_routed.odb: $(FX_TOP)/fix.sha256
	rm -rf $(FX_TOP)/flow $(FX_TOP)/final.*
	mkdir -p $(FX_RESULTS)
	cp $(SP_TOP_RESULTS)/6_final.odb $(FX_RESULTS)/fix_start.odb
	cp $(SP_TOP_RESULTS)/6_1_fill.sdc $(FX_RESULTS)/fix_start.sdc
	python3 scripts/fix/rename_sdc.py --report $(FX_TOP)/change.txt --sdc $(FX_RESULTS)/fix_start.sdc \
	  --out $(FX_RESULTS)/fix_renamed.sdc
	cp $(SP_TOP_RESULTS)/6_final.spef $(FX_RESULTS)/fix_start.spef
	$(fx_flow) run RUN_SCRIPT=$(abspath flow/wola_top_fx/eco.tcl) RUN_LOG_NAME_STEM=fix \
	  ECO_CHANGE_LIST=$(abspath $(FX_TOP)/change.tcl) > $(FX_TOP)/fix.log 2>&1 \
	  || { tail -n 40 $(FX_TOP)/fix.log; exit 1; }
	! grep -E '^(Error|\[ERROR)' $(FX_TOP)/fix.log
	test -s $(FX_RESULTS)/6_1_fill.odb || { tail -n 40 $(FX_TOP)/fix.log; echo "the layout stage wrote no database"; exit 1; }
	mv $(FX_RESULTS)/6_1_fill.odb $@

# Release 1.3's cell names, which the second stage never moves
$(FX_TOP)/frozen_cells.txt: $(SP_TOP)/final.def
	awk '/^COMPONENTS /{on=1; next} /^END COMPONENTS/{on=0} on && $$1 == "-" {gsub(/\\/, "", $$2); print $$2}' $< > $@
	test -s $@

$(FX_TOP)/layout.sha256: $(FX_TOP)/fix.sha256 FORCE
	$(call stamp,$(FX_BESIDE_INPUTS),$(LAYOUT_THREADS))

$(FX_TOP)/final.def $(FX_TOP)/final.v $(FX_TOP)/final.gds &: $(FX_TOP)/layout.sha256 $(FX_RESULTS)/fix_routed.odb $(FX_TOP)/frozen_cells.txt
	rm -f $(FX_TOP)/final.* $(FX_RESULTS)/6_1_fill.* $(FX_RESULTS)/6_final.* $(FX_RESULTS)/5_route.sdc
	$(fx_flow) run RUN_SCRIPT=$(abspath flow/wola_top_fx/beside.tcl) RUN_LOG_NAME_STEM=beside \
	  BESIDE_FROZEN_CELLS=$(abspath $(FX_TOP)/frozen_cells.txt) > $(FX_TOP)/beside.log 2>&1 \
	  || { tail -n 40 $(FX_TOP)/beside.log; exit 1; }
	! grep -E '^(Error|\[ERROR)' $(FX_TOP)/beside.log
	test -s $(FX_RESULTS)/6_1_fill.odb || { tail -n 40 $(FX_TOP)/beside.log; echo "the second layout stage wrote no database"; exit 1; }
	cp $(FX_RESULTS)/fix_renamed.sdc $(FX_RESULTS)/6_1_fill.sdc
	cp $(FX_RESULTS)/fix_renamed.sdc $(FX_RESULTS)/5_route.sdc
	$(fx_flow) do-6_final.sdc do-6_report do-gds > $(FX_TOP)/finish.log 2>&1 \
	  || { tail -n 40 $(FX_TOP)/finish.log; exit 1; }
	$(call export_layout,$(FX_RESULTS)/6_final.odb,$(FX_TOP)/final.def,$(FX_TOP)/final.v)
	cp $(FX_RESULTS)/6_final.gds $(FX_TOP)/final.gds

route-fx-top: $(FX_TOP)/final.def

# Picture of the routed top of release 1.4, as release 1.0's
$(FX_TOP)/routed.png: $(FX_TOP)/final.def $(LP_CARRIER_VIEW_DIR)/wola_carrier.lef flow/wola_top/picture.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	CARRIER_LEF=$(LP_CARRIER_VIEW_DIR)/wola_carrier.lef LAYOUT_DEF=$< IMAGE=$@ IMAGE_RESOLUTION=2.0 \
	$(LAYOUT_VIEWER) -exit flow/wola_top/picture.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	test -s $@

# The same top with only the cells that release 1.4 added, and the port
# registers that it renamed, drawn
$(FX_TOP)/change.png: $(FX_TOP)/final.def $(SP_TOP)/final.def scripts/fix/new_cells.py scripts/fix/picture.tcl
	python3 scripts/fix/new_cells.py --start $(SP_TOP)/final.def --layout $< --out $(FX_TOP)/new_cells.txt
	rm -f $@
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	CARRIER_LEF=$(LP_CARRIER_VIEW_DIR)/wola_carrier.lef LAYOUT_DEF=$< KEEP_CELLS=$(FX_TOP)/new_cells.txt \
	IMAGE=$@ IMAGE_RESOLUTION=2.0 \
	$(LAYOUT_VIEWER) -exit scripts/fix/picture.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	test -s $@

picture-fx: $(FX_TOP)/routed.png $(FX_TOP)/change.png

# -----------------------------------------------------------------------------
# Sign-off of release 1.4
# -----------------------------------------------------------------------------
# The partition is release 1.3's layout, judged against the corrected copy.
# Its views for the top's sign-off are written from that run, one corner to a
# session, and the top is signed off on them.
FX_VIEW_SETTINGS := HANDOFF_CARRIER_SIGNOFF=$(BUILD)/signoff/wola_carrier_fx \
                    SIGNOFF_VIEW_DIR=$(FX_CARRIER)/signoff_views

.PHONY: signoff-fx-carrier signoff-fx-top own-checks-fx sim-verilator-fx picture-fx

signoff-fx-carrier: route-sp-carrier lp-compare-list $(FX_DESIGNS)
	signoff run signoff/wola_carrier_fx.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-fx-top: route-fx-top $(FX_DESIGNS)
	$(MAKE) signoff-views $(FX_VIEW_SETTINGS)
	signoff run signoff/wola_top_fx.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# -----------------------------------------------------------------------------
# Own checks on the release 1.4 top
# -----------------------------------------------------------------------------
# Release 1.3's own checks with release 1.4's top, sign-off runs and bench,
# and the spare check of both levels, whose groups release 1.4 leaves alone
$(FX_SIM)/bench.f: $(FX_DESIGNS)
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL +define+WOLA_CLIP_MONITOR $(SIM_MODELS) $(FX_TOP_RTL) $(FX)/tb/wola_tb.sv > $@

sim-verilator-fx: $(FX_SIM)/bench.f
	$(call verilate,$<,$(BENCH_TOP),$(FX_SIM)/verilated)
	$(foreach run,$(BENCH_RUNS),$(call run_verilated,$(FX_SIM)/verilated/bench,$(run) +cases=$(FX)/tests/cases,$(FX_SIM)/verilated_$(call run_name,$(run)).log)$(newline))

FX_CHECK_SETTINGS := TOP_SIGNOFF=$(BUILD)/signoff/wola_top_fx PARTITION_SIGNOFF=$(BUILD)/signoff/wola_carrier_fx \
                     POWER_DIR=$(BUILD)/power_fx CHECK_WORK=$(BUILD)/checks_fx \
                     CHECK_TOP_FINAL=$(FX_TOP)/final.v CHECK_TOP_SYNTH=$(FX_TOP)/synth/synth.v \
                     CHECK_CARRIER_FINAL=$(SP_CARRIER)/final.v CHECK_CARRIER_PLACED=$(LP_CARRIER)/placed.v \
                     CHECK_CARRIER_SYNTH=$(LP_CARRIER)/synth/synth.v CHECK_TOP_DESIGN=$(FX)/designs/wola_top.json \
                     PARTITION_LEF=$(LP_CARRIER_VIEW_DIR)/wola_carrier.lef \
                     PARTITION_LIBERTY=$(LP_CARRIER_VIEW_DIR)/wola_carrier_typ.lib \
                     IDLE_WINDOW_LOG=$(FX_SIM)/verilated_test_idle.log \
                     ACTIVITY_BENCH=$(FX)/tb/wola_tb.sv ACTIVITY_CASES=$(FX)/tests/cases \
                     SPARES_TOP_DEF=$(FX_TOP)/final.def SPARES_TOP_NETLIST=$(FX_TOP)/final.v \
                     SPARES_TOP_LIST=$(FX_TOP)/spares.tsv SPARES_TOP_START=$(SP_TOP)/final.def \
                     SPARES_TOP_SCOPE=spares
FX_OWN_CHECKS := $(filter-out sim-verilator-lp,$(LP_OWN_CHECKS:sim-verilator-lp=sim-verilator-fx)) \
                 check-spares check-spares-fail check-spares-fx-fail

own-checks-fx: $(FX_DESIGNS)
	status=0; \
	$(MAKE) --no-print-directory -k -j1 check-floorplan $(LP_CARRIER_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory -k -j1 $(FX_OWN_CHECKS) $(FX_CHECK_SETTINGS) || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Function checks on the patched copy
# -----------------------------------------------------------------------------
.PHONY: bench-signoff-fx-carrier bench-signoff-fx-top

bench-signoff-fx-carrier: fx-sources lp-compare-list
	signoff run signoff/wola_carrier_fx.toml -j $(THREADS) --only $(FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff/wola_carrier_fx.bench

bench-signoff-fx-top: fx-sources
	signoff run signoff/wola_top_fx.toml -j $(THREADS) --only $(FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff/wola_top_fx.bench

# -----------------------------------------------------------------------------
# The top's abstract, for the hand-off
# -----------------------------------------------------------------------------
FX_TOP_VIEW_DIR := $(FX_TOP)/final_views
FX_TOP_VIEWS    := $(FX_TOP_VIEW_DIR)/wola_top.lef

$(FX_TOP_VIEWS): $(FX_TOP)/final.def flow/wola_top/abstract.tcl
	rm -rf $(FX_TOP_VIEW_DIR)
	mkdir -p $(FX_TOP_VIEW_DIR)
	rm -f $(FX_RESULTS)/wola_top.lef
	$(fx_flow) run RUN_SCRIPT=$(abspath flow/wola_top/abstract.tcl) RUN_LOG_NAME_STEM=abstract \
	  > $(FX_TOP_VIEW_DIR)/abstract.log 2>&1 || { tail -n 40 $(FX_TOP_VIEW_DIR)/abstract.log; exit 1; }
	test -s $(FX_RESULTS)/wola_top.lef || { echo "abstract wrote no wola_top.lef"; exit 1; }
	cp $(FX_RESULTS)/wola_top.lef $(FX_TOP_VIEW_DIR)/

# -----------------------------------------------------------------------------
# The tests of the corrections on release 1.3's RTL
# -----------------------------------------------------------------------------
# The reg_reset run must hang on the register port and the mbist run must stop
# on the discard check, each with its own line.
.PHONY: check-fx-tests-fail

# $(call frozen_must_fail,TEST,PATTERN)
define frozen_must_fail
	$(SIM_EXE) sim -f $(FX_SIM)/frozen_top.f --top wola_tb --timescale 1ns/1ps --seed 1 --threads $(THREADS) \
	  +test=$(1) +cases=$(FX)/tests/cases +period_ns=$(CORE_PERIOD) > $(FX_SIM)/frozen_fail_$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || ! grep -Eq '$(2)' $(FX_SIM)/frozen_fail_$(1).log; then \
	  tail -n 20 $(FX_SIM)/frozen_fail_$(1).log; \
	  echo "the $(1) run did not fail on release 1.3 as it must (exit $$status)"; exit 1; fi; \
	grep -Em1 '$(2)' $(FX_SIM)/frozen_fail_$(1).log
endef

check-fx-tests-fail: $(FX_SIM)/frozen_top.f
	$(call frozen_must_fail,reg_reset,^BENCH FAIL register access to [0-9a-f]+ raised at cycle [0-9]+ not acknowledged within 1 us)
	$(call frozen_must_fail,mbist,wola_carrier_input\.sv:[0-9]+: \[ProcAssertFail\] concurrent assertion failed)
	@echo "PASS check-fx-tests-fail: both tests fail on release 1.3's RTL"

# The top's spare check against release 1.3 keeps the start's spares alone,
# since the change adds and removes cells. A copy of the top's DEF with one
# spare moved by a site must fail it.
SPARES_FX_BAD_DIR  := $(BUILD)/spares_bad_fx
SPARES_FX_BAD_CELL := spare_g01_nand2_1_0
.PHONY: check-spares-fx-fail

check-spares-fx-fail:
	mkdir -p $(SPARES_FX_BAD_DIR)
	python3 $(SPARES_SCRIPTS)/bad_inputs.py move $(FX_TOP)/final.def $(SPARES_FX_BAD_DIR)/final.def \
	  $(SPARES_FX_BAD_CELL) 480 0
	$(MAKE) --no-print-directory check-spares-top SPARES_TOP_DEF=$(SPARES_FX_BAD_DIR)/final.def \
	  SPARES_TOP_NETLIST=$(FX_TOP)/final.v SPARES_TOP_LIST=$(SPARES_FX_BAD_DIR)/spares.tsv \
	  SPARES_TOP_START=$(SP_TOP)/final.def SPARES_TOP_SCOPE=spares > $(SPARES_FX_BAD_DIR)/check.log 2>&1; \
	status=$$?; grep '^FAIL' $(SPARES_FX_BAD_DIR)/check.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL start: spare $(SPARES_FX_BAD_CELL) was a' $(SPARES_FX_BAD_DIR)/check.log; then \
	  echo "the spare check did not fail on the copy with $(SPARES_FX_BAD_CELL) moved"; exit 1; fi
	@echo "PASS check-spares-fx-fail: the check fails with $(SPARES_FX_BAD_CELL) moved"

# The kit's extra DRC rules on release 1.4's top, which its configuration
# leaves out as a release does above 10,000 cells. The partitions are black
# boxes, whose own sign-off run included these rules. Hours on a few cores.
DRC_EXTRA_FX := $(BUILD)/drc_extra_fx

.PHONY: drc-top-extra-fx

drc-top-extra-fx: route-fx-top
	mkdir -p $(DRC_EXTRA_FX)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/wola_top_fx.toml > $(DRC_EXTRA_FX)/wola_top_fx.toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_FX)/wola_top_fx.toml \
	  || { echo "signoff/wola_top_fx.toml sets no extra_rules = false to turn"; exit 1; }
	signoff run $(DRC_EXTRA_FX)/wola_top_fx.toml -j $(THREADS) --only drc --out $(DRC_EXTRA_FX)/run
