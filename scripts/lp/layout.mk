# =============================================================================
# layout.mk : layout of the release 1.2 partition and top
# =============================================================================

.PHONY: route-lp-carrier lp-carrier-views lp-clock-leaves

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------
# The partition's rules of the Makefile run again in a make of their own, on
# the patched copy's design file, with the flow settings of release 1.2 and a
# build folder of its own.
LP_CARRIER := $(BUILD)/wola_carrier_lp
LP_CARRIER_SETTINGS = CARRIER=$(LP_CARRIER) \
                      CARRIER_DESIGN=$(LP)/designs/wola_carrier.json \
                      CARRIER_CONFIG=flow/wola_carrier_lp/config.mk

route-lp-carrier: $(LP)/designs/wola_carrier.json
	$(MAKE) --no-print-directory $(LP_CARRIER_SETTINGS) $(LP_CARRIER)/final.gds $(LP_CARRIER)/synth/synth.v

lp-carrier-views: route-lp-carrier
	$(MAKE) --no-print-directory $(LP_CARRIER_SETTINGS) carrier-views

# Picture of the routed partition, drawn as release 1.0's
.PHONY: picture-lp-carrier
picture-lp-carrier: route-lp-carrier
	$(MAKE) --no-print-directory $(LP_CARRIER_SETTINGS) picture-carrier

# -----------------------------------------------------------------------------
# Clock tree report
# -----------------------------------------------------------------------------
# Leaf buffers, their sinks and spans after the tree is built, for both
# releases
LP_CARRIER_RESULTS = $(call flow_results,$(LP_CARRIER),wola_carrier)

$(BUILD)/clock_leaves/%.txt: scripts/lp/clock_leaves.tcl
	mkdir -p $(@D)
	LAYOUT_ODB=$(if $(filter release_1_2%,$*),$(LP_CARRIER_RESULTS),$(CARRIER_RESULTS))/$(lastword $(subst -, ,$*)).odb \
	REPORT=$@ $(ROUTER_PATH) -exit scripts/lp/clock_leaves.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

lp-clock-leaves: $(BUILD)/clock_leaves/release_1_0-4_cts.txt $(BUILD)/clock_leaves/release_1_2-4_cts.txt

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
# Release 1.1's routed top takes the new partition unchanged. Its final
# database is copied, and the flow's final report and GDS merge run again with
# the release 1.2 partition's views and GDS.
.PHONY: route-lp-top

LP_TOP         := $(BUILD)/wola_top_lp
LP_TOP_RESULTS := $(call flow_results,$(LP_TOP),wola_top)
LP_CARRIER_VIEW_DIR := $(LP_CARRIER)/final_views

lp_top_flow = $(call flow_make,flow/wola_top/config.mk,$(LP_TOP)/flow,wola_top,$(ECO_TOP)/synth/synth.v) \
	CARRIER_VIEWS=$(abspath $(LP_CARRIER_VIEW_DIR)) CARRIER_GDS=$(abspath $(LP_CARRIER)/final.gds) \
	$(call flow_keep_netlist,$(LP_TOP_RESULTS))

LP_TOP_INPUTS = $(ECO_TOP)/final.def $(LP_CARRIER)/final.gds $(LP_CARRIER_VIEW_DIR)/wola_carrier.lef \
                $(foreach corner,$(CARRIER_CORNERS),$(LP_CARRIER_VIEW_DIR)/wola_carrier_$(corner).lib)

# The partition's files have their rules in the partition's own make, so its
# targets are named here to build them first.
$(LP_TOP)/layout.sha256: route-lp-carrier lp-carrier-views $(ECO_TOP)/final.def FORCE
	$(call stamp,$(LP_TOP_INPUTS),$(LAYOUT_THREADS))

$(LP_TOP)/final.def $(LP_TOP)/final.v $(LP_TOP)/final.gds &: $(LP_TOP)/layout.sha256
	rm -rf $(LP_TOP)/flow $(LP_TOP)/final.*
	mkdir -p $(LP_TOP_RESULTS)
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc $(LP_TOP_RESULTS)/
	$(lp_top_flow) do-6_final.sdc do-6_report do-gds > $(LP_TOP)/finish.log 2>&1 \
	  || { tail -n 40 $(LP_TOP)/finish.log; exit 1; }
	$(call export_layout,$(LP_TOP_RESULTS)/6_final.odb,$(LP_TOP)/final.def,$(LP_TOP)/final.v)
	cp $(LP_TOP_RESULTS)/6_final.gds $(LP_TOP)/final.gds
	cmp $(LP_TOP)/final.def $(ECO_TOP)/final.def \
	  || { echo "the top's layout differs from release 1.1's"; exit 1; }

route-lp-top: $(LP_TOP)/final.def

# -----------------------------------------------------------------------------
# Sign-off and own checks of release 1.2
# -----------------------------------------------------------------------------
# The partition runs whole first, since the top's levels check reads its
# report.
.PHONY: signoff-lp-carrier signoff-lp-top own-checks-lp

signoff-lp-carrier: route-lp-carrier
	signoff run signoff/wola_carrier_lp.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-lp-top: route-lp-top signoff-views
	signoff run signoff/wola_top_lp.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# The same own checks as on release 1.1's top, with the new partition's
