# Synthesis settings for both levels

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export PLATFORM = sky130hd
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/common/synth.tcl

# Hierarchy
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# Mapping for delay
# ABC's area script is the one that maps for delay here. The stock adder map
# builds ripple-carry chains of full adders, which miss the period by over
# 14 ns in the carrier loop, so it is left out. The coarse ABC pass inside
# synth stays, because leaving it out cost 12% more cells for slack that
# the engine does not need.
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS =

# Give the period, which ORFS would otherwise read from the SDC's text
export ABC_CLOCK_PERIOD_IN_PS = 12500

# Clock gates on register enables
export SYNTH_CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
export SYNTH_CLOCK_GATE_MIN_BITS = 8

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(LEVEL_SLOW_LIB_FILES)
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(LEVEL_FAST_LIB_FILES)
