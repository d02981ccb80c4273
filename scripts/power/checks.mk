# =============================================================================
# checks.mk : power grid, idle power and flat timing checks
# =============================================================================

.PHONY: check-ir check-flat-ir check-taps check-em check-idle check-flat-timing \
        power-tables activity power-checks-fail rail-item rail-item-fail idle-split idle-split-fail \
        rail-vias rail-vias-fail

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        ?= RM_IHPSG13_2P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_256x16_c2_bm_bist
TECH_LEF     ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef

POWER_SCRIPTS   := scripts/power
CHECKS_MK       := $(lastword $(MAKEFILE_LIST))
POWER_CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

# Liberty by corner: cells first, then the SRAMs
power_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_$(2).lib)
LIBS_typ  := $(call power_libs,typ_1p20V_25C,typ_1p20V_25C)
LIBS_slow := $(call power_libs,slow_1p08V_125C,slow_1p08V_125C)
LIBS_fast := $(call power_libs,fast_1p32V_m40C,fast_1p32V_m55C)

# -----------------------------------------------------------------------------
# Inputs, by default the final layouts and the sign-off runs of both levels
# -----------------------------------------------------------------------------
POWER_DIR         ?= build/power
PARTITION_NAME    ?= wola_carrier
PARTITION_SIGNOFF ?= build/signoff/wola_carrier
TOP_SIGNOFF       ?= build/signoff/wola_top
PARTITION_DEF     ?= $(PARTITION_SIGNOFF)/layout/final.def
TOP_DEF           ?= $(TOP_SIGNOFF)/layout/final.def
PARTITION_LEF     ?= build/wola_carrier/final_views/wola_carrier.lef
PARTITION_POWER   ?= $(PARTITION_SIGNOFF)/power/instances.tsv
TOP_POWER         ?= $(TOP_SIGNOFF)/power/instances.tsv
POWER_BASIS       ?= the workload's activity from sign-off's power check

# Targets of the specification
SUPPLY_V        ?= 1.2
POWER_SCALE     ?= 1.25
DROP_LIMIT_PCT  ?= 2.0
DROP_SPLIT_PCT  ?= 0.75 1.25
CURRENT_SHARE   ?= 0.70
SUPPLY_TAPS     ?= 5
IDLE_LIMIT_PCT  ?= 15

# -----------------------------------------------------------------------------
# Static drop, partition and top summed
# -----------------------------------------------------------------------------
check-ir:
	python3 $(POWER_SCRIPTS)/ir_drop_sum.py \
	  --partition-ir $(PARTITION_SIGNOFF)/ir --top-ir $(TOP_SIGNOFF)/ir \
	  --partition-def $(PARTITION_DEF) --top-def $(TOP_DEF) --master $(PARTITION_NAME) \
	  --scale $(POWER_SCALE) --supply $(SUPPLY_V) --limit-pct $(DROP_LIMIT_PCT) \
	  --split-pct $(DROP_SPLIT_PCT) --out $(POWER_DIR)/ir

# -----------------------------------------------------------------------------
# One flat grid from the taps to every cell
# -----------------------------------------------------------------------------
check-flat-ir:
	python3 $(POWER_SCRIPTS)/flat_grid.py \
	  --top $(TOP_DEF) --partition $(PARTITION_DEF) \
	  --top-power $(TOP_POWER) --partition-power $(PARTITION_POWER) \
	  --lef $(TECH_LEF) --lefs $(POWER_CELL_LEFS) \
	  --scale $(POWER_SCALE) --supply $(SUPPLY_V) --limit-pct $(DROP_LIMIT_PCT) \
	  --share $(CURRENT_SHARE) --taps $(SUPPLY_TAPS) --basis "$(POWER_BASIS)" \
	  --out $(POWER_DIR)/flat_ir

# Current of each tap in the flat analysis, which the chip's core ring must
# deliver
tap_currents = python3 $(POWER_SCRIPTS)/tap_currents.py --def $(1)/flat.def \
	--current VDD=$(1)/VDD.current.csv --current VSS=$(1)/VSS.current.csv \
	--power $(1)/flat_power.tsv --supply $(SUPPLY_V)

