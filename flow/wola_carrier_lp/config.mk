# =============================================================================
# config.mk : layout settings of the release 1.2 partition
# =============================================================================

# Release 1.0's settings stand but where this file changes them. The outline,
# pins, SRAM places and power grid are release 1.0's, from the same scripts.
LP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(LP_DIR)/../wola_carrier/config.mk

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Release 1.0's leaves drive 3.8 registers each (4 on 336 of 495 leaves): the
# slew that the tree aims at by default (83.6 ps) holds a buf_2 to four clock
# pins, and the 50 um cluster span stops a larger cell from taking more. An aim
# of 130 ps at the slow corner keeps the typical slew well under sign-off's
# 150 ps, and a 100 um span lets a leaf take up to eight pins.
export CTS_ARGS               = -sink_clustering_size 8 \
                                -sink_clustering_max_diameter 100 \
                                -max_slew 0.13 \
                                -max_skew 0.07

# Buffers ahead of the tree give back the latency that the shorter tree saves,
# up to release 1.0's mean arrival at the port registers on its own tree as
# built at the slow corner with placement parasitics (scripts/lp/gate_skew.tcl
# on release 1.0's tree stage, runs/r16_lp_partition.rst). The tree as built
# is kept for the skew report, then release 1.0's hook moves the enable
# register and repairs.
export POST_CTS_TCL           = $(LP_DIR)/clock_tree.tcl
export CLOCK_PORT_ARRIVAL_NS  = 1.302
export CLOCK_ROOT_DELAY_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Once timing is repaired on the global routes, paths with slack give it up
# for power in the hook, ahead of release 1.0's antenna repair.
export POST_GLOBAL_ROUTE_TCL  = $(LP_DIR)/global_route.tcl
