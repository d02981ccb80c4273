# =============================================================================
# config.mk : flow settings of the top level
# =============================================================================

design_dir   := $(dir $(realpath $(lastword $(MAKEFILE_LIST))))
project_root := $(realpath $(design_dir)/../..)

export DESIGN_NAME     = wola_top
export DESIGN_NICKNAME = wola_top
export PLATFORM        = ihp-sg13g2

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# Gate netlist from synthesis, with the partitions as black boxes
export SYNTH_NETLIST_FILES ?= $(project_root)/build/wola_top/synth/synth.v
export SDC_FILE            = $(project_root)/constraints/wola_top.sdc

# SDC_FILE is gone by the clock tree step, so the hook reads this one.
export TOP_SDC_FILE        = $(SDC_FILE)

# Partition views: abstract LEF and Liberty at the slow and fast corners
export CARRIER_VIEWS    ?= $(project_root)/build/wola_carrier/views
export CARRIER_LEF      = $(CARRIER_VIEWS)/wola_carrier.lef
export CARRIER_SLOW_LIB = $(CARRIER_VIEWS)/wola_carrier_slow.lib
export CARRIER_FAST_LIB = $(CARRIER_VIEWS)/wola_carrier_fast.lib

# The routed partition's GDS replaces its abstract in the stream.
export CARRIER_GDS     ?= $(project_root)/build/wola_carrier/final.gds

export ADDITIONAL_LEFS      = $(CARRIER_LEF)
export ADDITIONAL_GDS       = $(CARRIER_GDS)
export ADDITIONAL_SLOW_LIBS = $(CARRIER_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(CARRIER_FAST_LIB)
export CORNERS              = slow fast

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Bands around the two-by-two partition array, in um from the array to the die
# edge. The west strip holds only the supply spines.
export WOLA_NORTH_BAND  = 260
export WOLA_SOUTH_BAND  = 200
export WOLA_EAST_BAND   = 160
export WOLA_WEST_STRIP  = 30
export WOLA_CHANNEL     = 30
export WOLA_CORE_MARGIN = 4

# The partitions are placed by script. The flow's macro placer still keeps
# cells off placed macros by this halo, which the bands cannot spare.
export MACRO_PLACE_HALO = 4 4

# The die follows the partition outline in its LEF.
carrier_size := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(CARRIER_LEF))
die_width    := $(shell echo $(carrier_size) | awk '{ printf "%.2f", $(WOLA_WEST_STRIP) + 2 * $$1 + $(WOLA_CHANNEL) + $(WOLA_EAST_BAND) }')
die_height   := $(shell echo $(carrier_size) | awk '{ printf "%.2f", $(WOLA_SOUTH_BAND) + 2 * $$2 + $(WOLA_CHANNEL) + $(WOLA_NORTH_BAND) }')

export DIE_AREA  = 0 0 $(die_width) $(die_height)
export CORE_AREA = $(WOLA_CORE_MARGIN) $(WOLA_CORE_MARGIN) \
                   $(shell echo $(die_width) $(die_height) | awk '{ print $$1 - $(WOLA_CORE_MARGIN), $$2 - $(WOLA_CORE_MARGIN) }')

# The flow's timing repair at the floorplan works from wire-load guesses and
# strings buffers along the long nets. Drop synthesis buffers there instead
# and leave repair to placement.
export REMOVE_ABC_BUFFERS = 1

export MAKE_TRACKS         = $(design_dir)/tracks.tcl
export FASTROUTE_TCL       = $(design_dir)/routing_layers.tcl
export POST_FLOORPLAN_TCL  = $(design_dir)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(design_dir)/macros.tcl
export TAPCELL_TCL         = $(design_dir)/rows.tcl
export IO_CONSTRAINTS      = $(design_dir)/pins.tcl
export PDN_TCL             = $(design_dir)/pdn.tcl
export POST_PDN_TCL        = $(design_dir)/taps.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# The combiner's datapath fills the east band, whose vertical tracks it
# overflowed at 50% density. The bands hold a quarter of their rows in cells,
# so a lower target spreads it along the band.
export PLACE_DENSITY          = 0.35
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(design_dir)/placement.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the clock tree too. The skew bound keeps
# the port registers near the mean arrival that their budgets count from: at
# 0.25 ns the DAC registers behind the combiner's gate came 0.2 ns early and
# missed output hold at the fast corner.
export CTS_ARGS               = -sink_clustering_size 8 \
                                -sink_clustering_max_diameter 50 \
                                -max_skew 0.1

# Repair after the tree runs in the hook, once the SDC has been read again with
# the port budgets on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(design_dir)/clock_tree.tcl
export HOLD_SLACK_MARGIN      = 0.1

# Sign-off extracts the slow corner with 12% more capacitance than the flow's
# nominal rules, which long top wires feel most. Repair keeps that in hand.
export SETUP_SLACK_MARGIN     = 0.4
export CAP_MARGIN             = 15
export SLEW_MARGIN            = 15

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Signals up to TopMetal1; TopMetal2 carries the supply only.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Feedthroughs for the nets between the bands and diodes at the partitions'
# pins go in ahead of global routing.
export PRE_GLOBAL_ROUTE_TCL  = $(design_dir)/global_route.tcl

# Timing is repaired once more on the extracted detailed routes (the
# router's own repair, in the tools folder), with the kit's extraction rules,
# which sign-off also takes, and the vias at the technology LEF's resistance
# (layer_rc.tcl) in every estimate.
export POST_DETAIL_ROUTE_TCL = $(project_root)/tools/routed_repair.tcl
# The platform's configuration sets RCX_RULES after this file, so the kit's
# rules go under a name of their own.
export ROUTED_RCX_RULES      = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export LAYER_PARASITICS_FILE = $(design_dir)/layer_rc.tcl

# Congestion is reported every ten rounds, so that a run that does not end
# with zero overflow shows where it stays.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# The antenna repair on the global routes runs in the hook, with a margin.
export SKIP_ANTENNA_REPAIR   = 1
export POST_GLOBAL_ROUTE_TCL = $(design_dir)/antennas.tcl

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------
# Decap cells break the kit's Metal1 spacing rule (M1.b) once wires stand
# beside them, so the fill has none.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