check-taps:
	$(call tap_currents,$(POWER_DIR)/flat_ir) > $(POWER_DIR)/flat_ir/taps.txt; \
	  status=$$?; cat $(POWER_DIR)/flat_ir/taps.txt; exit $$status

# -----------------------------------------------------------------------------
# Current density of each level's sign-off analysis
# -----------------------------------------------------------------------------
# Both levels are judged before the target fails, so that each shows its
# worst items.
current_density = python3 $(POWER_SCRIPTS)/current_density.py --lef $(TECH_LEF) \
	--layout $(2) --lefs $(TECH_LEF) $(POWER_CELL_LEFS) $(3) \
	--current VDD=$(1)/ir/VDD.current.csv --current VSS=$(1)/ir/VSS.current.csv \
	--scale $(POWER_SCALE) --share $(CURRENT_SHARE) --work $(POWER_DIR)/em/$(4) \
	--map $(POWER_DIR)/em/$(4)/current_density.png --label $(4)

check-em:
	mkdir -p $(POWER_DIR)/em/partition $(POWER_DIR)/em/top
	status=0; \
	$(call current_density,$(PARTITION_SIGNOFF),$(PARTITION_DEF),,partition) || status=1; \
	$(call current_density,$(TOP_SIGNOFF),$(TOP_DEF),$(PARTITION_LEF),top) || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Cells behind one rail item of the current density check
# -----------------------------------------------------------------------------
# RAIL_ITEM is an item's net, layer and location as current_density.py prints
# it. The table is written even where the cells do not account for the
# solver's current at the item, which fails the target.
RAIL_ITEM    ?= VSS Metal1 493.91 767.34
RAIL_LAYOUT  ?= $(PARTITION_DEF)
RAIL_CURRENT ?= $(PARTITION_SIGNOFF)/ir/$(word 1,$(RAIL_ITEM)).current.csv
RAIL_POWER   ?= $(PARTITION_POWER)
RAIL_SCALE   ?= $(POWER_SCALE)
RAIL_RUN     ?=
RAIL_TABLE   ?= $(POWER_DIR)/em/rail_item.txt

rail_cells = python3 $(POWER_SCRIPTS)/rail_segment_cells.py --layout $(RAIL_LAYOUT) \
	--lef $(TECH_LEF) --lefs $(POWER_CELL_LEFS) --net $(word 1,$(RAIL_ITEM)) --layer $(word 2,$(RAIL_ITEM)) \
	--at $(word 3,$(RAIL_ITEM)) $(word 4,$(RAIL_ITEM)) --current $(RAIL_CURRENT) \
	--scale $(RAIL_SCALE) --supply $(SUPPLY_V) --run "$(RAIL_RUN)"

rail-item:
	mkdir -p $(dir $(RAIL_TABLE))
	$(rail_cells) --power $(RAIL_POWER) --out $(RAIL_TABLE)

# -----------------------------------------------------------------------------
# Via stacks of the north-edge rails in two releases
# -----------------------------------------------------------------------------
# The split lies half a pitch west of the first stack at the 30 um pitch.
VIA_RUNS  ?= build/signoff/wola_carrier build/signoff/wola_carrier_lp
VIA_NAMES ?= 1.0 1.2
VIA_RAILS ?= VSS 767.34 VDD 771.12
VIA_SPLIT ?= 597.18
VIA_RUN   ?=
VIA_TABLE ?= $(POWER_DIR)/em/rail_vias.txt

rail_vias = python3 $(POWER_SCRIPTS)/rail_via_split.py --runs $(1) --names $(VIA_NAMES) --rails $(VIA_RAILS) \
	--split $(VIA_SPLIT) --lef $(TECH_LEF) --lefs $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	--scale $(POWER_SCALE) --supply $(SUPPLY_V) --run "$(VIA_RUN)"

rail-vias:
	mkdir -p $(dir $(VIA_TABLE))
	$(call rail_vias,$(VIA_RUNS)) --out $(VIA_TABLE)

