# =============================================================================
# handoff.mk : hand-off views and reports of both levels
# =============================================================================

.PHONY: handoff-carrier handoff-top handoff-reports handoff-checks-fail handoff-budgets handoff-budgets-fail \
        handoff-liberty-carrier handoff-liberty-top handoff-liberty-fail handoff-liberty-signoff-views \
        handoff-liberty-signoff-views-fail signoff-views

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        ?= RM_IHPSG13_2P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_256x16_c2_bm_bist

# Liberty by corner: cells first, then the SRAMs
handoff_kit = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_$(2).lib)
HANDOFF_KIT_slow := $(call handoff_kit,slow_1p08V_125C,slow_1p08V_125C)
HANDOFF_KIT_typ  := $(call handoff_kit,typ_1p20V_25C,typ_1p20V_25C)
HANDOFF_KIT_fast := $(call handoff_kit,fast_1p32V_m40C,fast_1p32V_m55C)

HANDOFF_KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                    $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

# Extraction corner of each Liberty corner, as sign-off names them
HANDOFF_CORNERS := slow typ fast
HANDOFF_RC_slow := slow_1p08V_125C
HANDOFF_RC_typ  := typ_1p20V_25C
HANDOFF_RC_fast := fast_1p32V_m40C
HANDOFF_MODES   := func shift mbist

# -----------------------------------------------------------------------------
# Inputs, by default the final layouts and the sign-off runs of both levels
# -----------------------------------------------------------------------------
# Nothing here is a prerequisite, so that no layout is rebuilt. A missing
# input stops the step.
HANDOFF_DIR             ?= build/handoff
HANDOFF_WORK            ?= build/handoff_work
HANDOFF_SDC_DIR         ?= constraints
HANDOFF_CARRIER_BUILD   ?= build/wola_carrier
HANDOFF_TOP_BUILD       ?= build/wola_top
HANDOFF_CARRIER_SIGNOFF ?= build/signoff/wola_carrier
HANDOFF_TOP_SIGNOFF     ?= build/signoff/wola_top
HANDOFF_POWER_DIR       ?= build/power
HANDOFF_BIST_DIR        ?= build/checks/bist_netlist
HANDOFF_IDLE_WINDOW_LOG ?= build/sim/verilated_test_idle.log
HANDOFF_CARRIER_SPARES  ?=
HANDOFF_TOP_SPARES      ?=

HANDOFF_CARRIER_VIEWS = $(HANDOFF_CARRIER_BUILD)/final_views
HANDOFF_TOP_VIEWS     = $(HANDOFF_TOP_BUILD)/final_views

# The partition's Liberty views that the top's sign-off read
HANDOFF_CARRIER_LIBERTY ?= $(HANDOFF_CARRIER_VIEWS)

# Names under which the sign-off runs record the files that they judged
HANDOFF_JUDGED_CARRIER_GDS   ?= build/wola_carrier/final.gds
HANDOFF_JUDGED_CARRIER_VIEWS ?= build/wola_carrier/final_views
HANDOFF_JUDGED_CARRIER_LIBERTY ?= $(HANDOFF_JUDGED_CARRIER_VIEWS)
HANDOFF_JUDGED_TOP_GDS       ?= build/wola_top/final.gds

# -----------------------------------------------------------------------------
# Timer sessions on a hand-off folder
# -----------------------------------------------------------------------------
# The top's netlist takes the partition's Liberty view from the partition's
# own hand-off folder.
handoff_libs = $(HANDOFF_KIT_$(3)) $(if $(filter wola_top,$(1)),$(dir $(2))wola_carrier/wola_carrier_$(3).lib)

# $(call handoff_env,NAME,FOLDER)
handoff_env = HANDOFF_DESIGN=$(1) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_NETLIST=$(2)/$(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call handoff_libs,$(1),$(2),$(corner))" \
	  HANDOFF_SPEF_$(corner)=$(2)/$(1)_$(HANDOFF_RC_$(corner)).spef)

# The timer reports a name that matches nothing only as a warning, so any
# warning fails a session, in the timer's form or the router's, but for those
# that EXPECTED matches, which are shown.
# $(call handoff_session,LOG,WHAT[,EXPECTED])
handoff_session = > $(1) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || grep -E '^(Warning|Error|\[WARNING|\[ERROR)' $(1) | grep -qvE '$(or $(3),^$$)'; then \
	  grep -E '^(Warning|Error|\[WARNING|\[ERROR|FAIL|differs)' $(1) | head -n 20; \
	  echo "FAIL $(2) (exit $$status), see $(1)"; exit 1; fi \
	$(if $(3),; grep -E '$(3)' $(1) | cut -c1-160 | sed 's/^/expected: /')

