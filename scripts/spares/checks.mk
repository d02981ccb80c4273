# =============================================================================
# checks.mk : spare cell check of both levels
# =============================================================================

.PHONY: check-spares check-spares-carrier check-spares-top check-spares-fail check-spares-fixture

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        ?= RM_IHPSG13_2P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_256x16_c2_bm_bist

SPARES_SCRIPTS   := scripts/spares
SPARES_CELL_LEF  ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SPARES_SRAM_LEFS ?= $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
SPARES_LIBERTY   ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# -----------------------------------------------------------------------------
# Partition: release 1.3 against release 1.2
# -----------------------------------------------------------------------------
SPARES_CARRIER         ?= build/wola_carrier_sp
SPARES_CARRIER_DEF     ?= $(SPARES_CARRIER)/final.def
SPARES_CARRIER_NETLIST ?= $(SPARES_CARRIER)/final.v
SPARES_CARRIER_PLAN    ?= $(SPARES_CARRIER)/spare_plan.json
SPARES_CARRIER_LIST    ?= $(SPARES_CARRIER)/spares.tsv
SPARES_CARRIER_START   ?= build/wola_carrier_lp/final.def
SPARES_CARRIER_GROUPS  ?= 30
SPARES_CARRIER_BOUND   ?= 150
SPARES_CARRIER_HALO    ?= 10

# The change plan allows the cells east of x = 1,050 um a bound of 200 um
# where no group fits in the channel between the SRAM halos. A group fits
# there, so the partition holds every cell to 150 um.
SPARES_CARRIER_RULES ?=

# $(call spares_carrier,DEF,LIST)
spares_carrier = python3 $(SPARES_SCRIPTS)/check_spares.py --level wola_carrier \
	--layout $(1) --netlist $(SPARES_CARRIER_NETLIST) --plan $(SPARES_CARRIER_PLAN) \
	--start $(SPARES_CARRIER_START) --lef $(SPARES_CELL_LEF) $(SPARES_SRAM_LEFS) --liberty $(SPARES_LIBERTY) \
	--groups $(SPARES_CARRIER_GROUPS) --bound $(SPARES_CARRIER_BOUND) \
	$(foreach rule,$(SPARES_CARRIER_RULES),--bound-rule $(rule)) --halo $(SPARES_CARRIER_HALO) \
	--behind-gate --list $(2)

check-spares-carrier:
	$(call spares_carrier,$(SPARES_CARRIER_DEF),$(SPARES_CARRIER_LIST))

# -----------------------------------------------------------------------------
# Top: release 1.3 against release 1.2
# -----------------------------------------------------------------------------
SPARES_TOP           ?= build/wola_top_sp
SPARES_TOP_DEF       ?= $(SPARES_TOP)/final.def
SPARES_TOP_NETLIST   ?= $(SPARES_TOP)/final.v
SPARES_TOP_PLAN      ?= $(SPARES_TOP)/spare_plan.json
SPARES_TOP_LIST      ?= $(SPARES_TOP)/spares.tsv
SPARES_TOP_START     ?= build/wola_top_lp/final.def
SPARES_TOP_SCOPE     ?= all
SPARES_PARTITION_LEF ?= build/wola_carrier_lp/final_views/wola_carrier.lef
SPARES_TOP_GROUPS    ?= 42
SPARES_TOP_BOUND     ?= 200

spares_top = python3 $(SPARES_SCRIPTS)/check_spares.py --level wola_top \
	--layout $(SPARES_TOP_DEF) --netlist $(SPARES_TOP_NETLIST) --plan $(SPARES_TOP_PLAN) \
	--start $(SPARES_TOP_START) --lef $(SPARES_CELL_LEF) $(SPARES_PARTITION_LEF) --liberty $(SPARES_LIBERTY) \
	--groups $(SPARES_TOP_GROUPS) --bound $(SPARES_TOP_BOUND) --halo 0 --start-scope $(SPARES_TOP_SCOPE) \
	--list $(SPARES_TOP_LIST)

check-spares-top:
	$(spares_top)

# Both levels run before the target fails, so that one run shows every miss.
check-spares:
	status=0; \
	$(call spares_carrier,$(SPARES_CARRIER_DEF),$(SPARES_CARRIER_LIST)) || status=1; \
	$(spares_top) || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Bad input
# -----------------------------------------------------------------------------
# One group's second flop taken out of a copy of the partition's DEF, with its
# pins in NETS. The check must end in FAIL with exit 1 and name the group.
SPARES_BAD_DIR   ?= build/spares_bad
SPARES_BAD_CELL  ?= spare_g01_sdfrbpq_1_1
SPARES_BAD_GROUP  = $(patsubst g%,%,$(word 2,$(subst _, ,$(SPARES_BAD_CELL))))
SPARES_BAD_LINE   = FAIL groups: group $(SPARES_BAD_GROUP) holds 1 sg13g2_sdfrbpq_1, a group holds 2

check-spares-fail:
	mkdir -p $(SPARES_BAD_DIR)
	python3 $(SPARES_SCRIPTS)/bad_inputs.py drop $(SPARES_CARRIER_DEF) $(SPARES_BAD_DIR)/final.def $(SPARES_BAD_CELL)
	$(call spares_carrier,$(SPARES_BAD_DIR)/final.def,$(SPARES_BAD_DIR)/spares.tsv) > $(SPARES_BAD_DIR)/check.log 2>&1; \
	status=$$?; cat $(SPARES_BAD_DIR)/check.log; \
	if [ $$status -ne 1 ] || ! grep -qxF '$(SPARES_BAD_LINE)' $(SPARES_BAD_DIR)/check.log \
	   || ! tail -n 1 $(SPARES_BAD_DIR)/check.log | grep -q '^FAIL spare check wola_carrier'; then \
	  echo "the spare check did not fail on the copy without $(SPARES_BAD_CELL) (exit $$status)"; exit 1; fi
	@echo "PASS check-spares-fail: the check fails without $(SPARES_BAD_CELL)"

# -----------------------------------------------------------------------------
# Fixture
# -----------------------------------------------------------------------------
# Groups laid over release 1.2's fill at both levels, with faults planted in
# copies, for trying the check before release 1.3's layouts exist
SPARES_FIXTURE_DIR ?= build/spares_fixture

check-spares-fixture:
	python3 tests/spares/run.py --work $(SPARES_FIXTURE_DIR) \
	  --carrier-layout $(SPARES_CARRIER_START) --carrier-netlist $(dir $(SPARES_CARRIER_START))final.v \
	  --top-layout $(SPARES_TOP_START) --top-netlist $(dir $(SPARES_TOP_START))final.v \
	  --cell-lef $(SPARES_CELL_LEF) --sram-lefs $(SPARES_SRAM_LEFS) --partition-lef $(SPARES_PARTITION_LEF) \
	  --liberty $(SPARES_LIBERTY) --carrier-halo $(SPARES_CARRIER_HALO) \
	  $(foreach rule,$(SPARES_CARRIER_RULES),--bound-rule $(rule))
