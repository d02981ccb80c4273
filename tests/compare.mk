# =============================================================================
# compare.mk : two partition netlists compared under the partition testbench
# =============================================================================

.PHONY: compare compare-top compare-fail

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# The reference's outputs go to the testbench, and the candidate's are compared
# with them. The candidate has no default, so that no run compares a netlist
# with itself unasked.
COMPARE_REFERENCE ?= build/wola_carrier/final.v
COMPARE_CANDIDATE ?=

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
COMPARE_WORK     ?= build/compare
COMPARE_TESTS    ?=
COMPARE_PLUSARGS ?=
COMPARE_TIMEOUT  ?= 900
COMPARE_READS    ?= u_window\.difference_q\[9\]

# $(call compare_run,REFERENCE,CANDIDATE,WORK,MORE_OPTIONS)
compare_run = python3 tests/compare/run.py --simulate '$(CHECK_SIM_NETLIST)' \
  --design designs/wola_carrier.json --reference $(1) --candidate $(2) $(4) \
  --cell-models $(CHECK_CELL_MODELS) --sram-models $(CHECK_SRAM_MODELS) \
  --jobs $(THREADS) --seed $(CHECK_SEED) --timeout $(COMPARE_TIMEOUT) \
  $(if $(strip $(COMPARE_TESTS)),--tests $(COMPARE_TESTS)) \
  $(if $(strip $(COMPARE_PLUSARGS)),--plusargs '$(COMPARE_PLUSARGS)') --work $(3)

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
compare:
	@test -n "$(COMPARE_CANDIDATE)" || { echo "compare: set COMPARE_CANDIDATE to the netlist to compare"; exit 1; }
	rm -rf $(COMPARE_WORK)/run
	$(call compare_run,$(COMPARE_REFERENCE),$(COMPARE_CANDIDATE),$(COMPARE_WORK)/run)

# The top's testbench, with the top's RTL around all four partitions. Its idle
# run stops the partitions' clocks through clk_en, which the partition's own
# testbench holds at 1.
compare-top:
	@test -n "$(COMPARE_CANDIDATE)" || { echo "compare-top: set COMPARE_CANDIDATE to the netlist to compare"; exit 1; }
	rm -rf $(COMPARE_WORK)/top
	$(call compare_run,$(COMPARE_REFERENCE),$(COMPARE_CANDIDATE),$(COMPARE_WORK)/top,--bench-design designs/wola_top.json)

# The reference against a copy of itself with one gate of the window's
# datapath changed. This run must fail.
compare-fail:
	rm -rf $(COMPARE_WORK)/fail
	python3 tests/compare/plant_difference.py --reads '$(COMPARE_READS)' \
	  $(COMPARE_REFERENCE) $(COMPARE_WORK)/fail/planted.v
	$(call compare_run,$(COMPARE_REFERENCE),$(COMPARE_WORK)/fail/planted.v,$(COMPARE_WORK)/fail)