# $(call handoff_write_sdc,NAME,MODE)
handoff_write_sdc = $(call handoff_env,$(1),$(HANDOFF_DIR)/$(1)) \
	HANDOFF_SDC=$(HANDOFF_SDC_DIR)/$(1)_$(2).sdc HANDOFF_SDC_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc \
	HANDOFF_TIMING=$(HANDOFF_WORK)/$(1)_$(2).paths \
	sta -no_init -exit scripts/handoff/write_sdc.tcl \
	$(call handoff_session,$(HANDOFF_WORK)/$(1)_$(2).write.log,$(1) $(2) constraints not written)

# $(call handoff_check_sdc,NAME,MODE,FOLDER,LOG)
handoff_check_sdc = $(call handoff_env,$(1),$(3)) \
	HANDOFF_SDC=$(3)/$(1)_$(2).sdc HANDOFF_TIMING=$(HANDOFF_WORK)/$(1)_$(2).paths HANDOFF_TIMING_FOUND=$(4).paths \
	sta -no_init -exit scripts/handoff/check_views.tcl \
	$(call handoff_session,$(4),$(1) $(2) constraints do not read back); \
	grep -q '^READ ' $(4) || { echo "FAIL $(1) $(2): the session gave no result, see $(4)"; exit 1; }; \
	grep '^READ ' $(4)

# $(call handoff_inputs,FILES)
handoff_inputs = missing=0; for file in $(1); do \
	  test -s $$file || { echo "FAIL handoff: $$file is missing or empty"; missing=1; }; done; \
	test $$missing -eq 0

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------
HANDOFF_CARRIER      = $(HANDOFF_DIR)/wola_carrier
HANDOFF_CARRIER_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CARRIER_SIGNOFF)/parasitics/$(HANDOFF_RC_$(corner)).spef)
HANDOFF_CARRIER_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CARRIER_LIBERTY)/wola_carrier_$(corner).lib)
HANDOFF_CARRIER_SDC  = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/wola_carrier_$(mode).sdc)
HANDOFF_CARRIER_VIEW_NAMES = wola_carrier.gds wola_carrier.lef wola_carrier.v $(if $(HANDOFF_CARRIER_SPARES),wola_carrier_spares.tsv) \
	$(foreach corner,$(HANDOFF_CORNERS),wola_carrier_$(corner).lib wola_carrier_$(HANDOFF_RC_$(corner)).spef) \
	$(foreach mode,$(HANDOFF_MODES),wola_carrier_$(mode).sdc) \
	$(call handoff_liberty_names,wola_carrier)

# The netlist and the parasitics are those that the sign-off run timed. The
# Liberty views that the top's sign-off read keep their names, and the views
# of each mode are written beside them.
handoff-carrier:
	$(call handoff_inputs,$(HANDOFF_CARRIER_BUILD)/final.gds $(HANDOFF_CARRIER_VIEWS)/wola_carrier.lef $(HANDOFF_CARRIER_SPARES) \
	  $(HANDOFF_CARRIER_LIBS) $(HANDOFF_CARRIER_SIGNOFF)/layout/final.v $(HANDOFF_CARRIER_SIGNOFF)/layout/final.def \
	  $(HANDOFF_CARRIER_SPEF) $(HANDOFF_CARRIER_SDC) $(HANDOFF_CARRIER_SIGNOFF)/report.json)
	rm -rf $(HANDOFF_CARRIER) $(HANDOFF_WORK)/wola_carrier_* $(HANDOFF_LIBERTY_WORK)/wola_carrier_*
	mkdir -p $(HANDOFF_CARRIER) $(HANDOFF_WORK)
	cp $(HANDOFF_CARRIER_BUILD)/final.gds $(HANDOFF_CARRIER)/wola_carrier.gds
	cp $(HANDOFF_CARRIER_VIEWS)/wola_carrier.lef $(HANDOFF_CARRIER_LIBS) $(HANDOFF_CARRIER)/
	cp $(HANDOFF_CARRIER_SIGNOFF)/layout/final.v $(HANDOFF_CARRIER)/wola_carrier.v
	$(if $(HANDOFF_CARRIER_SPARES),cp $(HANDOFF_CARRIER_SPARES) $(HANDOFF_CARRIER)/wola_carrier_spares.tsv)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_CARRIER_SIGNOFF)/parasitics/$(HANDOFF_RC_$(corner)).spef \
	  $(HANDOFF_CARRIER)/wola_carrier_$(HANDOFF_RC_$(corner)).spef$(newline))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_write_sdc,wola_carrier,$(mode))$(newline))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_check_sdc,wola_carrier,$(mode),$(HANDOFF_CARRIER),$(HANDOFF_WORK)/wola_carrier_$(mode).check.log)$(newline))
	$(MAKE) --no-print-directory handoff-liberty-carrier handoff-liberty-signoff-views
	python3 scripts/handoff/manifest.py --folder $(HANDOFF_CARRIER) --signoff $(HANDOFF_CARRIER_SIGNOFF) \
	  --expect $(HANDOFF_CARRIER_VIEW_NAMES) --judged wola_carrier.gds=$(HANDOFF_JUDGED_CARRIER_GDS)

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
HANDOFF_TOP      = $(HANDOFF_DIR)/wola_top
HANDOFF_TOP_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_RC_$(corner)).spef)
HANDOFF_TOP_SDC  = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/wola_top_$(mode).sdc)
HANDOFF_TOP_VIEW_NAMES = wola_top.gds wola_top.lef wola_top.v $(if $(HANDOFF_TOP_SPARES),wola_top_spares.tsv) \
	$(foreach corner,$(HANDOFF_CORNERS),wola_top_$(HANDOFF_RC_$(corner)).spef) \
	$(foreach mode,$(HANDOFF_MODES),wola_top_$(mode).sdc) \
	$(call handoff_liberty_names,wola_top)