# -----------------------------------------------------------------------------
# Power tables before sign-off's
# -----------------------------------------------------------------------------
# Instance power of both levels from a simulation's activity, or at a typical
# toggle rate where POWER_ACTIVITY is empty, for check-flat-ir while sign-off's
# power check has not run. The tables land in POWER_DIR/tables, from where
# TOP_POWER and PARTITION_POWER take them.
POWER_ACTIVITY       ?=
POWER_ACTIVITY_SCOPE ?=
POWER_TYPICAL_RATE   ?= 0.2
PARTITION_SPEF       ?=
PARTITION_LIBERTY    ?= build/wola_carrier/final_views/wola_carrier_typ.lib

instance_power = POWER_LIBS="$(LIBS_typ) $(4)" POWER_LEFS="$(TECH_LEF) $(POWER_CELL_LEFS) $(5)" \
	POWER_DEF=$(1) POWER_SDC=$(2) POWER_SPEF=$(3) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	POWER_SCOPE=$(POWER_ACTIVITY_SCOPE) POWER_TYPICAL=$(POWER_TYPICAL_RATE) POWER_OUT=$(6) \
	openroad -no_init -exit $(POWER_SCRIPTS)/instance_power.tcl > $(6).log 2>&1 \
	|| { tail -n 20 $(6).log; exit 1; }; tail -n 1 $(6).log

power-tables:
	mkdir -p $(POWER_DIR)/tables
	$(call instance_power,$(PARTITION_DEF),constraints/$(PARTITION_NAME)_func.sdc,$(PARTITION_SPEF),,,$(POWER_DIR)/tables/partition.tsv)
	$(call instance_power,$(TOP_DEF),constraints/wola_top_func.sdc,,$(PARTITION_LIBERTY),$(PARTITION_LEF),$(POWER_DIR)/tables/top.tsv)

# -----------------------------------------------------------------------------
# Activity of the idle and workload runs on the final netlists
# -----------------------------------------------------------------------------
# The testbench runs on both levels' netlists in Verilator, with cells from
# the typical Liberty and the kit's SRAM models, and dumps the design inside
# a window. The idle run's window is the one that its run on the RTL prints
# (make sim-verilator), since the netlist run is cut at the window's end. The
# workload's window lies where all four carriers run, inside the window over
# which that run measures its output rate.
ACTIVITY_DIR           := $(POWER_DIR)/activity
IDLE_TOP_NETLIST       ?= $(TOP_SIGNOFF)/layout/final.v
IDLE_PARTITION_NETLIST ?= $(PARTITION_SIGNOFF)/layout/final.v
IDLE_WINDOW_LOG        ?= build/sim/verilated_test_idle.log
ACTIVITY_BENCH         ?= tb/wola_tb.sv
ACTIVITY_CASES         ?= tests/cases
FULL_FROM_NS           ?= 600000
FULL_TO_NS             ?= 620000
THREADS                ?= 2
SRAM_MODELS            := $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v) \
                          $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                          $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

$(ACTIVITY_DIR)/cells.v: $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }

# The netlists are followed by their checksums rather than named as
# prerequisites. Named, they would let make rebuild a final layout whose
# inputs have moved on, deleting the signed-off one.
$(ACTIVITY_DIR)/netlists.sha256: FORCE
	mkdir -p $(@D)
	sha256sum $(IDLE_TOP_NETLIST) $(IDLE_PARTITION_NETLIST) > $@.new
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ACTIVITY_DIR)/obj/bench: $(ACTIVITY_DIR)/cells.v $(ACTIVITY_DIR)/netlists.sha256 \
                           $(ACTIVITY_BENCH) $(POWER_SCRIPTS)/activity_trace.sv $(POWER_SCRIPTS)/clock_gate_cells.v
	verilator --binary --timing -Wno-fatal -j $(THREADS) --timescale 1ns/1ps \
	  --trace --trace-underscore --x-initial unique --x-assign unique \
	  --top-module activity_trace --Mdir $(@D) -o bench \
	  $(addprefix -v ,$(ACTIVITY_DIR)/cells.v $(POWER_SCRIPTS)/clock_gate_cells.v $(SRAM_MODELS)) \
	  $(IDLE_TOP_NETLIST) $(IDLE_PARTITION_NETLIST) $(ACTIVITY_BENCH) $(POWER_SCRIPTS)/activity_trace.sv \
	  > $(ACTIVITY_DIR)/build.log 2>&1 || { tail -n 30 $(ACTIVITY_DIR)/build.log; exit 1; }

