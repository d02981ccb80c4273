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

# -----------------------------------------------------------------------------
# Synthesis of the patched top
# -----------------------------------------------------------------------------
# The rest of this file reads the Makefile's settings, so it is included after
# them.
ECO_TOP     := $(BUILD)/wola_top_eco
ECO_RESULTS := $(call flow_results,$(ECO_TOP),wola_top)
ECO_RTL     := $(addprefix $(ECO)/,$(filter-out rtl/wola_top.sv,$(TOP_RTL)) $(ECO_ADDED) rtl/wola_top.sv)

ECO_SYNTH_INPUTS = $(ECO_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk

$(ECO_TOP)/synth.sha256: $(ECO_DESIGN) FORCE
	$(call stamp,$(ECO_SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(ECO_TOP)/synth/synth.v: $(ECO_TOP)/synth.sha256
	$(call synthesize,wola_top,$(ECO_TOP)/synth,$(ECO_RTL),$(TOP_SDC),wola_carrier,rst_n reg_rst_n)

synth-eco: $(ECO_TOP)/synth/synth.v

# -----------------------------------------------------------------------------
# Change list against the frozen routed top
# -----------------------------------------------------------------------------
# New CLIP cells start at the north end of the combiner in the east band,
# nearest the bridge that reads them.
ECO_ANCHOR := u_combiner.product_i[1][26]$$_DFF_PP0_

$(ECO_TOP)/change.tcl: $(ECO_TOP)/synth/synth.v $(TOP)/final.def scripts/eco/derive_change.py
	python3 scripts/eco/derive_change.py --frozen $(TOP)/final.v --frozen-def $(TOP)/final.def \
	  --patched $(ECO_TOP)/synth/synth.v --liberty $(CELL_SLOW_LIB) \
	  --macro-lef $(CARRIER_VIEW_DIR)/wola_carrier.lef --skip-port scan_out \
	  --scan-master sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 --anchor u_clip_status '$(ECO_ANCHOR)' \
	  --tcl $@ --report $(ECO_TOP)/change.txt

# -----------------------------------------------------------------------------
# Proof of the change list
# -----------------------------------------------------------------------------
# The frozen routed top with the change list and the scan stitch, the layout
# stage's edits ahead of placement, is proved equal to the patched RTL, with
# the partitions as boxes. A pass needs the checker's verdict, so an
# undecided run fails too.
PROVE_CHANGE_NAME ?= prove_change
PROVE_CHANGE_LIST ?= $(ECO_TOP)/change.tcl
PROVE_CHANGE      := $(BUILD)/$(PROVE_CHANGE_NAME)

prove-change: $(PROVE_CHANGE_LIST) $(TOP)/final.def $(ECO_DESIGN) $(ECO_TOP)/synth/synth.v
	rm -rf $(PROVE_CHANGE)
	mkdir -p $(PROVE_CHANGE)
	CHANGE_FROZEN_DB=$(TOP_RESULTS)/6_final.odb \
	ECO_CHANGE_LIST=$(abspath $(PROVE_CHANGE_LIST)) \
	CHANGE_NETLIST=$(abspath $(PROVE_CHANGE))/changed.v \
	$(call router_session,flow/wola_top_eco/change_netlist.tcl,$(PROVE_CHANGE)/changed.log)
	grep '^scan.tcl: ' $(PROVE_CHANGE)/changed.log
	$(call equivalence,wola_top,$(realpath $(BUILD))/$(PROVE_CHANGE_NAME)/equiv,$(PROVE_CHANGE)/changed.v,$(ECO_RTL),$(ECO_TOP)/synth/stages,clk reg_clk,wola_carrier)

# The same proof on a copy of the change list in which the AND gate added at
# core_rdata[17] is an OR gate. The checker must find the two unequal.
PROVE_FAULT_GATE := eco_and_u_register_bridge_core_rdata_17___DFFE_PP_D
PROVE_FAULT_LIST := $(BUILD)/prove_change_fault.tcl

prove-change-fault: $(PROVE_CHANGE_LIST) $(TOP)/final.def $(ECO_DESIGN) $(ECO_TOP)/synth/synth.v
	sed 's/^\(odb::dbInst_create .*findMaster \)sg13g2_and2_1\(\] {$(PROVE_FAULT_GATE)}\)$$/\1sg13g2_or2_1\2/' \
	  $(PROVE_CHANGE_LIST) > $(PROVE_FAULT_LIST)
	! cmp -s $(PROVE_CHANGE_LIST) $(PROVE_FAULT_LIST) \
	  || { echo "no AND gate $(PROVE_FAULT_GATE) in the change list"; exit 1; }
	if $(MAKE) --no-print-directory -o $(PROVE_CHANGE_LIST) -o $(TOP)/final.def -o $(ECO_DESIGN) \
	     -o $(ECO_TOP)/synth/synth.v prove-change \
	     PROVE_CHANGE_LIST=$(PROVE_FAULT_LIST) PROVE_CHANGE_NAME=prove_change_fault; then \
	  echo "the planted fault was proved equal"; exit 1; fi
	$(call equivalence_refuted,$(BUILD)/prove_change_fault/equiv)

# -----------------------------------------------------------------------------
# Layout stage on the frozen routed top
# -----------------------------------------------------------------------------
# The stage runs in a work folder of its own from the frozen top's final
# database and constraints, then the flow's final report and GDS merge.
ECO_FLOW_FILES = $(shell find flow/wola_top_eco -type f | sort)
ECO_LAYOUT_INPUTS = $(ECO_TOP)/change.tcl $(ECO_FLOW_FILES) $(TOP)/final.def $(CARRIER)/final.gds \
                    $(CARRIER_VIEWS) tools/tools.mk tools/export_layout.tcl

eco_flow = $(call flow_make,flow/wola_top/config.mk,$(ECO_TOP)/flow,wola_top,$(ECO_TOP)/synth/synth.v) \
	CARRIER_VIEWS=$(abspath $(CARRIER_VIEW_DIR)) CARRIER_GDS=$(abspath $(CARRIER)/final.gds) \
	$(call flow_keep_netlist,$(ECO_RESULTS))

$(ECO_TOP)/layout.sha256: $(ECO_TOP)/change.tcl $(TOP)/final.def FORCE
	$(call stamp,$(ECO_LAYOUT_INPUTS),$(LAYOUT_THREADS))

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.gds &: $(ECO_TOP)/layout.sha256
	rm -rf $(ECO_TOP)/flow $(ECO_TOP)/final.*
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(TOP_RESULTS)/6_final.spef $(ECO_RESULTS)/eco_start.spef
	$(eco_flow) run RUN_SCRIPT=$(abspath flow/wola_top_eco/eco.tcl) RUN_LOG_NAME_STEM=eco \
	  ECO_CHANGE_LIST=$(abspath $(ECO_TOP)/change.tcl) > $(ECO_TOP)/eco.log 2>&1 \
	  || { tail -n 40 $(ECO_TOP)/eco.log; exit 1; }
	! grep -E '^(Error|\[ERROR)' $(ECO_TOP)/eco.log
	test -s $(ECO_RESULTS)/6_1_fill.odb || { tail -n 40 $(ECO_TOP)/eco.log; echo "the ECO stage wrote no database"; exit 1; }
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/5_route.sdc
	$(eco_flow) do-6_final.sdc do-6_report do-gds > $(ECO_TOP)/finish.log 2>&1 \
	  || { tail -n 40 $(ECO_TOP)/finish.log; exit 1; }
	$(call export_layout,$(ECO_RESULTS)/6_final.odb,$(ECO_TOP)/final.def,$(ECO_TOP)/final.v)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_TOP)/final.gds

route-eco: $(ECO_TOP)/final.def

# Picture of the ECO top, at 2 um a pixel
$(ECO_TOP)/routed.png: $(ECO_TOP)/final.def $(CARRIER_VIEW_DIR)/wola_carrier.lef flow/wola_top/picture.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen \
	TECH_LEF=$(TECH_LEF) \
	SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	CARRIER_LEF=$(CARRIER_VIEW_DIR)/wola_carrier.lef \
	LAYOUT_DEF=$< \
	IMAGE=$@ \
	IMAGE_RESOLUTION=2.0 \
	$(LAYOUT_VIEWER) -exit flow/wola_top/picture.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }
	test -s $@

picture-eco: $(ECO_TOP)/routed.png

# -----------------------------------------------------------------------------
# The patched bench on the patched RTL, for the idle window and CLIP monitor
# -----------------------------------------------------------------------------
ECO_SIM := $(BUILD)/sim_eco

# These runs are on RTL alone, so they carry the bench's CLIP monitor. The
# sign-off bench cannot, since its mutants run on a flat netlist whose
# internal nets have no names.
$(ECO_SIM)/bench.f: $(ECO_DESIGN)
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL +define+WOLA_CLIP_MONITOR $(SIM_MODELS) $(ECO_RTL) \
	  $(ECO)/tb/wola_tb.sv > $@

sim-verilator-eco: $(ECO_SIM)/bench.f
	$(call verilate,$<,$(BENCH_TOP),$(ECO_SIM)/verilated)
	$(foreach run,$(BENCH_RUNS),$(call run_verilated,$(ECO_SIM)/verilated/bench,$(run) +cases=$(ECO)/tests/cases,$(ECO_SIM)/verilated_$(call run_name,$(run)).log)$(newline))

# -----------------------------------------------------------------------------
# Own checks on the ECO top
# -----------------------------------------------------------------------------
# The same checks as on the frozen top, with the ECO's netlists, sign-off run,
# design file and bench, each in folders of its own.
ECO_CHECK_SETTINGS := TOP_SIGNOFF=$(BUILD)/signoff/wola_top_eco POWER_DIR=$(BUILD)/power_eco \
                      CHECK_WORK=$(BUILD)/checks_eco CHECK_TOP_FINAL=$(ECO_TOP)/final.v \
                      CHECK_TOP_SYNTH=$(ECO_TOP)/synth/synth.v CHECK_TOP_DESIGN=$(ECO_DESIGN) \
                      IDLE_WINDOW_LOG=$(ECO_SIM)/verilated_test_idle.log \
                      ACTIVITY_BENCH=$(ECO)/tb/wola_tb.sv ACTIVITY_CASES=$(ECO)/tests/cases
ECO_OWN_CHECKS := check-floorplan check-floorplan-top check-scan check-fourstate check-bist-netlist \
                  check-ir check-flat-ir check-taps check-em sim-verilator-eco activity check-idle \
                  check-flat-timing

own-checks-eco: $(ECO_DESIGN)
	$(MAKE) -k -j1 $(ECO_OWN_CHECKS) $(ECO_CHECK_SETTINGS)

signoff-eco: route-eco $(ECO_TOP)/synth/synth.v
	signoff run signoff/wola_top_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# -----------------------------------------------------------------------------
# Views of the ECO top for the hand-off
# -----------------------------------------------------------------------------
# Timing views at the slow and fast corners, one corner to a session, and the
# LEF abstract, from the ECO's final database
ECO_VIEW_DIR := $(ECO_TOP)/final_views
ECO_VIEWS    := $(ECO_VIEW_DIR)/wola_top.lef \
                $(foreach corner,$(TOP_CORNERS),$(ECO_VIEW_DIR)/wola_top_$(corner).lib)

# $(call eco_session,NAME,SCRIPT,RESULT,SETTINGS)
define eco_session
	$(eco_flow) run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(1) $(4) > $(ECO_VIEW_DIR)/$(1).log 2>&1 \
	  || { tail -n 40 $(ECO_VIEW_DIR)/$(1).log; exit 1; }
	test -s $(ECO_RESULTS)/$(3) || { tail -n 20 $(ECO_VIEW_DIR)/$(1).log; echo "$(1) wrote no $(3)"; exit 1; }
	cp $(ECO_RESULTS)/$(3) $(ECO_VIEW_DIR)/
endef

$(ECO_VIEWS) &: $(ECO_TOP)/final.def $(TOP_VIEW_SCRIPTS) $(CARRIER_VIEWS)
	rm -rf $(ECO_VIEW_DIR)
	mkdir -p $(ECO_VIEW_DIR)
	rm -f $(ECO_RESULTS)/wola_top.lef $(ECO_RESULTS)/wola_top_*.lib
	$(foreach corner,$(TOP_CORNERS),$(call eco_session,view_$(corner),flow/wola_top/timing_view.tcl,wola_top_$(corner).lib,VIEW_CORNER=$(corner))$(newline))
	$(call eco_session,abstract,flow/wola_top/abstract.tcl,wola_top.lef)
	! grep -EH '$(FLOW_LOG_FAULTS)' $(ECO_VIEW_DIR)/*.log \
	  || { echo "constraint faults in the view logs (above)"; exit 1; }

eco-views: $(ECO_VIEWS)

# -----------------------------------------------------------------------------
# Paths into and out of CLIP
# -----------------------------------------------------------------------------
# The worst setup path at the slow corner and hold path at the fast one, on
# the netlist and parasitics of the ECO's sign-off run, for the run record
ECO_SIGNOFF := $(BUILD)/signoff/wola_top_eco
CLIP_PATHS  := $(ECO_TOP)/clip_paths

# $(call clip_paths,CORNER,RC,CHECK)
clip_paths = CLIP_CORNER=$(1) CLIP_CHECK=$(3) \
	CLIP_LIBS="$(LIBS_$(1)) $(CARRIER_VIEW_DIR)/wola_carrier_$(1).lib" \
	CLIP_NETLIST=$(ECO_SIGNOFF)/layout/final.v CLIP_SPEF=$(ECO_SIGNOFF)/parasitics/$(2).spef \
	CLIP_SDC=constraints/wola_top_func.sdc \
	sta -no_init -exit scripts/eco/clip_paths.tcl > $(CLIP_PATHS)/$(1)_$(3).rpt 2>&1 \
	|| { tail -n 20 $(CLIP_PATHS)/$(1)_$(3).rpt; exit 1; }; grep '^PATH' $(CLIP_PATHS)/$(1)_$(3).rpt

clip-paths:
	mkdir -p $(CLIP_PATHS)
	$(call clip_paths,slow,slow_1p08V_125C,max)
	$(call clip_paths,fast,fast_1p32V_m40C,min)
