# =============================================================================
# tools.mk : tool executables and their recipes
# =============================================================================

# -----------------------------------------------------------------------------
# Executables
# -----------------------------------------------------------------------------
SYNTH_EXE     := gatesyn
ROUTER_EXE    := laypnr
SIM_EXE       := poppy
EQUIV_EXE     := eqcheck
VERILATOR_EXE := verilator

ROUTER_PATH := $(shell command -v $(ROUTER_EXE))
TOOLS_DIR   := $(dir $(lastword $(MAKEFILE_LIST)))

# -----------------------------------------------------------------------------
# Versions
# -----------------------------------------------------------------------------
.PHONY: tool-versions
tool-versions:
	@$(SYNTH_EXE) --version
	@$(ROUTER_EXE) -version
	@$(SIM_EXE) --version
	@$(EQUIV_EXE) --version
	@$(VERILATOR_EXE) --version

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# $(call synthesize,TOP,OUT_DIR,SOURCES,SDC,BLACKBOXES,RESETS)
define synthesize
	test -n "$(strip $(3))" || { echo "no sources for $(1)"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)
	SYNTH_TOP=$(1) \
	SYNTH_OUT=$(2) \
	SYNTH_SOURCES="$(3)" \
	SYNTH_SDC=$(4) \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_BLACKBOXES="$(5)" \
	SYNTH_RESETS="$(6)" \
	SYNTH_CELL_LIBERTY=$(CELL_SLOW_LIB) \
	SYNTH_MACRO_LIBERTY="$(SRAM_SLOW_LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_THREADS=$(THREADS) \
	$(SYNTH_EXE) --run-record $(2)/run.json $(TOOLS_DIR)synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -n 30 $(2)/synth.log; exit 1; }
	grep -E '^Note: \[(FLOW-040|PROOF-001)\]' $(2)/synth.log
endef

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
# Every run must exit cleanly and end on BENCH PASS.
# $(call simulate,FILE_LIST,BENCH_TOP,PLUSARGS,LOG)
define simulate
	$(SIM_EXE) sim -f $(1) --top $(2) --timescale 1ns/1ps --seed 1 --threads $(THREADS) \
	  $(3) +period_ns=$(CORE_PERIOD) > $(4) 2>&1 \
	  || { tail -n 20 $(4); echo "simulation failed: $(3)"; exit 1; }
	! grep -q 'BENCH FAIL' $(4)
	tail -n 1 $(4) | grep -qx 'BENCH PASS' \
	  || { tail -n 20 $(4); echo "no BENCH PASS at the end: $(3)"; exit 1; }
endef

# Side-by-side comparison runs drive inputs that break the input protocol
# which the RTL's assertions state. A failed assertion is reported there but
# leaves the exit code alone, and the run is judged by its own comparison.
# $(call simulate_compare,FILE_LIST,BENCH_TOP,PLUSARGS,LOG)
define simulate_compare
	$(SIM_EXE) sim -f $(1) --top $(2) --timescale 1ns/1ps --seed 1 --threads $(THREADS) --error-exit 0 \
	  $(3) +period_ns=$(CORE_PERIOD) > $(4) 2>&1 \
	  || { tail -n 20 $(4); echo "simulation failed: $(3)"; exit 1; }
	! grep -q 'BENCH FAIL' $(4)
	tail -n 1 $(4) | grep -qx 'BENCH PASS' \
	  || { tail -n 20 $(4); echo "no BENCH PASS at the end: $(3)"; exit 1; }
endef

# The bench as sign-off builds it, for runs outside sign-off.
# $(call verilate,FILE_LIST,BENCH_TOP,OUT_DIR)
define verilate
	$(VERILATOR_EXE) --binary --timing -Wno-fatal -j $(THREADS) \
	  --top-module $(2) -f $(1) --Mdir $(3) -o bench > $(3).log 2>&1 \
	  || { tail -n 30 $(3).log; exit 1; }
endef

# The built bench ends on its own report lines, each beginning with '- '.
# $(call run_verilated,BINARY,PLUSARGS,LOG)
define run_verilated
	$(1) $(2) +period_ns=$(CORE_PERIOD) > $(3) 2>&1 \
	  || { tail -n 20 $(3); echo "run failed: $(2)"; exit 1; }
	! grep -q 'BENCH FAIL' $(3)
	grep -v '^- ' $(3) | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { tail -n 20 $(3); echo "no BENCH PASS at the end: $(2)"; exit 1; }
