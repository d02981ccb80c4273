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
                                -max_skew 0.25

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Once timing is repaired on the global routes, every path with slack gives it
# up for power.
export RECOVER_POWER          = 100