# $(call activity_run,TEST,FROM_NS,TO_NS)
activity_run = $(ACTIVITY_DIR)/obj/bench +test=$(1) +cases=$(ACTIVITY_CASES) +period_ns=8.138 +verilator+rand+reset+2 \
	+dump_file=$(ACTIVITY_DIR)/$(1).vcd +dump_from_ns=$(2) +dump_to_ns=$(3) > $(ACTIVITY_DIR)/$(1).log 2>&1 \
	&& grep -q '^activity_trace: dumped' $(ACTIVITY_DIR)/$(1).log \
	|| { tail -n 20 $(ACTIVITY_DIR)/$(1).log; echo "the $(1) run did not reach the end of its window"; exit 1; }

figure = $(shell sed -n 's/^FIGURE $(1) //p' $(IDLE_WINDOW_LOG) | tail -n 1)

activity: $(ACTIVITY_DIR)/obj/bench
	test -n "$(call figure,idle_start_ns)" && test -n "$(call figure,idle_end_ns)" \
	  || { echo "$(IDLE_WINDOW_LOG) prints no idle window"; exit 1; }
	$(call activity_run,idle,$(call figure,idle_start_ns),$(call figure,idle_end_ns))
	$(call activity_run,workload,$(FULL_FROM_NS),$(FULL_TO_NS))

# -----------------------------------------------------------------------------
# Idle against full-load standard-cell power
# -----------------------------------------------------------------------------
# Any activity of the two runs on the final netlists serves, as VCD or SAIF
# with the top's scope in it. A VCD of the idle run is cut to the window that
# IDLE_WINDOW_LOG prints.
IDLE_ACTIVITY  ?= $(ACTIVITY_DIR)/idle.vcd
FULL_ACTIVITY  ?= $(ACTIVITY_DIR)/workload.vcd
ACTIVITY_SCOPE ?= activity_trace/bench/dut

check-idle:
	python3 $(POWER_SCRIPTS)/idle_power.py \
	  --libs $(LIBS_typ) --netlists $(IDLE_TOP_NETLIST) $(IDLE_PARTITION_NETLIST) --top wola_top \
	  --idle $(IDLE_ACTIVITY) --idle-log $(IDLE_WINDOW_LOG) --full $(FULL_ACTIVITY) --scope $(ACTIVITY_SCOPE) \
	  --limit-pct $(IDLE_LIMIT_PCT) --out $(POWER_DIR)/idle

# -----------------------------------------------------------------------------
# Idle power by instance class
# -----------------------------------------------------------------------------
# The split reads check-idle's inputs and must sum to the figure of its idle
# run, so check-idle runs first on the same settings. IDLE_SPLIT_BEFORE names
# the split folder of an earlier release, whose figures then stand beside.
IDLE_SPLIT_DIR    ?= $(POWER_DIR)/idle_split
IDLE_SPLIT_TABLE  ?= $(IDLE_SPLIT_DIR)/idle_split.txt
IDLE_SPLIT_BEFORE ?=
IDLE_SPLIT_TITLE  ?= generated by scripts/power/idle_split.py (make idle-split) from $(IDLE_ACTIVITY) on $(IDLE_TOP_NETLIST) and $(IDLE_PARTITION_NETLIST)

# $(call idle_split,IDLE_VCD,SCOPE,OUT,TABLE)
idle_split = python3 $(POWER_SCRIPTS)/idle_split.py \
	--libs $(LIBS_typ) --netlists $(IDLE_TOP_NETLIST) $(IDLE_PARTITION_NETLIST) --top wola_top \
	--idle $(1) --idle-log $(IDLE_WINDOW_LOG) --scope $(2) --check-log $(POWER_DIR)/idle/idle.log \
	$(if $(IDLE_SPLIT_BEFORE),--before $(IDLE_SPLIT_BEFORE)) --title "$(IDLE_SPLIT_TITLE)" --table $(4) --out $(3)

idle-split:
	$(call idle_split,$(IDLE_ACTIVITY),$(ACTIVITY_SCOPE),$(IDLE_SPLIT_DIR),$(IDLE_SPLIT_TABLE))