endef

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# The stock flow runs on the router with a given netlist in place of its own
# synthesis.
#
# The flow's own make runs serially (-j1), because some of its results have no
# rule of their own (2_1_floorplan.sdc, 5_1_grt.sdc) and the do- steps named in
# one call have no order between them. Under the jobserver of a parallel make a
# step then starts before its inputs exist. NUM_CORES sets the layout's threads.
# Under a parallel make each call's log notes that the jobserver was reset.
# $(call flow_make,CONFIG,WORK_HOME,NAME,NETLIST) TARGETS
flow_make = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(1)) \
	WORK_HOME=$(abspath $(2)) \
	DESIGN_NICKNAME=$(3) \
	FLOW_VARIANT=base \
	OPENROAD_EXE=$(ROUTER_PATH) \
	NUM_CORES=$(LAYOUT_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(4))

# Calls into a work folder that already holds the netlist and constraints as
# synthesis results keep them. Without this the flow redoes its synthesis rule
# and, by date, every stage after it.
flow_keep_netlist = -o $(1)/1_2_yosys.v -o $(1)/1_2_yosys.sdc

# $(call export_layout,DATABASE,DEF,NETLIST)
define export_layout
	LAYOUT_DB=$(abspath $(1)) \
	LAYOUT_DEF=$(abspath $(2)) \
	LAYOUT_NETLIST=$(abspath $(3)) \
	$(ROUTER_PATH) -exit -no_init $(TOOLS_DIR)export_layout.tcl > $(2).log 2>&1 \
	  || { tail -n 20 $(2).log; exit 1; }
endef

# A script of OpenROAD commands in a session of the router alone, with its
# settings in the environment ahead of the call
# $(call router_session,SCRIPT,LOG)
define router_session
	$(ROUTER_PATH) -exit -no_init -threads $(LAYOUT_THREADS) $(1) > $(2) 2>&1 \
	  || { tail -n 20 $(2); exit 1; }
endef
# One script in the router outside the flow, on one thread, its inputs in the
# environment. Several can run side by side under a parallel make.
# $(call router_script,SCRIPT)
router_script = $(ROUTER_PATH) -no_splash -no_init -threads 1 -exit $(1)

# The router warns so where a mode ties a pin of a partition's view, since it
# can't follow the constant inside the view.
ROUTER_TIED_PIN_WARNING := \[WARNING STA-3793\] tied pins may make gates within a model switch as one

# The flow must stop on an unconstrained endpoint or a constraint that
# matches nothing. check_setup runs in the floorplan step, and every step
# reads the constraints.
FLOW_LOG_FAULTS := There (is|are) [0-9]+ unconstrained endpoints?|\[WARNING STA-[0-9]+\] .*(not found|does nothing)

# $(call check_flow_logs,LOG_DIR)
define check_flow_logs
	test -s $(1)/2_1_floorplan.log \
	  || { echo "no floorplan log in $(1)"; exit 1; }
	grep -q 'check_setup' $(1)/2_1_floorplan.log \
	  || { echo "the floorplan log shows no check_setup"; exit 1; }
	! grep -EH '$(FLOW_LOG_FAULTS)' $(1)/*.log \
	  || { echo "constraint faults in the flow logs (above)"; exit 1; }
endef

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below. Scan is compared in
# functional mode: scan_en and scan_mode are held at 0, and the scan outputs
# leave the reference and a copy of the netlist. Black boxes (the partitions
# in the top) are compared at their pins. With more than one clock the
# checker needs control_rule: off, so glitches on clocks and resets, and the
# crossings, are not judged there.
# $(call equivalence,TOP,WORK_DIR,NETLIST,SOURCES,STAGES,CLOCKS[,BLACKBOXES])
define equivalence
	rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTH_EXE) ref --top $(1) --lib $(CELL_SLOW_LIB) $(foreach lib,$(SRAM_SLOW_LIBS),--lib $(lib)) \
	  $(foreach box,$(7),--blackbox $(box)) \
	  --remove-port scan_out --findings $(2)/in/reference.found \
	  -o $(2)/in/reference.v $(4) > $(2)/reference.log 2>&1 \
	  || { tail -n 20 $(2)/reference.log; exit 1; }
	python3 $(TOOLS_DIR)drop_output.py $(3) $(2)/in/netlist.v $(1) scan_out
	cp -r $(5) $(2)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(6),'$(clock)'))]" \
	  $(if $(word 2,$(6)),"control_rule: off") \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: $(EQUIV_SECONDS)" \
	  "threads: $(THREADS)" \
	  "report_json: 'report.json'" \
	  "log_file: 'equivalence.log'" > $(2)/job.yaml
	cd $(2) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 \
	  || { tail -n 5 run.log; echo "not proved equal (exit code above)"; exit 1; }
	grep 'Verdict' $(2)/run.log
endef

# A run on a planted fault must end on a difference, not on no answer.
# $(call equivalence_refuted,WORK_DIR)
define equivalence_refuted
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(1)/run.log \
	  || { tail -n 5 $(1)/run.log; echo "the checker found no difference"; exit 1; }
	grep 'Verdict' $(1)/run.log
endef

empty :=
space := $(empty) $(empty)
comma := ,
