# =============================================================================
# compare.mk : partition netlists with and without spare cells
# =============================================================================

.PHONY: compare-sp-carrier compare-sp-carrier-top compare-sp-carrier-fail

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# Release 1.2's routed partition drives the testbench, and release 1.3's is
# compared with it. Pins, testbench and cases are those of release 1.2's
# patched copy (lp.mk).
SP_COMPARE_REFERENCE ?= build/wola_carrier_lp/final.v
SP_COMPARE_CANDIDATE ?= build/wola_carrier_sp/final.v
SP_COMPARE_DESIGN    ?= $(LP)/designs/wola_carrier.json
SP_COMPARE_TOP       ?= $(LP)/designs/wola_top.json

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
# The spares leave the scan chains as they are, so scan_out is compared at
# every point and not only while scan_en shifts.
SP_COMPARE_WORK     ?= build/compare_sp
SP_COMPARE_TESTS    ?=
SP_COMPARE_PLUSARGS ?= +compare_scan_out
SP_COMPARE_TIMEOUT  ?= 900
SP_COMPARE_FAULTS   ?= output tie
SP_COMPARE_NET      ?= u_window\.difference_q\[9\]
SP_COMPARE_SPARE    ?= ^spare_g[0-9]+_inv_2_0$$

SP_INSTANCE := ^[[:space:]]*sg13g2_[a-z0-9_]+[[:space:]]+spare_g[0-9]+_

# $(call sp_compare_run,CANDIDATE,WORK[,MORE_OPTIONS])
sp_compare_run = python3 tests/compare/run.py --simulate '$(CHECK_SIM_NETLIST)' \
  --design $(SP_COMPARE_DESIGN) --reference $(SP_COMPARE_REFERENCE) --candidate $(1) $(3) \
  --cell-models $(CHECK_CELL_MODELS) --sram-models $(CHECK_SRAM_MODELS) \
  --jobs $(THREADS) --seed $(CHECK_SEED) --timeout $(SP_COMPARE_TIMEOUT) \
  $(if $(strip $(SP_COMPARE_TESTS)),--tests $(SP_COMPARE_TESTS)) \
  $(if $(strip $(SP_COMPARE_PLUSARGS)),--plusargs '$(SP_COMPARE_PLUSARGS)') --work $(2)

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
# A candidate without spares, or a reference with them, would compare release
# 1.2 with itself, so both are counted first.
define sp_count_spares
	test -s $(SP_COMPARE_REFERENCE) || { echo "no netlist $(SP_COMPARE_REFERENCE)"; exit 1; }
	test -s $(SP_COMPARE_CANDIDATE) || { echo "no netlist $(SP_COMPARE_CANDIDATE)"; exit 1; }
	reference=$$(grep -cE '$(SP_INSTANCE)' $(SP_COMPARE_REFERENCE)); \
	candidate=$$(grep -cE '$(SP_INSTANCE)' $(SP_COMPARE_CANDIDATE)); \
	echo "spare cells: $$reference in $(SP_COMPARE_REFERENCE), $$candidate in $(SP_COMPARE_CANDIDATE)"; \
	test "$$reference" -eq 0 && test "$$candidate" -gt 0 \
	  || { echo "the reference must have no spare cell and the candidate some"; exit 1; }
endef

compare-sp-carrier: lp-sources
	$(sp_count_spares)
	rm -rf $(SP_COMPARE_WORK)/run
	mkdir -p $(SP_COMPARE_WORK)/run
	$(call sp_compare_run,$(SP_COMPARE_CANDIDATE),$(SP_COMPARE_WORK)/run) > $(SP_COMPARE_WORK)/run/summary.txt; \
	status=$$?; cat $(SP_COMPARE_WORK)/run/summary.txt; exit $$status

# The top's testbench, with release 1.2's top RTL around four compared
# partitions. It stops the partition clocks through clk_en, which the
# partition's own testbench holds at 1.
compare-sp-carrier-top: lp-sources
	$(sp_count_spares)
	rm -rf $(SP_COMPARE_WORK)/top
	mkdir -p $(SP_COMPARE_WORK)/top
	$(call sp_compare_run,$(SP_COMPARE_CANDIDATE),$(SP_COMPARE_WORK)/top,--bench-design $(SP_COMPARE_TOP)) \
	  > $(SP_COMPARE_WORK)/top/summary.txt; \
	status=$$?; cat $(SP_COMPARE_WORK)/top/summary.txt; exit $$status

# Each fault wires one spare of a copy of the candidate into the design's
# datapath. Every run must end on a difference, with no test timed out,
# failed by the testbench or left without a verdict.
compare-sp-carrier-fail: lp-sources
	rm -rf $(SP_COMPARE_WORK)/fail
	$(foreach fault,$(SP_COMPARE_FAULTS),\
	mkdir -p $(SP_COMPARE_WORK)/fail/$(fault)$(newline)\
	python3 tests/spares/plant_spare_fault.py --fault $(fault) --spare '$(SP_COMPARE_SPARE)' \
	  --net '$(SP_COMPARE_NET)' $(SP_COMPARE_CANDIDATE) $(SP_COMPARE_WORK)/fail/$(fault)/planted.v$(newline)\
	$(call sp_compare_run,$(SP_COMPARE_WORK)/fail/$(fault)/planted.v,$(SP_COMPARE_WORK)/fail/$(fault)) \
	  > $(SP_COMPARE_WORK)/fail/$(fault)/summary.txt; \
	status=$$?; cat $(SP_COMPARE_WORK)/fail/$(fault)/summary.txt; \
	test $$status -eq 1 || { echo "fault $(fault): exit $$status, 1 expected"; exit 1; }; \
	grep -q 'COMPARE FAIL at ' $(SP_COMPARE_WORK)/fail/$(fault)/summary.txt \
	  || { echo "fault $(fault): no difference reported"; exit 1; }; \
	! grep -E 'TIMED OUT|BENCH FAIL|NO VERDICT' $(SP_COMPARE_WORK)/fail/$(fault)/summary.txt \
	  || { echo "fault $(fault): a test ended without a verdict on the netlists"; exit 1; }$(newline))
	@echo "PASS compare-sp-carrier-fail: every planted fault ($(SP_COMPARE_FAULTS)) was found"
