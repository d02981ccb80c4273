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

$(LP_TOP)/layout.sha256: FORCE
	$(call stamp,$(LP_TOP_INPUTS),$(LAYOUT_THREADS))

$(LP_TOP)/final.def $(LP_TOP)/final.v $(LP_TOP)/final.gds &: $(LP_TOP)/layout.sha256
	rm -rf $(LP_TOP)/flow $(LP_TOP)/final.*
	mkdir -p $(LP_TOP_RESULTS)
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.sdc $(LP_TOP_RESULTS)/
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc $(LP_TOP_RESULTS)/
	$(lp_top_flow) do-6_final.sdc do-6_report do-gds > $(LP_TOP)/finish.log 2>&1 \
	  || { tail -n 40 $(LP_TOP)/finish.log; exit 1; }
	$(call export_layout,$(LP_TOP_RESULTS)/6_final.odb,$(LP_TOP)/final.def,$(LP_TOP)/final.v)
	cp $(LP_TOP_RESULTS)/6_final.gds $(LP_TOP)/final.gds
	cmp $(LP_TOP)/final.def $(ECO_TOP)/final.def \
	  || { echo "the top's layout differs from release 1.1's"; exit 1; }

route-lp-top: $(LP_TOP)/final.def