# The top's sign-off run must have judged the same partition views and the
# same merged GDS as are handed off.
HANDOFF_TOP_JUDGED = wola_top.gds=$(HANDOFF_JUDGED_TOP_GDS) \
	../wola_carrier/wola_carrier.gds=$(HANDOFF_JUDGED_CARRIER_GDS) \
	../wola_carrier/wola_carrier.lef=$(HANDOFF_JUDGED_CARRIER_VIEWS)/wola_carrier.lef \
	$(foreach corner,$(HANDOFF_CORNERS),../wola_carrier/wola_carrier_$(corner).lib=$(HANDOFF_JUDGED_CARRIER_LIBERTY)/wola_carrier_$(corner).lib)

# The top's Liberty views of each mode take the partition's of the same mode.
handoff-top: handoff-carrier
	$(call handoff_inputs,$(HANDOFF_TOP_BUILD)/final.gds $(HANDOFF_TOP_VIEWS)/wola_top.lef $(HANDOFF_TOP_SPARES) \
	  $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF_TOP_SIGNOFF)/layout/final.def $(HANDOFF_TOP_SPEF) \
	  $(HANDOFF_TOP_SDC) $(HANDOFF_TOP_SIGNOFF)/report.json)
	rm -rf $(HANDOFF_TOP) $(HANDOFF_WORK)/wola_top_* $(HANDOFF_LIBERTY_WORK)/wola_top_*
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)
	cp $(HANDOFF_TOP_BUILD)/final.gds $(HANDOFF_TOP)/wola_top.gds
	cp $(HANDOFF_TOP_VIEWS)/wola_top.lef $(HANDOFF_TOP)/
	cp $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF_TOP)/wola_top.v
	$(if $(HANDOFF_TOP_SPARES),cp $(HANDOFF_TOP_SPARES) $(HANDOFF_TOP)/wola_top_spares.tsv)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_RC_$(corner)).spef \
	  $(HANDOFF_TOP)/wola_top_$(HANDOFF_RC_$(corner)).spef$(newline))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_write_sdc,wola_top,$(mode))$(newline))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_check_sdc,wola_top,$(mode),$(HANDOFF_TOP),$(HANDOFF_WORK)/wola_top_$(mode).check.log)$(newline))
	$(MAKE) --no-print-directory handoff-liberty-top
	python3 scripts/handoff/manifest.py --folder $(HANDOFF_TOP) --signoff $(HANDOFF_TOP_SIGNOFF) \
	  --expect $(HANDOFF_TOP_VIEW_NAMES) --judged $(HANDOFF_TOP_JUDGED)

# -----------------------------------------------------------------------------
# Liberty views by mode and corner
# -----------------------------------------------------------------------------
# Each view is written in a router session of its own, one mode at one
# corner, from the sign-off run's layout and the folder's parasitics. Each is
# then read back in the timer as the one cell of a wrapper, with the mode's
# constraints, and its slack at every port must lie within the limits of the
# handed-off netlist's with the same parasitics, timed in a session of its
# own. A parallel make runs the sessions side by side, each on one thread.
#
# A view may claim at most 5 ps more slack than the netlist, and at most 10 ps
# less. The top's clock-to-output arcs on its longest output routes come out
# up to 8 ps late at the slow corner, which errs on the safe side.
HANDOFF_LIBERTY_MODES          ?= $(HANDOFF_MODES)
HANDOFF_LIBERTY_CORNERS        ?= $(HANDOFF_CORNERS)
HANDOFF_LIBERTY_OPTIMISTIC_PS  ?= 5
HANDOFF_LIBERTY_PESSIMISTIC_PS ?= 10
HANDOFF_LIBERTY_WORK           ?= $(HANDOFF_WORK)/liberty

