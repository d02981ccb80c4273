# =============================================================================
# config.mk : layout settings of the carrier partition
# =============================================================================

CARRIER_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(CARRIER_DIR)/../..)
SRAM_HOME    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        := RM_IHPSG13_2P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_256x16_c2_bm_bist

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export PLATFORM               = ihp-sg13g2
export DESIGN_NAME            = wola_carrier
export DESIGN_NICKNAME        = wola_carrier

export VERILOG_FILES          = $(addprefix $(PROJECT_ROOT)/rtl/, \
                                  wola_coefficients_pkg.sv \
                                  wola_sine_rom.sv \
                                  wola_clock_gate.sv \
                                  wola_reset_sync.sv \
                                  wola_sram_2p_256x32.sv \
                                  wola_sram_1p_256x32.sv \
                                  wola_sram_1p_256x16.sv \
                                  wola_carrier_input.sv \
                                  wola_window.sv \
                                  wola_halfband1.sv \
                                  wola_halfband2.sv \
                                  wola_nco.sv \
                                  wola_mixer.sv \
                                  wola_carrier_regs.sv \
                                  wola_bist_collar.sv \
                                  wola_carrier.sv)

# SDC_FILE is gone by the clock tree step, so the hook reads this one.
export SDC_FILE               = $(PROJECT_ROOT)/constraints/wola_carrier.sdc
export CARRIER_SDC_FILE       = $(SDC_FILE)

# -----------------------------------------------------------------------------
# SRAMs and corners
# -----------------------------------------------------------------------------

export ADDITIONAL_LEFS        = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lef/$(sram).lef)
export ADDITIONAL_GDS         = $(foreach sram,$(SRAMS),$(SRAM_HOME)/gds/$(sram).gds)
export ADDITIONAL_LIBS        = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS    = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS   = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS   = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_fast_1p32V_m55C.lib)

export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES         = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# 1.5:1 at 52% utilization of the placed cells and SRAMs (459,719 um2 at
# HB1_TAPS = 19), on whole sites (0.48 um) and rows (3.78 um): 2,410 sites by
# 204 rows.
export DIE_AREA               = 0 0 1162.56 778.68
export CORE_AREA              = 2.88 3.78 1159.68 774.90

export MAKE_TRACKS            = $(CARRIER_DIR)/tracks.tcl
export FASTROUTE_TCL          = $(CARRIER_DIR)/routing_layers.tcl
export POST_FLOORPLAN_TCL     = $(CARRIER_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL    = $(CARRIER_DIR)/macro_place.tcl
export PDN_TCL                = $(CARRIER_DIR)/power_grid.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = $(CARRIER_DIR)/placement.tcl
export POST_DETAIL_PLACE_TCL  = $(CARRIER_DIR)/detail_place.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the clock tree too. The skew bound keeps
# the port registers near the mean arrival that their budgets count from.
export CTS_ARGS               = -sink_clustering_size 8 \
                                -sink_clustering_max_diameter 50 \
                                -max_skew 0.25

# Repair after the tree runs in the hook, once the SDC has been read again with
# the port budgets on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(CARRIER_DIR)/clock_tree.tcl

# The SRAMs' long hold times need margin at the fast corner. At 0.1 ns on the
# global routes one SRAM data input still missed hold at sign-off by 1 ps,
# since sign-off's extraction at the fast corner gives these paths about
# 0.1 ns less.
export HOLD_SLACK_MARGIN      = 0.15

# -----------------------------------------------------------------------------
# Routing and finishing
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5
export PRE_GLOBAL_ROUTE_TCL   = $(CARRIER_DIR)/routing_layers.tcl

# The repair on the global routes runs in the hook, with a margin.
export SKIP_ANTENNA_REPAIR    = 1
export POST_GLOBAL_ROUTE_TCL  = $(CARRIER_DIR)/antennas.tcl

export PRE_DETAIL_ROUTE_TCL   = $(CARRIER_DIR)/decap.tcl

# Decap cells break the kit's Metal1 spacing rule (M1.b) once wires stand
# beside them, so the fill after routing has none.
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2
