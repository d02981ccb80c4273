# =============================================================================
# Makefile : build, checks and sign-off of both levels
# =============================================================================

include tools/tools.mk
include tests/checks.mk
include tests/compare.mk
include scripts/power/checks.mk
include scripts/antenna/antenna.mk

.DELETE_ON_ERROR:
.PHONY: FORCE all tables signoff-release-1.2 cases model-check sim sim-verilator bench-signoff bench-signoff-top \
        bench-signoff-carrier bench-signoff-eco synth-eco route-eco picture-eco sim-verilator-eco \
        own-checks own-checks-eco signoff-eco eco-views clip-paths prove-change prove-change-fault \
        synth-carrier synth-top place-carrier place-top carrier-views equiv \
        early early-carrier early-top check-floorplan check-floorplan-top test \
        route-carrier route-top picture-carrier picture-top top-views signoff-carrier signoff drc-top-extra \
        handoff-carrier handoff clean

all: test

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
HB1_TAPS      ?= 19
THREADS       ?= 2
# The layout flows run at one fixed thread count, whatever THREADS is, since
# their results repeat exactly only at a fixed count.
LAYOUT_THREADS := 4
CORE_PERIOD   := 8.138
EQUIV_SECONDS ?= 1800

BUILD   := build
CARRIER := $(BUILD)/wola_carrier
TOP     := $(BUILD)/wola_top
SIM     := $(BUILD)/sim

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------
PLATFORM_DIR    := $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_DIR        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS           := RM_IHPSG13_2P_256x32_c2_bm_bist \
                   RM_IHPSG13_1P_256x32_c2_bm_bist \
                   RM_IHPSG13_1P_256x16_c2_bm_bist
CELL_SLOW_LIB   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIBS  := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
TECH_LEF        := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SIM_MODELS      := $(CELL_DIR)/verilog/sg13g2_udp.v \
                   $(CELL_DIR)/verilog/sg13g2_stdcell.v \
                   $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v)
SIGNOFF_SDC_DIR := /opt/signoff
LAYOUT_VIEWER   := openroad

# Scan flops are swapped in after the floorplan, and delay cells are left to
# hold repair.
SYNTH_DONT_USE  := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
                   sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp

# -----------------------------------------------------------------------------
# Sources, as the design files list them
# -----------------------------------------------------------------------------
json_field = $(shell python3 -c 'import json, sys, functools; \
  value = functools.reduce(lambda item, key: item[key], sys.argv[2:], json.load(open(sys.argv[1]))); \
  print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2) 2>/dev/null)

# A second partition (release 1.2) reuses the partition's rules with its own
# design file, flow folder and build folder given on make's command line.
CARRIER_DESIGN ?= designs/wola_carrier.json
CARRIER_CONFIG ?= flow/wola_carrier/config.mk

CARRIER_RTL   := $(call json_field,$(CARRIER_DESIGN),files)
TOP_RTL       := $(call json_field,designs/wola_top.json,files)
BENCH_TOP     := $(call json_field,designs/wola_top.json,bench top)
BENCH_FILES   := $(call json_field,designs/wola_top.json,bench files)
BENCH_RUNS    := $(call json_field,designs/wola_top.json,bench plusargs)
CASE_FILES     = $(shell find tests/cases -type f 2>/dev/null | sort)

CARRIER_SDC   := constraints/wola_carrier.sdc
TOP_SDC       := constraints/wola_top.sdc
CARRIER_FLOW_FILES = $(shell find flow/wola_carrier $(dir $(CARRIER_CONFIG)) -type f 2>/dev/null | sort -u)
# The top's view scripts run on the finished layout and are no input of it.
TOP_VIEW_SCRIPTS   := flow/wola_top/timing_view.tcl flow/wola_top/abstract.tcl
TOP_FLOW_FILES     = $(filter-out $(TOP_VIEW_SCRIPTS),$(shell find flow/wola_top -type f 2>/dev/null | sort))

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
define newline


endef

run_name = $(subst +,,$(subst =,_,$(1)))

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage is redone when the content of its inputs or its settings changes,
# not their dates. Its stamp holds a sha256 over both and is rewritten only
# when that sum changes. A missing input stops the stage.
# $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(@D)
	@test -n "$(strip $(1))" || { echo "$@: no inputs listed"; exit 1; }
	@sha256sum $(1) > $@.list
	@echo '$(strip $(2))' >> $@.list
	@sha256sum < $@.list > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

FORCE:

# -----------------------------------------------------------------------------
# Model outputs
# -----------------------------------------------------------------------------
tables:
	python3 model/gen_rtl_tables.py

cases:
	python3 model/gen_cases.py --hb1-taps $(HB1_TAPS) --out tests/cases
	python3 model/gen_carrier_cases.py --hb1-taps $(HB1_TAPS) --out tests/cases/carrier

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
SIM_INPUTS = $(SIM_MODELS) $(TOP_RTL) $(BENCH_FILES) $(CASE_FILES) designs/wola_top.json

$(SIM)/inputs.sha256: $(SIM_INPUTS) FORCE
	$(call stamp,$(SIM_INPUTS),$(BENCH_RUNS))

$(SIM)/bench.f: $(SIM)/inputs.sha256
	printf '%s\n' +define+FUNCTIONAL $(SIM_MODELS) $(TOP_RTL) $(BENCH_FILES) > $@

# Every run of the bench, in the simulator
$(SIM)/passed: $(SIM)/bench.f
	rm -f $@
	$(foreach run,$(BENCH_RUNS),$(call simulate,$<,$(BENCH_TOP),$(run),$(SIM)/$(call run_name,$(run)).log)$(newline))
	echo "$(BENCH_RUNS)" > $@

sim: $(SIM)/passed

# The same runs as sign-off builds them
sim-verilator: $(SIM)/bench.f
	$(call verilate,$<,$(BENCH_TOP),$(SIM)/verilated)
	$(foreach run,$(BENCH_RUNS),$(call run_verilated,$(SIM)/verilated/bench,$(run),$(SIM)/verilated_$(call run_name,$(run)).log)$(newline))

model-check:
	python3 model/test_model.py

# The function checks of each configuration, each in a folder of its own, so
# that the whole runs under build/signoff are kept. The three run side by side
# under a parallel make.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

bench-signoff-top:
	signoff run signoff/wola_top.toml -j $(THREADS) --only $(FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff/wola_top.bench

bench-signoff-carrier:
	signoff run signoff/wola_carrier.toml -j $(THREADS) --only $(FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff/wola_carrier.bench

bench-signoff-eco: eco-sources
	signoff run signoff/wola_top_eco.toml -j $(THREADS) --only $(FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff/wola_top_eco.bench

bench-signoff: bench-signoff-top bench-signoff-carrier bench-signoff-eco bench-signoff-lp-carrier bench-signoff-lp-top \
               bench-signoff-fx-carrier bench-signoff-fx-top

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH_SETTINGS = $(SRAM_SLOW_LIBS) $(SYNTH_DONT_USE)

CARRIER_SYNTH_INPUTS = $(CARRIER_RTL) $(CARRIER_SDC) tools/synth.tcl tools/tools.mk

$(CARRIER)/synth.sha256: $(CARRIER_SYNTH_INPUTS) FORCE
	$(call stamp,$(CARRIER_SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(CARRIER)/synth/synth.v: $(CARRIER)/synth.sha256
	$(call synthesize,wola_carrier,$(CARRIER)/synth,$(CARRIER_RTL),$(CARRIER_SDC),,rst_n)

synth-carrier: $(CARRIER)/synth/synth.v

# The partitions stay black boxes in the top's netlist.
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk

$(TOP)/synth.sha256: $(TOP_SYNTH_INPUTS) FORCE
	$(call stamp,$(TOP_SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(TOP)/synth/synth.v: $(TOP)/synth.sha256
	$(call synthesize,wola_top,$(TOP)/synth,$(TOP_RTL),$(TOP_SDC),wola_carrier,rst_n reg_rst_n)

synth-top: $(TOP)/synth/synth.v

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Each level runs the flow in its own folder, from floorplan to global
# placement, on the netlist of the synthesis stage.
flow_results = $(abspath $(1))/flow/results/ihp-sg13g2/$(2)/base
flow_logs    = $(abspath $(1))/flow/logs/ihp-sg13g2/$(2)/base

CARRIER_RESULTS := $(call flow_results,$(CARRIER),wola_carrier)
CARRIER_LOGS    := $(call flow_logs,$(CARRIER),wola_carrier)
TOP_RESULTS     := $(call flow_results,$(TOP),wola_top)
TOP_LOGS        := $(call flow_logs,$(TOP),wola_top)

CARRIER_PLACE_INPUTS = $(CARRIER)/synth/synth.v tools/tools.mk tools/export_layout.tcl $(CARRIER_FLOW_FILES) \
                       $(wildcard constraints/wola_carrier*.sdc)

# Every stage of the partition runs in the one work folder, each call with its
# own log. The netlist and constraints are copied in as the flow's synthesis
# results, which the calls keep.
# $(call carrier_flow,LOG,TARGETS)
carrier_flow = $(call flow_make,$(CARRIER_CONFIG),$(CARRIER)/flow,wola_carrier,$(CARRIER)/synth/synth.v) \
	$(call flow_keep_netlist,$(CARRIER_RESULTS)) $(2) > $(1) 2>&1 \
	|| { tail -n 40 $(1); exit 1; }

$(CARRIER)/place.sha256: $(CARRIER_PLACE_INPUTS) FORCE
	$(call stamp,$(CARRIER_PLACE_INPUTS),$(LAYOUT_THREADS))

$(CARRIER)/placed.def $(CARRIER)/placed.v &: $(CARRIER)/place.sha256
	rm -rf $(CARRIER)/flow
	mkdir -p $(CARRIER_RESULTS)
	cp $(CARRIER)/synth/synth.v $(CARRIER_RESULTS)/1_2_yosys.v
	cp $(CARRIER_SDC) $(CARRIER_RESULTS)/1_2_yosys.sdc
	$(call carrier_flow,$(CARRIER)/place.log,$(CARRIER_RESULTS)/3_3_place_gp.odb)
	$(call check_flow_logs,$(CARRIER_LOGS))
	$(call export_layout,$(CARRIER_RESULTS)/3_3_place_gp.odb,$(CARRIER)/placed.def,$(CARRIER)/placed.v)

place-carrier: $(CARRIER)/placed.def

# Legalized placement, which the floorplan check reads, since global placement
# still lets repair buffers overlap the SRAMs' keep-outs
$(CARRIER)/legal.def $(CARRIER)/legal.v &: $(CARRIER)/placed.def
	$(call carrier_flow,$(CARRIER)/resize.log,$(carrier_resize_steps))
	$(call export_layout,$(CARRIER_RESULTS)/3_place.odb,$(CARRIER)/legal.def,$(CARRIER)/legal.v)

# The top's flow reads the routed partition's views (carrier-views) from
# CARRIER_VIEWS, and its GDS from CARRIER_GDS.
CARRIER_CORNERS  := slow typ fast
CARRIER_VIEW_DIR := $(CARRIER)/final_views
CARRIER_VIEWS    := $(CARRIER_VIEW_DIR)/wola_carrier.lef \
                    $(foreach corner,$(CARRIER_CORNERS),$(CARRIER_VIEW_DIR)/wola_carrier_$(corner).lib)

# The top's route goes on in the placement folder under the flow's date
# checks, which don't see hook scripts. So every file that the top's flow
# reads, the repair after routing included, is an input of its placement.
TOP_PLACE_INPUTS = $(TOP)/synth/synth.v tools/tools.mk tools/export_layout.tcl tools/routed_repair.tcl \
                   $(TOP_FLOW_FILES) $(wildcard constraints/wola_top*.sdc) $(CARRIER_VIEWS)

$(TOP)/place.sha256: $(TOP_PLACE_INPUTS) FORCE
	$(call stamp,$(TOP_PLACE_INPUTS),$(LAYOUT_THREADS))

$(TOP)/placed.def $(TOP)/placed.v &: $(TOP)/place.sha256
	rm -rf $(TOP)/flow
	$(call flow_make,flow/wola_top/config.mk,$(TOP)/flow,wola_top,$(TOP)/synth/synth.v) \
	  CARRIER_VIEWS=$(abspath $(CARRIER_VIEW_DIR)) \
	  $(TOP_RESULTS)/3_3_place_gp.odb > $(TOP)/place.log 2>&1 \
	  || { tail -n 40 $(TOP)/place.log; exit 1; }
	$(call check_flow_logs,$(TOP_LOGS))
	$(call export_layout,$(TOP_RESULTS)/3_3_place_gp.odb,$(TOP)/placed.def,$(TOP)/placed.v)

place-top: $(TOP)/placed.def

# -----------------------------------------------------------------------------
# Equivalence of the partition's placed netlist with its RTL
# -----------------------------------------------------------------------------
EQUIV_INPUTS = $(CARRIER)/placed.v $(CARRIER)/synth/synth.v $(CARRIER_RTL) tools/tools.mk tools/drop_output.py

$(CARRIER)/equiv.sha256: $(EQUIV_INPUTS) FORCE
	$(call stamp,$(EQUIV_INPUTS),$(SRAM_SLOW_LIBS))

$(CARRIER)/equiv.passed: $(CARRIER)/equiv.sha256
	$(call equivalence,wola_carrier,$(realpath $(BUILD))/wola_carrier/equiv,$(CARRIER)/placed.v,$(CARRIER_RTL),$(CARRIER)/synth/stages,clk)
	touch $@

equiv: $(CARRIER)/equiv.passed

# -----------------------------------------------------------------------------
# Early sign-off: constraints and taps before routing
# -----------------------------------------------------------------------------
early-carrier: $(CARRIER)/placed.def
	signoff run signoff/wola_carrier.toml -j $(THREADS) --early $<

# The top is judged on its netlist, with the views of the routed partition.
early-top: $(TOP)/synth/synth.v $(CARRIER_VIEWS)
	signoff run signoff/wola_top.toml -j $(THREADS) --early $< -D carrier_views=$(notdir $(CARRIER_VIEW_DIR))

early: early-carrier early-top

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------
# The check must fail on the planted faults and pass on the placed partition.
FLOORPLAN_BAD  := tests/cases/floorplan_bad
FLOORPLAN_LEFS := $(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

# The planted faults first, so that a failing design still shows the check
# failing on them
check-floorplan: $(CARRIER)/legal.def
	python3 $(FLOORPLAN_BAD)/make_bad_def.py --check $(FLOORPLAN_BAD)/bad.def
	python3 scripts/check_floorplan.py --level partition --def $(FLOORPLAN_BAD)/bad.def \
	  --config $(FLOORPLAN_BAD)/config.mk --lef $(FLOORPLAN_LEFS) > $(BUILD)/floorplan_bad.log; \
	  status=$$?; cat $(BUILD)/floorplan_bad.log; \
	  test $$status -eq 1 || { echo "the check did not fail on the planted faults (exit $$status)"; exit 1; }
	python3 $(FLOORPLAN_BAD)/make_bad_def.py --expect $(BUILD)/floorplan_bad.log
	python3 scripts/check_floorplan.py --level partition --def $(CARRIER)/legal.def \
	  --config $(CARRIER_CONFIG) --lef $(FLOORPLAN_LEFS)

# The top, by side per interface, with the partitions' own chains
check-floorplan-top: $(TOP)/placed.def $(CARRIER_VIEW_DIR)/wola_carrier.lef
	python3 scripts/check_floorplan.py --level top --def $(TOP)/placed.def \
	  --config flow/wola_top/config.mk --lef $(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(CARRIER_VIEW_DIR)/wola_carrier.lef

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# The ECO bench's own RTL runs carry the CLIP monitor, which neither the
# sign-off bench nor its mutant runs can build.
test: model-check bench-signoff sim-verilator-eco place-carrier equiv early check-floorplan check-fx-tests-fail

# -----------------------------------------------------------------------------
# Routing, sign-off and hand-off
# -----------------------------------------------------------------------------
# Both levels continue in their placement folders through the flow's last
# stage and the GDS. The partition calls the flow's steps by name, one stage
# to a call, so that the flow's own date checks redo no earlier step.
CARRIER_ROUTE_STAGES := cts global_route route finish gds

carrier_resize_steps       := do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
carrier_cts_steps          := do-4_1_cts do-4_cts
carrier_global_route_steps := do-5_1_grt
carrier_route_steps        := do-5_2_route
carrier_finish_steps       := do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
                              do-6_final.sdc do-6_report
carrier_gds_steps          := do-gds

$(CARRIER)/final.def $(CARRIER)/final.v $(CARRIER)/final.sdc $(CARRIER)/final.gds &: $(CARRIER)/legal.def
	rm -f $(CARRIER)/final.* $(CARRIER_RESULTS)/6_*
	$(foreach stage,$(CARRIER_ROUTE_STAGES),$(call carrier_flow,$(CARRIER)/$(stage).log,$(carrier_$(stage)_steps))$(newline))
	$(call check_flow_logs,$(CARRIER_LOGS))
	cp $(CARRIER_RESULTS)/6_final.def $(CARRIER)/final.def
	cp $(CARRIER_RESULTS)/6_final.v $(CARRIER)/final.v
	cp $(CARRIER_RESULTS)/6_final.sdc $(CARRIER)/final.sdc
	if [ -f $(CARRIER_RESULTS)/6_final.spef ]; then cp $(CARRIER_RESULTS)/6_final.spef $(CARRIER)/final.spef; fi
	cp $(CARRIER_RESULTS)/6_final.gds $(CARRIER)/final.gds

route-carrier: $(CARRIER)/final.gds

# Timing views of the routed partition, one corner to a session, then its LEF
# abstract and netlist. Each result is removed first and must be there
# afterwards.
# $(call carrier_session,NAME,SCRIPT,RESULT,SETTINGS)
define carrier_session
	$(call carrier_flow,$(CARRIER_VIEW_DIR)/$(1).log,run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(1) $(4))
	test -s $(CARRIER_RESULTS)/$(3) || { tail -n 20 $(CARRIER_VIEW_DIR)/$(1).log; echo "$(1) wrote no $(3)"; exit 1; }
	cp $(CARRIER_RESULTS)/$(3) $(CARRIER_VIEW_DIR)/
endef

$(CARRIER_VIEWS) $(CARRIER_VIEW_DIR)/wola_carrier_netlist.v &: $(CARRIER)/final.gds
	rm -rf $(CARRIER_VIEW_DIR)
	mkdir -p $(CARRIER_VIEW_DIR)
	rm -f $(CARRIER_RESULTS)/wola_carrier*
	$(foreach corner,$(CARRIER_CORNERS),$(call carrier_session,view_$(corner),flow/wola_carrier/timing_view.tcl,wola_carrier_$(corner).lib,VIEW_CORNER=$(corner))$(newline))
	$(call carrier_session,abstract,flow/wola_carrier/abstract.tcl,wola_carrier_netlist.v)
	test -s $(CARRIER_RESULTS)/wola_carrier.lef || { echo "abstract wrote no wola_carrier.lef"; exit 1; }
	cp $(CARRIER_RESULTS)/wola_carrier.lef $(CARRIER_VIEW_DIR)/
	$(call check_flow_logs,$(CARRIER_LOGS))

carrier-views: $(CARRIER_VIEWS)

# Picture of the routed partition, at 0.6 um a pixel
$(CARRIER)/routed.png: $(CARRIER)/final.def flow/wola_carrier/picture.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen \
	TECH_LEF=$(TECH_LEF) \
	SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	ADDITIONAL_LEFS="$(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)" \
	LAYOUT_DEF=$< \
	IMAGE=$@ \
	IMAGE_RESOLUTION=0.6 \
	$(LAYOUT_VIEWER) -exit flow/wola_carrier/picture.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }
	test -s $@

picture-carrier: $(CARRIER)/routed.png

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.gds &: $(TOP)/placed.def $(CARRIER_VIEWS) $(CARRIER)/final.gds
	$(call flow_make,flow/wola_top/config.mk,$(TOP)/flow,wola_top,$(TOP)/synth/synth.v) \
	  CARRIER_VIEWS=$(abspath $(CARRIER_VIEW_DIR)) CARRIER_GDS=$(abspath $(CARRIER)/final.gds) \
	  $(call flow_keep_netlist,$(TOP_RESULTS)) \
	  $(TOP_RESULTS)/6_final.gds > $(TOP)/route.log 2>&1 \
	  || { tail -n 40 $(TOP)/route.log; exit 1; }
	$(call export_layout,$(TOP_RESULTS)/6_final.odb,$(TOP)/final.def,$(TOP)/final.v)
	cp $(TOP_RESULTS)/6_final.gds $(TOP)/final.gds

route-top: $(TOP)/final.def

# Picture of the routed top, at 2 um a pixel
$(TOP)/routed.png: $(TOP)/final.def $(CARRIER_VIEW_DIR)/wola_carrier.lef flow/wola_top/picture.tcl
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

picture-top: $(TOP)/routed.png

# Timing views of the routed top at the slow and fast corners, one corner to a
# session, and its LEF abstract
TOP_CORNERS  := slow fast
TOP_VIEW_DIR := $(TOP)/final_views
TOP_VIEWS    := $(TOP_VIEW_DIR)/wola_top.lef \
                $(foreach corner,$(TOP_CORNERS),$(TOP_VIEW_DIR)/wola_top_$(corner).lib)

# $(call top_session,NAME,SCRIPT,RESULT,SETTINGS)
define top_session
	$(call flow_make,flow/wola_top/config.mk,$(TOP)/flow,wola_top,$(TOP)/synth/synth.v) \
	  CARRIER_VIEWS=$(abspath $(CARRIER_VIEW_DIR)) CARRIER_GDS=$(abspath $(CARRIER)/final.gds) \
	  $(call flow_keep_netlist,$(TOP_RESULTS)) \
	  run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(1) $(4) > $(TOP_VIEW_DIR)/$(1).log 2>&1 \
	  || { tail -n 40 $(TOP_VIEW_DIR)/$(1).log; exit 1; }
	test -s $(TOP_RESULTS)/$(3) || { tail -n 20 $(TOP_VIEW_DIR)/$(1).log; echo "$(1) wrote no $(3)"; exit 1; }
	cp $(TOP_RESULTS)/$(3) $(TOP_VIEW_DIR)/
endef

$(TOP_VIEWS) &: $(TOP)/final.def $(TOP_VIEW_SCRIPTS) $(CARRIER_VIEWS)
	rm -rf $(TOP_VIEW_DIR)
	mkdir -p $(TOP_VIEW_DIR)
	rm -f $(TOP_RESULTS)/wola_top.lef $(TOP_RESULTS)/wola_top_*.lib
	$(foreach corner,$(TOP_CORNERS),$(call top_session,view_$(corner),flow/wola_top/timing_view.tcl,wola_top_$(corner).lib,VIEW_CORNER=$(corner))$(newline))
	$(call top_session,abstract,flow/wola_top/abstract.tcl,wola_top.lef)
	! grep -EH '$(FLOW_LOG_FAULTS)' $(TOP_VIEW_DIR)/*.log \
	  || { echo "constraint faults in the view logs (above)"; exit 1; }

top-views: $(TOP_VIEWS)

# Own checks beside the sign-off command
# The idle check reads the activity of the final netlists, whose idle window
# the testbench's run on the RTL gives. The checks run one at a time in this
# order, because activity and check-idle read the results of the targets
# before them without naming them.
OWN_CHECKS := check-floorplan check-floorplan-top check-scan check-fourstate check-bist-netlist \
              check-ir check-flat-ir check-taps check-em sim-verilator activity check-idle check-flat-timing

# Both levels run at the release bars, which also compare the main figures
# with runs/signoff.csv. A change that moves them is recorded in a run of its
# own (SIGNOFF_FLAGS=--record) and committed first.
SIGNOFF_FLAGS ?= --release

signoff-carrier: $(CARRIER)/final.gds $(CARRIER)/synth/synth.v
	signoff run signoff/wola_carrier.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# Release 1.4: releases 1.0 to 1.3 are built as the frozen starts, and the
# corrections are laid out on release 1.3's routed top. The partition, which
# keeps release 1.3's layout, is signed off against the corrected copy, its
# views for the top are written from that run, and the top is signed off on
# them. The own checks then run on that top. Every level and own check runs
# even where one before it fails, so that one run shows every miss.
signoff: $(CARRIER)/final.gds route-top route-eco route-lp-carrier lp-carrier-views route-lp-top \
         route-sp-carrier route-sp-top lp-compare-list fx-sources route-fx-top
	status=0; \
	signoff run signoff/wola_carrier_fx.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) signoff-views $(FX_VIEW_SETTINGS) || status=1; \
	signoff run signoff/wola_top_fx.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k -j1 own-checks-fx || status=1; \
	exit $$status

# Release 1.3 as released: spare groups on release 1.2's partition and top,
# the partition's views for the top, the top, and the own checks on that top
signoff-release-1.3: $(CARRIER)/final.gds route-top route-eco route-lp-carrier lp-carrier-views route-lp-top \
         route-sp-carrier route-sp-top lp-compare-list
	status=0; \
	signoff run signoff/wola_carrier_sp.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) signoff-views $(SP_VIEW_SETTINGS) || status=1; \
	signoff run signoff/wola_top_sp.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k -j1 own-checks-sp || status=1; \
	exit $$status

# Release 1.2.1 as released: the partition of release 1.2, its views for the
# top, the top, and the own checks on that top
signoff-release-1.2: $(CARRIER)/final.gds route-top route-eco route-lp-carrier lp-carrier-views route-lp-top \
         lp-compare-list
	status=0; \
	signoff run signoff/wola_carrier_lp.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) signoff-views || status=1; \
	signoff run signoff/wola_top_lp.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k -j1 own-checks-lp || status=1; \
	exit $$status

# Release 1.1: the partition, the frozen top of release 1.0 and the ECO top,
# then the own checks on the ECO top
signoff-release-1.1: $(CARRIER)/final.gds $(CARRIER)/synth/synth.v route-top route-eco $(BUILD)/wola_top_eco/synth/synth.v
	status=0; \
	signoff run signoff/wola_carrier.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/wola_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/wola_top_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k -j1 own-checks-eco || status=1; \
	exit $$status

# The own checks on the frozen top, as release 1.0 ran them
own-checks:
	$(MAKE) -k -j1 $(OWN_CHECKS)

# The kit's extra DRC rules on the shipped top, the ECO top, which the top's
# configuration leaves out as a release does above 10,000 cells. The run takes
# hours on one core, so it has a target and an output folder of its own. The
# partition's sign-off must have judged the same partition GDS first.
DRC_EXTRA := $(BUILD)/drc_extra

drc-top-extra: route-eco
	mkdir -p $(DRC_EXTRA)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/wola_top_eco.toml > $(DRC_EXTRA)/wola_top_eco.toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA)/wola_top_eco.toml \
	  || { echo "signoff/wola_top_eco.toml sets no extra_rules = false to turn"; exit 1; }
	signoff run $(DRC_EXTRA)/wola_top_eco.toml -j $(THREADS) --only drc --out $(DRC_EXTRA)/run

# The clip status ECO on the routed top: patched copy, synthesis, change list,
# layout stage, sign-off and own checks
include scripts/eco/eco.mk

# Release 1.2: the patched copy of both levels and its function checks, then
# the partition laid out again for power and placed in the top of release 1.1
include scripts/lp/lp.mk
include scripts/lp/layout.mk

# Release 1.3: spare groups on release 1.2's routed partition and top, and
# the partition with spares beside release 1.2's at the gate level
include scripts/spares/spares.mk
include scripts/spares/checks.mk
include tests/spares/compare.mk

# Release 1.4: the corrections of the register bridge and the partition's
# discard check, as an ECO on release 1.3's routed top
include scripts/fix/fix.mk

# The flow timer's worst slack by stage, timed as sign-off times
include scripts/timing/timing.mk

# Views of both levels from the final layouts and the sign-off runs, then the
# power, BIST and scan reports beside them. Release 1.4 hands off release
# 1.3's partition, judged by its release 1.4 sign-off run, and the corrected
# top, with the own checks that ran on them and each level's list of spares.
HANDOFF_CARRIER_BUILD        := $(BUILD)/wola_carrier_sp
HANDOFF_CARRIER_SIGNOFF      := $(BUILD)/signoff/wola_carrier_fx
HANDOFF_JUDGED_CARRIER_GDS   := $(BUILD)/wola_carrier_sp/final.gds
HANDOFF_JUDGED_CARRIER_VIEWS := $(BUILD)/wola_carrier_sp/final_views
HANDOFF_TOP_BUILD            := $(BUILD)/wola_top_fx
HANDOFF_TOP_SIGNOFF          := $(BUILD)/signoff/wola_top_fx
HANDOFF_JUDGED_TOP_GDS       := $(BUILD)/wola_top_fx/final.gds
HANDOFF_POWER_DIR            := $(BUILD)/power_fx
HANDOFF_BIST_DIR             := $(BUILD)/checks_fx/bist_netlist
HANDOFF_SCAN_LOG             := $(BUILD)/checks_fx/scan/run0.log
HANDOFF_IDLE_WINDOW_LOG      := $(BUILD)/sim_fx/verilated_test_idle.log
HANDOFF_CARRIER_SPARES       := $(BUILD)/wola_carrier_sp/spares.tsv
HANDOFF_TOP_SPARES           := $(BUILD)/wola_top_fx/spares.tsv
SIGNOFF_VIEW_DIR             := $(BUILD)/wola_carrier_lp/signoff_views
HANDOFF_CARRIER_LIBERTY      := $(BUILD)/wola_carrier_fx/signoff_views
HANDOFF_JUDGED_CARRIER_LIBERTY := $(BUILD)/wola_carrier_fx/signoff_views
include scripts/handoff/handoff.mk

# The top's abstract is written from its routed layout, which sign-off does
# not need.
handoff-top: $(FX_TOP_VIEWS)

handoff: handoff-carrier handoff-top handoff-reports

clean:
	rm -rf $(CARRIER) $(TOP) $(SIM) $(BUILD)/signoff $(BUILD)/handoff $(DRC_EXTRA)