handoff_liberty_names = $(foreach mode,$(HANDOFF_LIBERTY_MODES),$(foreach corner,$(HANDOFF_LIBERTY_CORNERS),$(1)_$(mode)_$(corner).lib))
handoff_liberty_reads = $(foreach mode,$(HANDOFF_LIBERTY_MODES),$(foreach corner,$(HANDOFF_LIBERTY_CORNERS),$(HANDOFF_LIBERTY_WORK)/$(1)_$(mode)_$(corner).read))

# The top's layout holds the partition by its LEF, and its timing by the
# partition's view of the same mode and corner.
handoff_liberty_lefs      = $(HANDOFF_KIT_LEFS) $(if $(filter wola_top,$(1)),$(HANDOFF_CARRIER)/wola_carrier.lef)
handoff_liberty_partition = $(if $(filter wola_top,$(1)),$(HANDOFF_CARRIER)/wola_carrier_$(2)_$(3).lib)

# $(call handoff_liberty_env,LEVEL,MODE,CORNER,SDC)
handoff_liberty_env = LIBERTY_DESIGN=$(1) LIBERTY_SDC=$(4) \
	LIBERTY_LIBS="$(HANDOFF_KIT_$(3)) $(call handoff_liberty_partition,$(1),$(2),$(3))" \
	LIBERTY_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(HANDOFF_RC_$(3)).spef

# $(call handoff_check_liberty,LEVEL,SDC,REFERENCE,VIEW,LOG)
handoff_check_liberty = LIBERTY_DESIGN=$(1) LIBERTY_VIEW=$(4) LIBERTY_SDC=$(2) LIBERTY_TABLE=$(3) \
	LIBERTY_FOUND=$(5).tsv LIBERTY_WRAPPER=$(5).v LIBERTY_OPTIMISTIC_PS=$(HANDOFF_LIBERTY_OPTIMISTIC_PS) \
	LIBERTY_PESSIMISTIC_PS=$(HANDOFF_LIBERTY_PESSIMISTIC_PS) \
	sta -no_init -exit scripts/handoff/check_liberty.tcl \
	$(call handoff_session,$(5),$(notdir $(4)) does not read back); \
	grep '^READ ' $(5)

# Where the top's mode ties a partition's pin (scan_in outside shift), the
# router warns that it can't follow the constant inside the partition's view.
# The top's writer sessions expect that warning.
define handoff_liberty_rule
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).lib: $(HANDOFF_DIR)/$(1)/$(1)_$(HANDOFF_RC_$(3)).spef $(call handoff_liberty_partition,$(1),$(2),$(3))
	mkdir -p $(HANDOFF_LIBERTY_WORK)
	$$(call handoff_liberty_env,$(1),$(2),$(3),$(HANDOFF_SDC_DIR)/$(1)_$(2).sdc) LIBERTY_LEFS="$$(call handoff_liberty_lefs,$(1))" \
	  LIBERTY_DEF=$$(HANDOFF_SIGNOFF_$(1))/layout/final.def LIBERTY_LIBRARY=$(1)_$(2)_$(3) LIBERTY_OUT=$$@ \
	  $$(call router_script,scripts/handoff/write_liberty.tcl) \
	  $$(call handoff_session,$(HANDOFF_LIBERTY_WORK)/$(1)_$(2)_$(3).write.log,$(1) $(2) $(3) view not written,$$(if $$(filter wola_top,$(1)),$$(ROUTER_TIED_PIN_WARNING)))

$(HANDOFF_LIBERTY_WORK)/$(1)_$(2)_$(3).reference.tsv: $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_$(HANDOFF_RC_$(3)).spef \
  $(call handoff_liberty_partition,$(1),$(2),$(3))
	mkdir -p $$(@D)
	$$(call handoff_liberty_env,$(1),$(2),$(3),$(HANDOFF_SDC_DIR)/$(1)_$(2).sdc) LIBERTY_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v LIBERTY_TABLE=$$@ \
	  sta -no_init -exit scripts/handoff/liberty_reference.tcl \
	  $$(call handoff_session,$$@.log,$(1) $(2) $(3) netlist not timed)

$(HANDOFF_LIBERTY_WORK)/$(1)_$(2)_$(3).read: $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).lib $(HANDOFF_LIBERTY_WORK)/$(1)_$(2)_$(3).reference.tsv
	$$(call handoff_check_liberty,$(1),$(HANDOFF_SDC_DIR)/$(1)_$(2).sdc,$$(word 2,$$^),$$<,$$@.log)
	grep '^READ ' $$@.log > $$@
endef
$(foreach level,wola_carrier wola_top,$(foreach mode,$(HANDOFF_LIBERTY_MODES),$(foreach corner,$(HANDOFF_LIBERTY_CORNERS),\
  $(eval $(call handoff_liberty_rule,$(level),$(mode),$(corner))))))

handoff-liberty-carrier: $(call handoff_liberty_reads,wola_carrier)
	cat $^