# layout, views, netlists and sign-off run, each in folders of its own
LP_CHECK_SETTINGS := TOP_SIGNOFF=$(BUILD)/signoff/wola_top_lp PARTITION_SIGNOFF=$(BUILD)/signoff/wola_carrier_lp \
                     POWER_DIR=$(BUILD)/power_lp CHECK_WORK=$(BUILD)/checks_lp \
                     CHECK_TOP_FINAL=$(LP_TOP)/final.v CHECK_TOP_SYNTH=$(ECO_TOP)/synth/synth.v \
                     CHECK_CARRIER_FINAL=$(LP_CARRIER)/final.v CHECK_CARRIER_PLACED=$(LP_CARRIER)/placed.v \
                     CHECK_CARRIER_SYNTH=$(LP_CARRIER)/synth/synth.v CHECK_TOP_DESIGN=$(LP)/designs/wola_top.json \
                     PARTITION_LEF=$(LP_CARRIER_VIEW_DIR)/wola_carrier.lef \
                     PARTITION_LIBERTY=$(LP_CARRIER_VIEW_DIR)/wola_carrier_typ.lib \
                     IDLE_WINDOW_LOG=$(LP_SIM)/verilated_test_idle.log \
                     ACTIVITY_BENCH=$(LP)/tb/wola_tb.sv ACTIVITY_CASES=$(LP)/tests/cases
LP_OWN_CHECKS := check-floorplan-top check-scan check-fourstate check-bist-netlist \
                 check-ir check-flat-ir check-taps check-em sim-verilator-lp activity check-idle \
                 check-flat-timing check-port-budgets

# The partition's floorplan check runs in the partition's own make, on its
# legalized placement. The top's floorplan is release 1.0's, with the same
# partition pins, so its check keeps the release 1.0 build and views, which
# the top's placement rule reads.
own-checks-lp: $(LP)/designs/wola_top.json
	status=0; \
	$(MAKE) --no-print-directory -k -j1 check-floorplan $(LP_CARRIER_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory -k -j1 $(LP_OWN_CHECKS) $(LP_CHECK_SETTINGS) || status=1; \
	exit $$status

# The patched bench on the patched RTL of both changes, for the idle window
$(LP_SIM)/bench.f: $(LP)/designs/wola_top.json
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL +define+WOLA_CLIP_MONITOR $(SIM_MODELS) $(LP_TOP_RTL) $(LP)/tb/wola_tb.sv > $@

.PHONY: sim-verilator-lp
sim-verilator-lp: $(LP_SIM)/bench.f
	$(call verilate,$<,$(BENCH_TOP),$(LP_SIM)/verilated)
	$(foreach run,$(BENCH_RUNS),$(call run_verilated,$(LP_SIM)/verilated/bench,$(run) +cases=$(LP)/tests/cases,$(LP_SIM)/verilated_$(call run_name,$(run)).log)$(newline))

# -----------------------------------------------------------------------------
# Clock arrival by gate
# -----------------------------------------------------------------------------
# On the tree as built, before repair, one corner to a session
.PHONY: lp-gate-skew
LP_SKEW := $(BUILD)/clock_skew
skew_libs_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
skew_libs_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

$(LP_SKEW)/release_1_2_%.txt: scripts/lp/gate_skew.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) SKEW_CORNER=$* SKEW_LIBS="$(skew_libs_$*)" \
	SKEW_ODB=$(LP_CARRIER_RESULTS)/4_1_cts_tree.odb SKEW_SDC=$(CARRIER_SDC) SKEW_REPORT=$@ \
	$(ROUTER_PATH) -no_init -exit scripts/lp/gate_skew.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

lp-gate-skew: $(LP_SKEW)/release_1_2_slow.txt $(LP_SKEW)/release_1_2_fast.txt
	cat $^

# -----------------------------------------------------------------------------
# Abstract of the release 1.2 top
# -----------------------------------------------------------------------------
LP_TOP_VIEW_DIR := $(LP_TOP)/final_views
LP_TOP_VIEWS    := $(LP_TOP_VIEW_DIR)/wola_top.lef

$(LP_TOP_VIEWS): $(LP_TOP)/final.def flow/wola_top/abstract.tcl
	rm -rf $(LP_TOP_VIEW_DIR)
	mkdir -p $(LP_TOP_VIEW_DIR)
	rm -f $(LP_TOP_RESULTS)/wola_top.lef
	$(lp_top_flow) run RUN_SCRIPT=$(abspath flow/wola_top/abstract.tcl) RUN_LOG_NAME_STEM=abstract \
	  > $(LP_TOP_VIEW_DIR)/abstract.log 2>&1 || { tail -n 40 $(LP_TOP_VIEW_DIR)/abstract.log; exit 1; }
	test -s $(LP_TOP_RESULTS)/wola_top.lef || { echo "abstract wrote no wola_top.lef"; exit 1; }
	cp $(LP_TOP_RESULTS)/wola_top.lef $(LP_TOP_VIEW_DIR)/

# -----------------------------------------------------------------------------
# Power by group and by gate
# -----------------------------------------------------------------------------
# From the sign-off runs of both partitions, each flop's power in release 1.0
# beside its own
.PHONY: lp-power-groups
lp-power-groups:
	python3 scripts/lp/power_groups.py --run $(BUILD)/signoff/wola_carrier --out $(BUILD)/power_groups_1_0.txt
	python3 scripts/lp/power_groups.py --run $(BUILD)/signoff/wola_carrier_lp --before $(BUILD)/signoff/wola_carrier \
	  --out $(BUILD)/power_groups_1_2.txt
	cat $(BUILD)/power_groups_1_0.txt $(BUILD)/power_groups_1_2.txt
