# =============================================================================
# checks.mk : scan, reset and memory BIST checks on netlists
# =============================================================================

include tools/checks_sim.mk

.PHONY: check-scan check-scan-carrier check-fourstate check-bist-netlist

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
CHECK_TOP_FINAL      ?= build/wola_top/final.v
CHECK_CARRIER_FINAL  ?= build/wola_carrier/final.v
CHECK_CARRIER_PLACED ?= build/wola_carrier/placed.v
CHECK_TOP_SYNTH      ?= build/wola_top/synth/synth.v
CHECK_CARRIER_SYNTH  ?= build/wola_carrier/synth/synth.v
CHECK_TOP_DESIGN     ?= designs/wola_top.json

SCAN_TOP_NETLIST          ?= $(CHECK_TOP_FINAL)
SCAN_CARRIER_NETLIST      ?= $(CHECK_CARRIER_FINAL)
FOURSTATE_TOP_NETLIST     ?= $(CHECK_TOP_SYNTH)
FOURSTATE_CARRIER_NETLIST ?= $(CHECK_CARRIER_SYNTH)
BIST_TOP_NETLIST          ?= $(CHECK_TOP_FINAL)
BIST_CARRIER_NETLIST      ?= $(CHECK_CARRIER_FINAL)

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
CHECK_WORK        ?= build/checks
CHECK_SEED        ?= 1
CHECK_TIMEOUT     ?= 300
CHECK_CELL_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_SRAM_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

CHECK_OPTIONS = --cell-models $(CHECK_CELL_MODELS) --sram-models $(CHECK_SRAM_MODELS) \
                --seed $(CHECK_SEED) --timeout $(CHECK_TIMEOUT)

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
# Both levels together, 21 chains
check-scan:
	python3 tests/scan/run.py --simulate '$(CHECK_SIM_NETLIST)' --level top \
	  --design designs/wola_carrier.json \
	  --top-netlist $(SCAN_TOP_NETLIST) --carrier-netlist $(SCAN_CARRIER_NETLIST) \
	  $(CHECK_OPTIONS) --work $(CHECK_WORK)/scan

# The partition alone, 4 chains, on its placed netlist until a final one exists
check-scan-carrier:
	python3 tests/scan/run.py --simulate '$(CHECK_SIM_NETLIST)' --level carrier \
	  --design designs/wola_carrier.json --carrier-netlist $(CHECK_CARRIER_PLACED) \
	  $(CHECK_OPTIONS) --work $(CHECK_WORK)/scan_carrier

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------
check-fourstate:
	python3 tests/fourstate/run.py --simulate-rtl '$(CHECK_SIM_RTL)' \
	  --simulate-netlist '$(CHECK_SIM_NETLIST)' --design $(CHECK_TOP_DESIGN) \
	  --top-netlist $(FOURSTATE_TOP_NETLIST) --carrier-netlist $(FOURSTATE_CARRIER_NETLIST) \
	  $(CHECK_OPTIONS) --work $(CHECK_WORK)/fourstate

# -----------------------------------------------------------------------------
# Memory BIST
# -----------------------------------------------------------------------------
check-bist-netlist:
	python3 tests/bist_netlist/run.py --simulate '$(CHECK_SIM_NETLIST)' \
	  --design $(CHECK_TOP_DESIGN) \
	  --top-netlist $(BIST_TOP_NETLIST) --carrier-netlist $(BIST_CARRIER_NETLIST) \
	  $(CHECK_OPTIONS) --work $(CHECK_WORK)/bist_netlist