handoff-liberty-top: $(call handoff_liberty_reads,wola_top)
	cat $^

# The partition's views that the top's sign-off read, one for each corner,
# are read back in the view mode in which they were written, against the
# sign-off run's netlist and parasitics.
HANDOFF_LIBERTY_SIGNOFF_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIBERTY_WORK)/signoff_views/wola_carrier_$(corner).read)

$(HANDOFF_LIBERTY_WORK)/signoff_views/wola_carrier_%.reference.tsv: $(HANDOFF_CARRIER)/wola_carrier.v
	mkdir -p $(@D)
	$(call handoff_liberty_env,wola_carrier,view,$*,$(SIGNOFF_VIEW_SDC)) \
	  LIBERTY_NETLIST=$(HANDOFF_CARRIER)/wola_carrier.v LIBERTY_TABLE=$@ \
	  sta -no_init -exit scripts/handoff/liberty_reference.tcl \
	  $(call handoff_session,$@.log,wola_carrier view $* netlist not timed)

$(HANDOFF_LIBERTY_WORK)/signoff_views/wola_carrier_%.read: $(HANDOFF_CARRIER)/wola_carrier_%.lib \
  $(HANDOFF_LIBERTY_WORK)/signoff_views/wola_carrier_%.reference.tsv
	$(call handoff_check_liberty,wola_carrier,$(SIGNOFF_VIEW_SDC),$(word 2,$^),$<,$@.log)
	grep '^READ ' $@.log > $@

handoff-liberty-signoff-views: $(HANDOFF_LIBERTY_SIGNOFF_VIEWS)
	cat $^

# -----------------------------------------------------------------------------
# Partition views for the top's sign-off
# -----------------------------------------------------------------------------
# Written from the partition's sign-off run, one corner to a session, in the
# view mode of its constraints. That mode leaves scan_mode and scan_en free,
# so one view holds the arcs of every mode of the top.
SIGNOFF_VIEW_DIR ?= build/wola_carrier/signoff_views
SIGNOFF_VIEW_SDC := $(HANDOFF_SDC_DIR)/wola_carrier_view.sdc
SIGNOFF_VIEWS     = $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_VIEW_DIR)/wola_carrier_$(corner).lib)

