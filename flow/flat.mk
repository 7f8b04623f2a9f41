# Flat timing and skew

.PHONY: flat flat-timing flat-skew

FLAT_BUILD := $(BUILD)/flat
FLAT_OUT ?= $(FLAT_BUILD)
FLAT_LEVEL ?= separator
FLAT_TRIAL ?= 0
FLAT_COMPARE ?= 1
FLAT_SKEW_LIMIT ?= 0.7
FLAT_TIMEOUT ?= 1800

# Two sessions run at a time, each on one thread.
FLAT_JOBS := 2

# Views
FLAT_KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
FLAT_SLOW_LIB ?= $(FLAT_KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
FLAT_FAST_LIB ?= $(FLAT_KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib
FLAT_SRAM_LIB ?= $(SRAM_LIB)
FLAT_ENGINE_SLOW_VIEW ?= $(ENGINE_BUILD)/engine_ss.lib
FLAT_ENGINE_FAST_VIEW ?= $(ENGINE_BUILD)/engine_ff.lib

# Netlists and parasitics
FLAT_TOP_NETLIST ?= $(SEPARATOR_BUILD)/6_final.v
FLAT_TOP_SLOW_SPEF ?= $(SEPARATOR_BUILD)/6_final.slow.spef
FLAT_TOP_FAST_SPEF ?= $(SEPARATOR_BUILD)/6_final.fast.spef
FLAT_ENGINE_NETLIST ?= $(ENGINE_BUILD)/6_final.v
FLAT_ENGINE_SLOW_SPEF ?= $(ENGINE_BUILD)/6_final.slow.spef
FLAT_ENGINE_FAST_SPEF ?= $(ENGINE_BUILD)/6_final.fast.spef

# Constraints
FLAT_SDC ?= $(if $(filter engine,$(FLAT_LEVEL)),flow/engine/engine.sdc,flow/separator/separator.sdc)

FLAT_ARGUMENTS = --level $(FLAT_LEVEL) $(if $(filter 1,$(FLAT_TRIAL)),--trial) --compare $(FLAT_COMPARE) \
  --out $(FLAT_OUT) --jobs $(FLAT_JOBS) --timeout $(FLAT_TIMEOUT) --skew-limit $(FLAT_SKEW_LIMIT) \
  --slow-lib $(FLAT_SLOW_LIB) --fast-lib $(FLAT_FAST_LIB) --sram-lib $(FLAT_SRAM_LIB) \
  --top-netlist $(FLAT_TOP_NETLIST) --top-slow-spef $(FLAT_TOP_SLOW_SPEF) --top-fast-spef $(FLAT_TOP_FAST_SPEF) \
  --engine-netlist $(FLAT_ENGINE_NETLIST) --engine-slow-spef $(FLAT_ENGINE_SLOW_SPEF) \
  --engine-fast-spef $(FLAT_ENGINE_FAST_SPEF) --engine-slow-view $(FLAT_ENGINE_SLOW_VIEW) \
  --engine-fast-view $(FLAT_ENGINE_FAST_VIEW) --sdc $(FLAT_SDC)

flat-timing:
	$(PYTHON) flow/flat/run.py timing $(FLAT_ARGUMENTS)

flat-skew:
	$(PYTHON) flow/flat/run.py skew $(FLAT_ARGUMENTS)

# Run both checks one after the other, so that no more than two sessions run
flat:
	@status=0; $(MAKE) --no-print-directory flat-timing || status=1; \
	  $(MAKE) --no-print-directory flat-skew || status=1; exit $$status
