# Separator synthesis

include $(dir $(lastword $(MAKEFILE_LIST)))synth.mk

export DESIGN_NAME = separator
export SDC_FILE = $(PROJECT_ROOT)/flow/separator/separator.sdc

# Engines as black boxes
# The engine is hardened on its own, so only its ports are kept here. The
# front end still has to parse every engine module to elaborate the top.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/separator/*.sv) $(wildcard $(PROJECT_ROOT)/rtl/engine/*.sv))
export SYNTH_BLACKBOXES = engine

# SRAM views
BUILD ?= $(PROJECT_ROOT)/build
SRAM_LIB = $(BUILD)/platform/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
export ADDITIONAL_LIBS = $(SRAM_LIB)
LEVEL_SLOW_LIB_FILES = $(SRAM_LIB)
LEVEL_FAST_LIB_FILES = $(SRAM_LIB)