$(SIGNOFF_VIEW_DIR)/wola_carrier_%.lib: $(HANDOFF_CARRIER_SIGNOFF)/report.json $(SIGNOFF_VIEW_SDC) \
  $(HANDOFF_SDC_DIR)/wola_carrier.sdc scripts/handoff/write_liberty.tcl
	mkdir -p $(@D)
	LIBERTY_DESIGN=wola_carrier LIBERTY_SDC=$(SIGNOFF_VIEW_SDC) LIBERTY_LIBS="$(HANDOFF_KIT_$*)" \
	  LIBERTY_LEFS="$(HANDOFF_KIT_LEFS)" LIBERTY_DEF=$(HANDOFF_CARRIER_SIGNOFF)/layout/final.def \
	  LIBERTY_SPEF=$(HANDOFF_CARRIER_SIGNOFF)/parasitics/$(HANDOFF_RC_$*).spef \
	  LIBERTY_LIBRARY=wola_carrier_$* LIBERTY_OUT=$@ \
	  $(call router_script,scripts/handoff/write_liberty.tcl) \
	  $(call handoff_session,$(@D)/wola_carrier_$*.log,wola_carrier $* view for the top's sign-off not written)

signoff-views: $(SIGNOFF_VIEWS)

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
HANDOFF_REPORTS      = $(HANDOFF_DIR)/reports
HANDOFF_SCAN_LOG     ?= build/checks/scan/run0.log
HANDOFF_POWER_CHECKS := check-ir check-flat-ir check-em check-idle
HANDOFF_POWER_LOGS    = $(foreach check,$(HANDOFF_POWER_CHECKS),$(HANDOFF_POWER_DIR)/logs/$(check).log)
HANDOFF_REPORT_NAMES := README.rst scan_chains.tsv scan_order.tsv drop_vdd_levels.png drop_vss_levels.png \
                        drop_vdd_flat.png drop_vss_flat.png current_density_partition.png \
                        current_density_top.png current_density_flat.png

# The power checks print their worst items only, so each runs again with its
# output kept whenever a sign-off run is newer than its log.
$(HANDOFF_POWER_DIR)/logs/%.log: $(HANDOFF_CARRIER_SIGNOFF)/report.json $(HANDOFF_TOP_SIGNOFF)/report.json
	mkdir -p $(@D)
	$(MAKE) --no-print-directory $* POWER_DIR=$(HANDOFF_POWER_DIR) IDLE_WINDOW_LOG=$(HANDOFF_IDLE_WINDOW_LOG) \
	  PARTITION_SIGNOFF=$(HANDOFF_CARRIER_SIGNOFF) TOP_SIGNOFF=$(HANDOFF_TOP_SIGNOFF) > $@.new 2>&1 \
	  || { tail -n 20 $@.new; echo "FAIL $*, see $@.new"; exit 1; }
	mv $@.new $@

# The scan chains are traced on the handed-off netlists. To write the reports
# alone, hold the views with make -o handoff-carrier -o handoff-top.
handoff-reports: handoff-top $(HANDOFF_POWER_LOGS)
	$(call handoff_inputs,$(HANDOFF_TOP)/wola_top.v $(HANDOFF_CARRIER)/wola_carrier.v $(HANDOFF_SCAN_LOG))
	rm -rf $(HANDOFF_REPORTS)
	mkdir -p $(HANDOFF_REPORTS)
	python3 scripts/handoff/scan_chains.py --top-netlist $(HANDOFF_TOP)/wola_top.v \
	  --partition-netlist $(HANDOFF_CARRIER)/wola_carrier.v --shift-log $(HANDOFF_SCAN_LOG) --out $(HANDOFF_REPORTS)
	python3 scripts/handoff/reports.py --power-dir $(HANDOFF_POWER_DIR) \
	  --partition-signoff $(HANDOFF_CARRIER_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF) \
	  --bist-dir $(HANDOFF_BIST_DIR) --netlists $(HANDOFF_TOP)/wola_top.v $(HANDOFF_CARRIER)/wola_carrier.v \
	  --out $(HANDOFF_REPORTS)
	python3 scripts/handoff/manifest.py --folder $(HANDOFF_REPORTS) \
	  --signoff $(HANDOFF_CARRIER_SIGNOFF) $(HANDOFF_TOP_SIGNOFF) --expect $(HANDOFF_REPORT_NAMES)

# -----------------------------------------------------------------------------
# Checks on bad inputs
# -----------------------------------------------------------------------------
# Each check runs on a faulty copy of the hand-off and must end in FAIL with a
# nonzero exit, naming the fault.
HANDOFF_BAD = $(HANDOFF_WORK)/bad

# $(call handoff_expect_fail,NAME,COMMAND,TEXT)
handoff_expect_fail = ( $(2) ) > $(HANDOFF_BAD)/$(1).out 2>&1; status=$$?; cat $(HANDOFF_BAD)/$(1).out; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL' $(HANDOFF_BAD)/$(1).out || ! grep -q '$(3)' $(HANDOFF_BAD)/$(1).out; then \
	  echo "$(1) did not fail on its bad input (exit $$status)"; exit 1; fi

# The partition's views with one port of the functional constraints
# misspelled, a partition netlist with one scan input tied off, and a
# current-density log whose top verdict is FAIL
handoff-checks-fail:
	$(call handoff_inputs,$(foreach name,$(HANDOFF_CARRIER_VIEW_NAMES),$(HANDOFF_CARRIER)/$(name)) \
	  $(HANDOFF_TOP)/wola_top.v $(HANDOFF_POWER_LOGS))
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/wola_carrier $(HANDOFF_BAD)/power/logs $(HANDOFF_BAD)/reports

	for name in $(HANDOFF_CARRIER_VIEW_NAMES); do ln -s $(abspath $(HANDOFF_CARRIER))/$$name $(HANDOFF_BAD)/wola_carrier/$$name; done
	rm $(HANDOFF_BAD)/wola_carrier/wola_carrier_func.sdc
	sed '0,/get_ports {clk_en}/s//get_ports {clk_enable}/' $(HANDOFF_CARRIER)/wola_carrier_func.sdc \
	  > $(HANDOFF_BAD)/wola_carrier/wola_carrier_func.sdc
	! cmp -s $(HANDOFF_CARRIER)/wola_carrier_func.sdc $(HANDOFF_BAD)/wola_carrier/wola_carrier_func.sdc
	$(call handoff_expect_fail,read-back,$(call handoff_check_sdc,wola_carrier,func,$(HANDOFF_BAD)/wola_carrier,$(HANDOFF_BAD)/read-back.log),clk_enable)

	sed "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" $(HANDOFF_CARRIER)/wola_carrier.v > $(HANDOFF_BAD)/wola_carrier.v
	! cmp -s $(HANDOFF_CARRIER)/wola_carrier.v $(HANDOFF_BAD)/wola_carrier.v
	$(call handoff_expect_fail,scan-chains,python3 scripts/handoff/scan_chains.py --top-netlist $(HANDOFF_TOP)/wola_top.v \
	  --partition-netlist $(HANDOFF_BAD)/wola_carrier.v --out $(HANDOFF_BAD)/reports,FAIL scan chains)

	for entry in ir flat_ir em activity; do ln -s $(abspath $(HANDOFF_POWER_DIR))/$$entry $(HANDOFF_BAD)/power/$$entry; done
	cp $(HANDOFF_POWER_LOGS) $(HANDOFF_BAD)/power/logs/
	sed -i 's/^PASS top: current density/FAIL top: current density/' $(HANDOFF_BAD)/power/logs/check-em.log
	grep -q '^FAIL top: current density' $(HANDOFF_BAD)/power/logs/check-em.log
	$(call handoff_expect_fail,reports,python3 scripts/handoff/reports.py --power-dir $(HANDOFF_BAD)/power \
	  --partition-signoff $(HANDOFF_CARRIER_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF) \
	  --bist-dir $(HANDOFF_BIST_DIR) --out $(HANDOFF_BAD)/reports,FAIL top: current density)

# $(call shift_setup_arc,VIEW,OUT): the view with the setup time of
# in_valid's rise 0.1 ns shorter
shift_setup_arc = awk '/^    pin\("in_valid"\)/ { pin = 1 } \
	  pin && /timing_type : setup_rising/ { arc = 1 } \
	  arc && /rise_constraint/ { table = 1 } \
	  table && /"/ { rest = $$0; $$0 = ""; \
	    while (match(rest, /-?[0-9]+\.[0-9]+/)) { \
	      $$0 = $$0 substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) - 0.1); \
	      rest = substr(rest, RSTART + RLENGTH) } \
	    $$0 = $$0 rest; if (rest ~ /\);/) { pin = 0; arc = 0; table = 0 } } \
	  { print }' $(1) > $(2); \
	test $$(diff $(1) $(2) | grep -c '^>') -ge 1

# The partition's functional view at the slow corner with the setup time of
# in_valid's rise 0.1 ns shorter, so that the view claims slack that the
# netlist lacks, and its shift view in place of the functional one, each read
# back against the functional netlist
handoff-liberty-fail: HANDOFF_BAD = $(HANDOFF_WORK)/bad_liberty
handoff-liberty-fail: $(HANDOFF_CARRIER)/wola_carrier_func_slow.lib $(HANDOFF_CARRIER)/wola_carrier_shift_slow.lib \
  $(HANDOFF_LIBERTY_WORK)/wola_carrier_func_slow.reference.tsv
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	$(call shift_setup_arc,$<,$(HANDOFF_BAD)/wola_carrier_func_slow.lib)
	$(call handoff_expect_fail,shifted-arc,$(call handoff_check_liberty,wola_carrier,$(HANDOFF_SDC_DIR)/wola_carrier_func.sdc,$(word 3,$^),$(HANDOFF_BAD)/wola_carrier_func_slow.lib,$(HANDOFF_BAD)/shifted-arc.log),in_valid slack_max_rise)
	$(call handoff_expect_fail,wrong-mode,$(call handoff_check_liberty,wola_carrier,$(HANDOFF_SDC_DIR)/wola_carrier_func.sdc,$(word 3,$^),$(word 2,$^),$(HANDOFF_BAD)/wrong-mode.log),rst_n slack_max_rise)

# The slow view that the top's sign-off read, with the setup time of
# in_valid's rise 0.1 ns shorter, read back as above
handoff-liberty-signoff-views-fail: HANDOFF_BAD = $(HANDOFF_WORK)/bad_signoff_views
handoff-liberty-signoff-views-fail: $(HANDOFF_CARRIER)/wola_carrier_slow.lib \
  $(HANDOFF_LIBERTY_WORK)/signoff_views/wola_carrier_slow.reference.tsv
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	$(call shift_setup_arc,$<,$(HANDOFF_BAD)/wola_carrier_slow.lib)
	$(call handoff_expect_fail,shifted-arc,$(call handoff_check_liberty,wola_carrier,$(SIGNOFF_VIEW_SDC),$(word 2,$^),$(HANDOFF_BAD)/wola_carrier_slow.lib,$(HANDOFF_BAD)/shifted-arc.log),in_valid slack_max_rise)

# -----------------------------------------------------------------------------
# Port budgets against sign-off's, corner by corner
# -----------------------------------------------------------------------------
# Each written SDC holds one reference pin for every corner, where sign-off
# picks one at each corner. Both are timed on the sign-off run's layout, one
# session for each level, mode, corner and reading, as sign-off times them.
HANDOFF_BUDGETS          ?= $(HANDOFF_WORK)/budgets
HANDOFF_BUDGET_LIMIT_PS  ?= 5
HANDOFF_BUDGET_LEVELS    := wola_carrier wola_top
HANDOFF_SIGNOFF_wola_carrier = $(HANDOFF_CARRIER_SIGNOFF)
HANDOFF_SIGNOFF_wola_top     = $(HANDOFF_TOP_SIGNOFF)

# $(call handoff_budget_session,LEVEL,CORNER,READ,SDC,OUT)
handoff_budget_session = rm -f $(5); mkdir -p $(dir $(5)); \
	BUDGET_DESIGN=$(1) BUDGET_CORNER=$(2) BUDGET_READ=$(3) BUDGET_SDC=$(4) BUDGET_OUT=$(5) \
	BUDGET_LIBS="$(call handoff_libs,$(1),$(HANDOFF_DIR)/$(1),$(2))" \
	BUDGET_ODB=$(HANDOFF_SIGNOFF_$(1))/layout/final.odb \
	BUDGET_SPEF=$(HANDOFF_SIGNOFF_$(1))/parasitics/$(HANDOFF_RC_$(2)).spef \
	openroad -no_splash -no_init -threads 1 -exit scripts/handoff/port_budgets.tcl > $(5).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || grep -q 'ERROR' $(5).log || ! grep -q '^TIMED ' $(5).log; then \
	  grep -E 'ERROR|Error|FAIL' $(5).log | head -n 10; \
	  echo "FAIL $(1) $(2): port budgets of $(4) not timed (exit $$status), see $(5).log"; exit 1; fi

handoff_budget_sdc_sourced = $(HANDOFF_SDC_DIR)/$(1)_$(2).sdc
handoff_budget_sdc_written = $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc

define handoff_budget_rule
$(HANDOFF_BUDGETS)/$(1)_$(2)_$(3)_$(4).tsv: FORCE
	$$(call handoff_budget_session,$(1),$(3),$(4),$$(call handoff_budget_sdc_$(4),$(1),$(2)),$$@)
endef
$(foreach level,$(HANDOFF_BUDGET_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach read,sourced written,$(eval $(call handoff_budget_rule,$(level),$(mode),$(corner),$(read)))))))

HANDOFF_BUDGET_FILES = $(foreach level,$(HANDOFF_BUDGET_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach read,sourced written,$(HANDOFF_BUDGETS)/$(level)_$(mode)_$(corner)_$(read).tsv))))

handoff-budgets: $(HANDOFF_BUDGET_FILES)
	python3 scripts/handoff/port_budgets.py --budgets $(HANDOFF_BUDGETS) --handoff $(HANDOFF_DIR) \
	  --levels $(HANDOFF_BUDGET_LEVELS) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  --limit-ps $(HANDOFF_BUDGET_LIMIT_PS) --out $(HANDOFF_BUDGETS)/differences.txt

# The partition's functional SDC with its reference pins taken out, so that
# its budgets count from the clock pin as before the tree
HANDOFF_BUDGETS_BAD = $(HANDOFF_WORK)/bad_budgets

handoff-budgets-fail: $(HANDOFF_BUDGETS)/wola_carrier_func_slow_sourced.tsv
	rm -rf $(HANDOFF_BUDGETS_BAD)
	mkdir -p $(HANDOFF_BUDGETS_BAD)/handoff/wola_carrier
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF_DIR)/wola_carrier/wola_carrier_func.sdc \
	  > $(HANDOFF_BUDGETS_BAD)/handoff/wola_carrier/wola_carrier_func.sdc
	! grep -q reference_pin $(HANDOFF_BUDGETS_BAD)/handoff/wola_carrier/wola_carrier_func.sdc
	cp $< $(HANDOFF_BUDGETS_BAD)/
	$(call handoff_budget_session,wola_carrier,slow,written,$(HANDOFF_BUDGETS_BAD)/handoff/wola_carrier/wola_carrier_func.sdc,$(HANDOFF_BUDGETS_BAD)/wola_carrier_func_slow_written.tsv)
	python3 scripts/handoff/port_budgets.py --budgets $(HANDOFF_BUDGETS_BAD) --handoff $(HANDOFF_BUDGETS_BAD)/handoff \
	  --levels wola_carrier --modes func --corners slow --limit-ps $(HANDOFF_BUDGET_LIMIT_PS) \
	  > $(HANDOFF_BUDGETS_BAD)/verdict.txt 2>&1; status=$$?; cat $(HANDOFF_BUDGETS_BAD)/verdict.txt; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL wola_carrier: largest budget difference' $(HANDOFF_BUDGETS_BAD)/verdict.txt; then \
	  echo "port budgets did not fail on their bad input (exit $$status)"; exit 1; fi

# -----------------------------------------------------------------------------
# Arcs of the views for the top's sign-off against the views of each mode
# -----------------------------------------------------------------------------
.PHONY: handoff-view-arcs

handoff-view-arcs:
	$(foreach corner,$(HANDOFF_CORNERS),python3 scripts/handoff/view_arcs.py \
	  --view $(HANDOFF_CARRIER)/wola_carrier_$(corner).lib \
	  --others $(HANDOFF_CARRIER)/wola_carrier_func_$(corner).lib $(HANDOFF_CARRIER)/wola_carrier_shift_$(corner).lib$(newline))