# The idle VCD cut off at two thirds of its length, inside the window
idle-split-fail:
	mkdir -p $(BAD_DIR)
	head -c $$(( $$(stat -c %s $(IDLE_ACTIVITY)) * 2 / 3 )) $(IDLE_ACTIVITY) > $(BAD_DIR)/idle_short.vcd
	$(call expect_fail,idle-split,$(call idle_split,$(BAD_DIR)/idle_short.vcd,$(ACTIVITY_SCOPE),$(BAD_DIR)/idle_split,$(BAD_DIR)/idle_split.txt))

# -----------------------------------------------------------------------------
# Flat timing, one session per mode and corner
# -----------------------------------------------------------------------------
FLAT_MODES             ?= func shift mbist
FLAT_SDC_DIR           ?= constraints
FLAT_CORNERS           ?= slow fast
FLAT_TOP_NETLIST       ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_PARTITION_NETLIST ?= $(PARTITION_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF_slow     ?= $(TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_fast     ?= $(TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
FLAT_PARTITION_SPEF_slow ?= $(PARTITION_SIGNOFF)/parasitics/slow_1p08V_125C.spef
FLAT_PARTITION_SPEF_fast ?= $(PARTITION_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
FLAT_CLOCKS            ?= all
FLAT_PATHS             ?= 50
FLAT_RUNS              := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# A run that stops without its verdict line counts as failed.
$(POWER_DIR)/timing/%.result: FORCE
	mkdir -p $(@D)
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	FLAT_LIBS="$(LIBS_$(word 2,$(subst _, ,$*)))" \
	FLAT_SDC=$(FLAT_SDC_DIR)/wola_top_$(word 1,$(subst _, ,$*)).sdc \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	FLAT_PARTITION=$(PARTITION_NAME) FLAT_PARTITION_CLOCK=clk \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(word 2,$(subst _, ,$*))) \
	FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$(word 2,$(subst _, ,$*))) \
	FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PATHS=$(FLAT_PATHS) FLAT_REPORT=$(@D)/$*.rpt \
	sta -no_init -exit $(POWER_SCRIPTS)/flat_timing.tcl > $(@D)/$*.log 2>&1; \
	status=$$?; verdict=$$(grep -E '^(PASS|FAIL) flat timing' $(@D)/$*.log | tail -n 1); \
	grep -E 'boundary' $(@D)/$*.log > $@ || true; \
	if [ $$status -eq 0 ] && [ -n "$$verdict" ]; then echo "$$verdict" >> $@; \
	else echo "$${verdict:-FAIL flat timing $*: the session stopped (exit $$status), see $(@D)/$*.log}" >> $@; fi

check-flat-timing: $(foreach run,$(FLAT_RUNS),$(POWER_DIR)/timing/$(run).result)
	cat $^
	! grep -q '^FAIL' $^

# -----------------------------------------------------------------------------
# Each check on a faulty copy of its inputs
# -----------------------------------------------------------------------------
# Every check must end in FAIL with exit 1 there, not merely stop. The copies
# are made from the same inputs as the checks themselves.
BAD_DIR := $(POWER_DIR)/bad

# $(call expect_fail,NAME,COMMAND)
expect_fail = $(2) > $(BAD_DIR)/$(1).log 2>&1; status=$$?; cat $(BAD_DIR)/$(1).log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL' $(BAD_DIR)/$(1).log; then \
	  echo "$(1) did not fail on its bad input (exit $$status)"; exit 1; fi

power-checks-fail:
	mkdir -p $(BAD_DIR)
	python3 $(POWER_SCRIPTS)/bad_inputs.py voltage $(PARTITION_SIGNOFF)/ir $(BAD_DIR)/partition_ir
	$(call expect_fail,check-ir,python3 $(POWER_SCRIPTS)/ir_drop_sum.py \
	  --partition-ir $(BAD_DIR)/partition_ir --top-ir $(TOP_SIGNOFF)/ir \
	  --partition-def $(PARTITION_DEF) --top-def $(TOP_DEF) --master $(PARTITION_NAME) \
	  --scale $(POWER_SCALE) --supply $(SUPPLY_V) --limit-pct $(DROP_LIMIT_PCT) --out $(BAD_DIR)/ir)
	python3 $(POWER_SCRIPTS)/bad_inputs.py current $(PARTITION_SIGNOFF)/ir/VDD.current.csv $(BAD_DIR)/VDD.current.csv
	$(call expect_fail,check-em,python3 $(POWER_SCRIPTS)/current_density.py --lef $(TECH_LEF) \
	  --layout $(PARTITION_DEF) --lefs $(TECH_LEF) $(POWER_CELL_LEFS) \
	  --current VDD=$(BAD_DIR)/VDD.current.csv --current VSS=$(PARTITION_SIGNOFF)/ir/VSS.current.csv \
	  --scale $(POWER_SCALE) --share $(CURRENT_SHARE) --work $(BAD_DIR)/em --label partition)
	python3 $(POWER_SCRIPTS)/bad_inputs.py power $(PARTITION_POWER) $(BAD_DIR)/partition_power.tsv
	$(call expect_fail,check-flat-ir,python3 $(POWER_SCRIPTS)/flat_grid.py \
	  --top $(TOP_DEF) --partition $(PARTITION_DEF) \
	  --top-power $(TOP_POWER) --partition-power $(BAD_DIR)/partition_power.tsv \
	  --lef $(TECH_LEF) --lefs $(POWER_CELL_LEFS) --scale $(POWER_SCALE) --supply $(SUPPLY_V) \
	  --limit-pct $(DROP_LIMIT_PCT) --share $(CURRENT_SHARE) --taps $(SUPPLY_TAPS) --out $(BAD_DIR)/flat_ir)
	$(call expect_fail,check-idle,python3 $(POWER_SCRIPTS)/idle_power.py \
	  --libs $(LIBS_typ) --netlists $(IDLE_TOP_NETLIST) $(IDLE_PARTITION_NETLIST) --top wola_top \
	  --idle $(FULL_ACTIVITY) --full $(FULL_ACTIVITY) --scope $(ACTIVITY_SCOPE) \
	  --limit-pct $(IDLE_LIMIT_PCT) --out $(BAD_DIR)/idle)
	mkdir -p $(BAD_DIR)/taps
	cp $(POWER_DIR)/flat_ir/flat.def $(POWER_DIR)/flat_ir/flat_power.tsv $(POWER_DIR)/flat_ir/VSS.vsrc $(BAD_DIR)/taps/
	ln -sf $(abspath $(POWER_DIR)/flat_ir/VDD.current.csv) $(abspath $(POWER_DIR)/flat_ir/VSS.current.csv) $(BAD_DIR)/taps/
	head -n -1 $(POWER_DIR)/flat_ir/VDD.vsrc > $(BAD_DIR)/taps/VDD.vsrc
	$(call expect_fail,check-taps,$(call tap_currents,$(BAD_DIR)/taps))
	python3 $(POWER_SCRIPTS)/bad_inputs.py sdc constraints/wola_top_func.sdc $(BAD_DIR)/constraints/wola_top_func.sdc
	$(MAKE) --no-print-directory -f $(CHECKS_MK) $(BAD_DIR)/timing/func_slow.result \
	  POWER_DIR=$(BAD_DIR) FLAT_SDC_DIR=$(BAD_DIR)/constraints
	grep '^FAIL flat timing func slow: worst' $(BAD_DIR)/timing/func_slow.result \
	  || { cat $(BAD_DIR)/timing/func_slow.result; echo "check-flat-timing did not fail on its bad input"; exit 1; }

# Every instance at 20 times its power, which the rail sum must refuse
rail-item-fail:
	mkdir -p $(BAD_DIR)
	python3 $(POWER_SCRIPTS)/bad_inputs.py power $(RAIL_POWER) $(BAD_DIR)/rail_power.tsv
	$(call expect_fail,rail-item,$(rail_cells) --power $(BAD_DIR)/rail_power.tsv)

rail-vias-fail:
	mkdir -p $(BAD_DIR)
	$(call rail_vias,$(word 1,$(VIA_RUNS)) $(BAD_DIR)/no_signoff) > $(BAD_DIR)/rail-vias.log 2>&1; status=$$?; \
	cat $(BAD_DIR)/rail-vias.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL' $(BAD_DIR)/rail-vias.log; then \
	  echo "rail-vias did not fail on a missing run (exit $$status)"; exit 1; fi

FORCE:
