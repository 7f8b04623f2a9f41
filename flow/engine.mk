# Engine targets

.PHONY: synth-engine synth-separator place-engine ci-engine-gpl platform-copies FORCE

SYNTH_BUILD := $(BUILD)/synth
ENGINE_BUILD := $(BUILD)/engine
PLATFORM_BUILD := $(BUILD)/platform

# Rewrite a hash of the named files only when it changes, so that the
# targets behind it follow content rather than file dates
define content_hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "Inputs of $(@F) changed"; fi
endef

# Run-time copies of kit views
PLATFORM_COPIES := $(PLATFORM_BUILD)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $(PLATFORM_BUILD)/sky130_sram_2kbyte_1rw1r_32x512_8.lef

platform-copies: $(PLATFORM_COPIES)

$(PLATFORM_COPIES) &: flow/common/platform.py
	$(PYTHON) flow/common/platform.py $(PLATFORM_BUILD)

# Synthesis
# ORFS runs through synthesis only. Its work folder is cleared whenever the
# inputs change, since its own rules follow file dates.
SYNTH_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(THREADS) BUILD=$(abspath $(BUILD))
SYNTH_COMMON := flow/common/synth.tcl flow/common/synth.mk
ENGINE_RTL := $(sort $(wildcard rtl/engine/*.sv))
SEPARATOR_RTL := $(sort $(wildcard rtl/separator/*.sv) $(wildcard rtl/engine/*.sv))

ENGINE_NETLIST := $(ENGINE_BUILD)/1_synth.v
SEPARATOR_NETLIST := $(BUILD)/separator/1_synth.v

synth-engine: $(ENGINE_NETLIST)
	$(PYTHON) flow/common/cell_count.py $< engine --plan 14000

synth-separator: $(SEPARATOR_NETLIST)
	$(PYTHON) flow/common/cell_count.py $< separator --plan 9000

$(SYNTH_BUILD)/engine.hash: FORCE
	$(call content_hash,$(ENGINE_RTL) $(SYNTH_COMMON) flow/engine/config.mk flow/engine/engine.sdc)

$(SYNTH_BUILD)/separator.hash: $(PLATFORM_COPIES) FORCE
	$(call content_hash,$(SEPARATOR_RTL) $(SYNTH_COMMON) flow/common/separator.mk flow/separator/separator.sdc $(PLATFORM_COPIES))

$(ENGINE_NETLIST): $(SYNTH_BUILD)/engine.hash
	rm -rf $(SYNTH_BUILD)/engine
	$(SYNTH_ORFS) DESIGN_CONFIG=$(abspath flow/engine/config.mk) WORK_HOME=$(abspath $(SYNTH_BUILD)/engine) \
	  $(abspath $(SYNTH_BUILD)/engine)/results/sky130hd/engine/base/1_2_yosys.v
	@mkdir -p $(@D)
	cp $(SYNTH_BUILD)/engine/results/sky130hd/engine/base/1_2_yosys.v $@

$(SEPARATOR_NETLIST): $(SYNTH_BUILD)/separator.hash
	rm -rf $(SYNTH_BUILD)/separator
	$(SYNTH_ORFS) DESIGN_CONFIG=$(abspath flow/common/separator.mk) WORK_HOME=$(abspath $(SYNTH_BUILD)/separator) \
	  $(abspath $(SYNTH_BUILD)/separator)/results/sky130hd/separator/base/1_2_yosys.v
	@mkdir -p $(@D)
	cp $(SYNTH_BUILD)/separator/results/sky130hd/separator/base/1_2_yosys.v $@

# Engine stages
# Each stage reads the database of the one before and writes its own.
ENGINE_COMMON := flow/engine/load.tcl flow/engine/engine.sdc

define engine_stage
$(ENGINE_BUILD)/$(1).hash: $(3) FORCE
	$$(call content_hash,$(3))

$(ENGINE_BUILD)/$(1).odb: $(ENGINE_BUILD)/$(1).hash
	@mkdir -p $(ENGINE_BUILD)/logs
	set -o pipefail; ENGINE_BUILD=$(ENGINE_BUILD) ENGINE_NETLIST=$(ENGINE_NETLIST) \
	  openroad -exit -no_splash -threads $$(THREADS) $(2) 2>&1 | tee $(ENGINE_BUILD)/logs/$(1).log
endef

$(eval $(call engine_stage,floorplan,flow/engine/floorplan.tcl,$(ENGINE_NETLIST) flow/engine/floorplan.tcl $(ENGINE_COMMON)))
$(eval $(call engine_stage,pdn,flow/engine/pdn.tcl,$(ENGINE_BUILD)/floorplan.odb flow/engine/pdn.tcl $(ENGINE_COMMON)))
$(eval $(call engine_stage,scan,flow/engine/scan.tcl,$(ENGINE_BUILD)/pdn.odb flow/engine/scan.tcl flow/common/scan.tcl $(ENGINE_COMMON)))
$(eval $(call engine_stage,global_place,flow/engine/global_place.tcl,$(ENGINE_BUILD)/scan.odb flow/engine/global_place.tcl $(ENGINE_COMMON)))
$(eval $(call engine_stage,placed,flow/engine/detail_place.tcl,$(ENGINE_BUILD)/global_place.odb flow/engine/detail_place.tcl $(ENGINE_COMMON)))

place-engine: $(ENGINE_BUILD)/placed.odb

# CI through global placement
# The thread count is pinned so that run times compare between landings.
# Yosys warns once for each clock gate cell when it reads areas from Liberty,
# because those cells have no logic function there. The placer's router warns
# of the clock and scan enable fanout, which the tree builder and
# repair_design buffer after global placement.
CI_ALLOWED_WARNINGS := --allow-text "Ignoring blackbox module sky130_fd_sc_hd__" \
  --allow-text "Net core_clk has a large fanout" --allow-text "Net scan_en has a large fanout"

ci-engine-gpl:
	$(MAKE) --no-print-directory THREADS=4 $(ENGINE_BUILD)/global_place.odb
	@for mode in func shift; do \
	  echo "Checking global placement in $$mode mode"; \
	  set -o pipefail; SIGNOFF_MODE=$$mode ENGINE_BUILD=$(ENGINE_BUILD) ENGINE_STAGE=global_place \
	    openroad -exit -no_splash -threads 4 flow/engine/check.tcl 2>&1 | tee $(ENGINE_BUILD)/logs/check_$$mode.log || exit 1; \
	done
	$(PYTHON) flow/common/check_logs.py $(CI_ALLOWED_WARNINGS) \
	  $(SYNTH_BUILD)/engine/logs/sky130hd/engine/base/1_1_yosys_canonicalize.log \
	  $(SYNTH_BUILD)/engine/logs/sky130hd/engine/base/1_2_yosys.log \
	  $(addprefix $(ENGINE_BUILD)/logs/,floorplan.log pdn.log scan.log global_place.log check_func.log check_shift.log)

FORCE:
