# Engine synthesis

include $(dir $(lastword $(MAKEFILE_LIST)))../common/synth.mk

export DESIGN_NAME = engine
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/engine/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/engine/engine.sdc
