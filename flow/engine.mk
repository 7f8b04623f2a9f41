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

# Engine back end
# Every back-end stage runs at a fixed thread count, because the router's and
# the resizer's results depend on it, so a rerun at another count would give
# another layout.
BACK_END_THREADS := 8
BACK_END_COMMON := $(ENGINE_COMMON) flow/engine/back_end.tcl flow/common/spef.tcl

.PHONY: cts-engine route-engine gds-engine views-engine final-engine picture-engine

define back_end_stage
$(ENGINE_BUILD)/$(1).hash: $(3) FORCE
	$$(call content_hash,$(3))

$(ENGINE_BUILD)/$(1).odb: $(ENGINE_BUILD)/$(1).hash
	@mkdir -p $(ENGINE_BUILD)/logs
	@start=$$$$(date +%s); set -o pipefail; ENGINE_BUILD=$(ENGINE_BUILD) \
	  openroad -exit -no_splash -threads $(BACK_END_THREADS) $(2) 2>&1 | tee $(ENGINE_BUILD)/logs/$(1).log; \
	  status=$$$$?; echo "Stage $(1) took $$$$(( $$$$(date +%s) - start )) s" | tee -a $(ENGINE_BUILD)/logs/$(1).log; \
	  exit $$$$status
endef

$(eval $(call back_end_stage,cts,flow/engine/cts.tcl,$(ENGINE_BUILD)/placed.odb flow/engine/cts.tcl $(BACK_END_COMMON)))
$(eval $(call back_end_stage,global_route,flow/engine/global_route.tcl,$(ENGINE_BUILD)/cts.odb flow/engine/global_route.tcl $(BACK_END_COMMON)))
$(eval $(call back_end_stage,routed,flow/engine/detail_route.tcl,$(ENGINE_BUILD)/global_route.odb flow/engine/detail_route.tcl $(BACK_END_COMMON)))
$(eval $(call back_end_stage,6_final,flow/engine/finish.tcl,$(ENGINE_BUILD)/routed.odb flow/engine/finish.tcl $(BACK_END_COMMON)))

cts-engine: $(ENGINE_BUILD)/cts.odb
route-engine: $(ENGINE_BUILD)/6_final.odb

# GDS
# KLayout streams the DEF that the finish stage writes with the database.
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
ENGINE_GDS := $(ENGINE_BUILD)/6_final.gds

$(ENGINE_BUILD)/gds.hash: $(ENGINE_BUILD)/6_final.odb FORCE
	$(call content_hash,$(ENGINE_BUILD)/6_final.def flow/engine/gds.py)

$(ENGINE_GDS): $(ENGINE_BUILD)/gds.hash
	set -o pipefail; $(PYTHON_EXE) flow/engine/gds.py --def $(ENGINE_BUILD)/6_final.def --top engine \
	  --template $(PLATFORM_DIR)/sky130hd.lyt --technology $(ENGINE_BUILD)/klayout.lyt \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  --gds $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds --out $@ 2>&1 | tee $(ENGINE_BUILD)/logs/gds.log

gds-engine: $(ENGINE_GDS)

# Views for the top
# Each Liberty view is written in a session with its own corner alone.
ENGINE_VIEWS := $(ENGINE_BUILD)/engine.lef $(ENGINE_BUILD)/engine_ss.lib $(ENGINE_BUILD)/engine_tt.lib $(ENGINE_BUILD)/engine_ff.lib

# Typical parasitics
# The typical corner is extracted on its own, for the power figures and the
# typical timing view, so the final stage and its slow and fast SPEF stay as
# they are.
$(ENGINE_BUILD)/typical.hash: $(ENGINE_BUILD)/6_final.odb FORCE
	$(call content_hash,$(ENGINE_BUILD)/6_final.odb flow/engine/typical.tcl flow/common/spef.tcl)

$(ENGINE_BUILD)/6_final.typical.spef: $(ENGINE_BUILD)/typical.hash
	set -o pipefail; ENGINE_BUILD=$(ENGINE_BUILD) openroad -exit -no_splash -threads $(BACK_END_THREADS) \
	  flow/engine/typical.tcl 2>&1 | tee $(ENGINE_BUILD)/logs/typical.log

$(ENGINE_BUILD)/views.hash: $(ENGINE_BUILD)/6_final.odb $(ENGINE_BUILD)/6_final.typical.spef FORCE
	$(call content_hash,$(ENGINE_BUILD)/6_final.odb $(ENGINE_BUILD)/6_final.slow.spef $(ENGINE_BUILD)/6_final.fast.spef \
	  $(ENGINE_BUILD)/6_final.typical.spef \
	  flow/engine/engine.sdc flow/engine/views.tcl flow/engine/abstract.py)

$(ENGINE_VIEWS) &: $(ENGINE_BUILD)/views.hash
	@mkdir -p $(ENGINE_BUILD)/logs
	echo "# Written by flow/engine.mk from flow/engine/engine.sdc, without its driving cell" > $(ENGINE_BUILD)/views.sdc
	grep -v '^set_driving_cell ' flow/engine/engine.sdc >> $(ENGINE_BUILD)/views.sdc
	@if cmp -s <(tail -n +2 $(ENGINE_BUILD)/views.sdc) flow/engine/engine.sdc; then echo "No set_driving_cell in flow/engine/engine.sdc"; exit 1; fi
	set -o pipefail; for corner in slow typical fast; do \
	  ENGINE_BUILD=$(ENGINE_BUILD) VIEW_CORNER=$$corner openroad -exit -no_splash -threads $(BACK_END_THREADS) \
	    flow/engine/views.tcl 2>&1 | tee $(ENGINE_BUILD)/logs/views_$$corner.log || exit 1; \
	done
	$(PYTHON) flow/engine/abstract.py $(ENGINE_BUILD)/engine_abstract.lef $(ENGINE_BUILD)/engine.lef

views-engine: $(ENGINE_VIEWS)

# Picture
$(ENGINE_BUILD)/engine.png: $(ENGINE_GDS) flow/engine/picture.py
	$(PYTHON_EXE) flow/engine/picture.py --gds $(ENGINE_GDS) --layers $(PLATFORM_DIR)/sky130hd.lyp --out $@

picture-engine: $(ENGINE_BUILD)/engine.png

# Wire on the engine's pins that the abstract cannot state
# The second target runs the check on an output routed up through met4 and
# back, which it must fail.
PORT_ANTENNA_LEFS := --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
.PHONY: port-antennas port-antennas-bad

port-antennas: $(ENGINE_BUILD)/6_final.odb
	@mkdir -p $(ENGINE_BUILD)/reports
	$(PYTHON) scripts/port_antennas.py $(ENGINE_BUILD)/6_final.def $(ENGINE_BUILD)/reports/port_antennas.txt $(PORT_ANTENNA_LEFS)

port-antennas-bad:
	@mkdir -p $(BUILD)/ci
	@if $(PYTHON) scripts/port_antennas.py tests/cases/port_antennas_bad.def $(BUILD)/ci/port_antennas_bad.txt $(PORT_ANTENNA_LEFS); then \
	  echo "port-antennas-bad: FAIL, the check passed an output routed through met4"; exit 1; fi
	@echo "port-antennas-bad: PASS, the check failed on the output routed through met4"

final-engine: gds-engine views-engine
