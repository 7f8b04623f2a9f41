# Separator targets

.PHONY: place-separator check-macros check-floorplan utilization-separator

SEPARATOR_BUILD := $(BUILD)/separator
SEPARATOR_NETLIST ?= $(BUILD)/separator/1_synth.v
ENGINE_NETLIST ?= $(ENGINE_BUILD)/1_synth.v
TYPICAL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF := $(PLATFORM_BUILD)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_LIB := $(PLATFORM_BUILD)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Engine views
# The engine's placed abstract and slow timing view take over from the stand-in
# as soon as the engine flow has written them. They are read as they stand, and
# only the stand-in is made here, so that this level never starts the engine's
# own back end.
ENGINE_ABSTRACT ?= $(ENGINE_BUILD)/engine.lef
ENGINE_VIEW ?= $(ENGINE_BUILD)/engine_ss.lib
ENGINE_LEF := $(if $(wildcard $(ENGINE_ABSTRACT)),$(ENGINE_ABSTRACT),$(SEPARATOR_BUILD)/engine_standin.lef)
ENGINE_LIB := $(if $(wildcard $(ENGINE_VIEW)),$(ENGINE_VIEW),$(SEPARATOR_BUILD)/engine_standin.lib)
ENGINE_MADE_HERE := $(filter $(SEPARATOR_BUILD)/%,$(ENGINE_LEF) $(ENGINE_LIB))

$(SEPARATOR_BUILD)/engine_standin.lef $(SEPARATOR_BUILD)/engine_standin.lib &: flow/separator/engine_standin.py scripts/utilization.py $(ENGINE_NETLIST) rtl/engine/engine.sv
	$(PYTHON) flow/separator/engine_standin.py --netlist $(ENGINE_NETLIST) --liberty $(TYPICAL_LIB) --rtl rtl/engine/engine.sv \
	  --lef $(SEPARATOR_BUILD)/engine_standin.lef --lib $(SEPARATOR_BUILD)/engine_standin.lib

# Outline from the synthesized area
$(SEPARATOR_BUILD)/outline.tcl: scripts/utilization.py signoff/separator.limits.toml $(SEPARATOR_NETLIST) $(ENGINE_NETLIST)
	@mkdir -p $(@D)
	$(PYTHON) scripts/utilization.py --liberty $(TYPICAL_LIB) --separator-netlist $(SEPARATOR_NETLIST) \
	  --engine-netlist $(ENGINE_NETLIST) --limits signoff/separator.limits.toml --outline $@

# Stages
# Each stage reads the database of the one before and writes its own. Its hash
# file is rewritten only when the content of its inputs changes, so the stage
# follows content rather than file dates.
define separator_hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "Inputs of $(@F) changed"; fi
endef

SEPARATOR_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd SDC=flow/separator/separator.sdc \
  NETLIST=$(SEPARATOR_NETLIST) OUTLINE=$(SEPARATOR_BUILD)/outline.tcl RECORD=$(SEPARATOR_BUILD)/floorplan.json \
  SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) ENGINE_LEF=$(ENGINE_LEF) ENGINE_LIB=$(ENGINE_LIB) \
  REPORTS=$(SEPARATOR_BUILD)/reports SCAN_LIST=$(SEPARATOR_BUILD)/scan_chains.txt
SEPARATOR_VIEWS := flow/separator/separator.sdc flow/separator/libraries.tcl $(SRAM_LIB) $(ENGINE_MADE_HERE)

define separator_stage
$(SEPARATOR_BUILD)/$(1).hash: $(3) FORCE
	$$(call separator_hash,$(3) $(ENGINE_LEF) $(ENGINE_LIB))

$(SEPARATOR_BUILD)/$(1).odb: $(SEPARATOR_BUILD)/$(1).hash
	@mkdir -p $(SEPARATOR_BUILD)/logs
	set -o pipefail; $(SEPARATOR_ENV) IN=$(4) OUT=$$@ \
	  openroad -exit -no_init -no_splash -threads $$(THREADS) $(2) 2>&1 | tee $(SEPARATOR_BUILD)/logs/$(1).log
endef

$(eval $(call separator_stage,floorplan,flow/separator/floorplan.tcl,\
  $(SEPARATOR_NETLIST) $(SEPARATOR_BUILD)/outline.tcl flow/separator/floorplan.tcl $(SRAM_LEF) $(SEPARATOR_VIEWS),))
$(eval $(call separator_stage,power,flow/separator/power.tcl,\
  $(SEPARATOR_BUILD)/floorplan.odb flow/separator/power.tcl,$(SEPARATOR_BUILD)/floorplan.odb))
$(eval $(call separator_stage,global_place,flow/separator/global_place.tcl,\
  $(SEPARATOR_BUILD)/power.odb flow/separator/global_place.tcl flow/separator/regions.tcl flow/common/scan.tcl $(SEPARATOR_VIEWS),$(SEPARATOR_BUILD)/power.odb))
$(eval $(call separator_stage,placed,flow/separator/detail_place.tcl,\
  $(SEPARATOR_BUILD)/global_place.odb flow/separator/detail_place.tcl flow/separator/regions.tcl $(SEPARATOR_VIEWS),$(SEPARATOR_BUILD)/global_place.odb))

# Reports and picture
$(SEPARATOR_BUILD)/reports.hash: $(SEPARATOR_BUILD)/placed.odb flow/separator/report.tcl flow/separator/picture.py $(SEPARATOR_VIEWS) FORCE
	$(call separator_hash,$(filter-out FORCE,$^) $(ENGINE_LIB))

$(SEPARATOR_BUILD)/reports/timing.txt: $(SEPARATOR_BUILD)/reports.hash
	@mkdir -p $(@D)
	set -o pipefail; $(SEPARATOR_ENV) IN=$(SEPARATOR_BUILD)/placed.odb \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/separator/report.tcl 2>&1 | tee $(SEPARATOR_BUILD)/logs/report.log
	$(PYTHON) scripts/utilization.py --liberty $(TYPICAL_LIB) --separator-netlist $(SEPARATOR_NETLIST) \
	  --engine-netlist $(ENGINE_NETLIST) --floorplan $(SEPARATOR_BUILD)/floorplan.json | tee $(@D)/utilization.txt
	openroad -python -no_init -exit flow/separator/picture.py --db $(SEPARATOR_BUILD)/placed.odb --out $(SEPARATOR_BUILD)/placed

place-separator: $(SEPARATOR_BUILD)/placed.odb $(SEPARATOR_BUILD)/reports/timing.txt

utilization-separator: $(SEPARATOR_BUILD)/floorplan.odb
	$(PYTHON) scripts/utilization.py --liberty $(TYPICAL_LIB) --separator-netlist $(SEPARATOR_NETLIST) \
	  --engine-netlist $(ENGINE_NETLIST) --floorplan $(SEPARATOR_BUILD)/floorplan.json

# Macro release list
# The list holds every macro that the installed kit ships, so that a netlist
# can be held to it.
$(SEPARATOR_BUILD)/release_macros.txt: scripts/check_macros.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_macros.py release $(SRAM_KIT) $@

check-macros: $(SEPARATOR_BUILD)/release_macros.txt $(SEPARATOR_NETLIST) $(ENGINE_NETLIST)
	$(PYTHON) scripts/check_macros.py check $(SEPARATOR_BUILD)/release_macros.txt $(SEPARATOR_NETLIST) $(ENGINE_NETLIST)

# Floorplan check
check-floorplan: $(SEPARATOR_BUILD)/placed.odb $(SEPARATOR_BUILD)/outline.tcl
	openroad -python -no_init -exit scripts/check_floorplan.py --db $(SEPARATOR_BUILD)/placed.odb \
	  --outline $(SEPARATOR_BUILD)/outline.tcl --limits signoff/separator.limits.toml \
	  --flow flow/separator/global_place.tcl flow/separator/report.tcl flow/separator/load.tcl flow/separator/detail_route.tcl

FORCE:

# Back end
# Every back-end stage runs at a fixed thread count, because the router's and
# the resizer's results depend on it.
SEPARATOR_THREADS := 8
ENGINE_FAST_VIEW ?= $(ENGINE_BUILD)/engine_ff.lib
SEPARATOR_BACK_END := flow/separator/load.tcl flow/separator/regions.tcl flow/engine/back_end.tcl flow/common/spef.tcl \
  flow/separator/separator.sdc $(SRAM_LIB) $(ENGINE_FAST_VIEW)

.PHONY: cts-separator route-separator gds-separator final-separator picture-separator

define separator_back_end_stage
$(SEPARATOR_BUILD)/$(1).hash: $(3) FORCE
	$$(call separator_hash,$(3) $(ENGINE_LEF) $(ENGINE_LIB))

$(SEPARATOR_BUILD)/$(1).odb: $(SEPARATOR_BUILD)/$(1).hash
	@mkdir -p $(SEPARATOR_BUILD)/logs
	@start=$$$$(date +%s); set -o pipefail; $(SEPARATOR_ENV) SEPARATOR_BUILD=$(SEPARATOR_BUILD) ENGINE_FAST_LIB=$(ENGINE_FAST_VIEW) \
	  openroad -exit -no_splash -threads $(SEPARATOR_THREADS) $(2) 2>&1 | tee $(SEPARATOR_BUILD)/logs/$(1).log; \
	  status=$$$$?; echo "Stage $(1) took $$$$(( $$$$(date +%s) - start )) s" | tee -a $(SEPARATOR_BUILD)/logs/$(1).log; \
	  exit $$$$status
endef

$(eval $(call separator_back_end_stage,tree,flow/separator/cts.tcl,\
  $(SEPARATOR_BUILD)/placed.odb flow/separator/cts.tcl $(SEPARATOR_BACK_END)))
$(eval $(call separator_back_end_stage,cts,flow/separator/balance.tcl,\
  $(SEPARATOR_BUILD)/tree.odb flow/separator/balance.tcl flow/separator/clock_balance.tcl $(SEPARATOR_BACK_END)))
$(eval $(call separator_back_end_stage,global_route,flow/separator/global_route.tcl,\
  $(SEPARATOR_BUILD)/cts.odb flow/separator/global_route.tcl $(SEPARATOR_BACK_END)))
$(eval $(call separator_back_end_stage,routed,flow/separator/detail_route.tcl,\
  $(SEPARATOR_BUILD)/global_route.odb flow/separator/detail_route.tcl $(SEPARATOR_BACK_END)))

# Routing repair
# Each repair stage is a session of its own, and a stage whose result the next
# one times is extracted in a second session, because extraction drops the
# router's patches from the block. A stage that fails removes its database, so
# that make never takes a half-made one for done.
SEPARATOR_REPAIR := flow/separator/eco_common.tcl flow/separator/extract.tcl $(SEPARATOR_BACK_END)

define separator_repair_stage
$(SEPARATOR_BUILD)/$(1).hash: $(3) FORCE
	$$(call separator_hash,$(3) $(SEPARATOR_REPAIR) $(ENGINE_LEF) $(ENGINE_LIB))

$(SEPARATOR_BUILD)/$(1).odb: $(SEPARATOR_BUILD)/$(1).hash
	@mkdir -p $(SEPARATOR_BUILD)/logs
	@start=$$$$(date +%s); set -o pipefail; \
	  $(SEPARATOR_ENV) SEPARATOR_BUILD=$(SEPARATOR_BUILD) ENGINE_FAST_LIB=$(ENGINE_FAST_VIEW) $(4) \
	  openroad -exit -no_splash -threads $(SEPARATOR_THREADS) $(2) 2>&1 | tee $(SEPARATOR_BUILD)/logs/$(1).log; \
	  status=$$$$?; \
	  if [ $$$$status -eq 0 ] && [ "$(5)" = extract ]; then \
	    $(SEPARATOR_ENV) SEPARATOR_BUILD=$(SEPARATOR_BUILD) ENGINE_FAST_LIB=$(ENGINE_FAST_VIEW) EXTRACT_STAGE=$(1) \
	    openroad -exit -no_splash -threads $(SEPARATOR_THREADS) flow/separator/extract.tcl > $(SEPARATOR_BUILD)/logs/$(1)_extract.log 2>&1; \
	    status=$$$$?; \
	  fi; \
	  echo "Stage $(1) took $$$$(( $$$$(date +%s) - start )) s" | tee -a $(SEPARATOR_BUILD)/logs/$(1).log; \
	  if [ $$$$status -ne 0 ]; then rm -f $$@ $(SEPARATOR_BUILD)/$(1).slow.spef $(SEPARATOR_BUILD)/$(1).fast.spef; fi; \
	  exit $$$$status
endef

$(eval $(call separator_repair_stage,eco_repaired,flow/separator/eco_repair.tcl,\
  $(SEPARATOR_BUILD)/routed.odb flow/separator/eco_repair.tcl,,extract))
$(eval $(call separator_repair_stage,eco_split_1,flow/separator/eco_split.tcl,\
  $(SEPARATOR_BUILD)/eco_repaired.odb flow/separator/eco_split.tcl,SPLIT_PASS=1,extract))
$(eval $(call separator_repair_stage,eco_split_2,flow/separator/eco_split.tcl,\
  $(SEPARATOR_BUILD)/eco_split_1.odb flow/separator/eco_split.tcl,SPLIT_PASS=2,extract))
$(eval $(call separator_repair_stage,eco_balanced_1,flow/separator/eco_balance.tcl,\
  $(SEPARATOR_BUILD)/eco_split_2.odb flow/separator/eco_balance.tcl flow/separator/clock_balance.tcl,BALANCE_ROUND=1,extract))
$(eval $(call separator_repair_stage,eco_hold,flow/separator/eco_hold.tcl,\
  $(SEPARATOR_BUILD)/eco_balanced_1.odb flow/separator/eco_hold.tcl flow/separator/clock_balance.tcl,,extract))
$(eval $(call separator_repair_stage,eco_split_3,flow/separator/eco_split.tcl,\
  $(SEPARATOR_BUILD)/eco_hold.odb flow/separator/eco_split.tcl,SPLIT_PASS=3,extract))
$(eval $(call separator_repair_stage,eco_antennas,flow/separator/eco_antennas.tcl,\
  $(SEPARATOR_BUILD)/eco_split_3.odb flow/separator/eco_antennas.tcl,ANTENNA_PASS=1,extract))
$(eval $(call separator_repair_stage,eco_split_4,flow/separator/eco_split.tcl,\
  $(SEPARATOR_BUILD)/eco_antennas.odb flow/separator/eco_split.tcl,SPLIT_PASS=4,))
$(eval $(call separator_repair_stage,eco,flow/separator/eco_antennas.tcl,\
  $(SEPARATOR_BUILD)/eco_split_4.odb flow/separator/eco_antennas.tcl,ANTENNA_PASS=2,))

$(eval $(call separator_back_end_stage,6_final,flow/separator/finish.tcl,\
  $(SEPARATOR_BUILD)/eco.odb flow/separator/finish.tcl $(SEPARATOR_BACK_END)))

cts-separator: $(SEPARATOR_BUILD)/cts.odb
route-separator: $(SEPARATOR_BUILD)/6_final.odb

# GDS
# The engine's and the SRAM's layouts replace their abstracts.
SEPARATOR_GDS := $(SEPARATOR_BUILD)/6_final.gds
SRAM_GDS := $(SRAM_KIT)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

$(SEPARATOR_BUILD)/gds.hash: $(SEPARATOR_BUILD)/6_final.odb $(ENGINE_GDS) FORCE
	$(call separator_hash,$(SEPARATOR_BUILD)/6_final.def $(ENGINE_GDS) flow/engine/gds.py)

$(SEPARATOR_GDS): $(SEPARATOR_BUILD)/gds.hash
	set -o pipefail; $(PYTHON_EXE) flow/engine/gds.py --def $(SEPARATOR_BUILD)/6_final.def --top separator \
	  --template $(PLATFORM_DIR)/sky130hd.lyt --technology $(SEPARATOR_BUILD)/klayout.lyt \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  --lef $(SRAM_LEF) --lef $(ENGINE_LEF) \
	  --gds $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds --gds $(SRAM_GDS) --gds $(ENGINE_GDS) \
	  --out $@ 2>&1 | tee $(SEPARATOR_BUILD)/logs/gds.log

gds-separator: $(SEPARATOR_GDS)

# Picture
$(SEPARATOR_BUILD)/separator.png: $(SEPARATOR_GDS) flow/engine/picture.py
	$(PYTHON_EXE) flow/engine/picture.py --gds $(SEPARATOR_GDS) --layers $(PLATFORM_DIR)/sky130hd.lyp --out $@

picture-separator: $(SEPARATOR_BUILD)/separator.png

final-separator: gds-separator

# Wire on the top's pins that its own abstract cannot state, for the chip
.PHONY: port-antennas-separator
port-antennas-separator: $(SEPARATOR_BUILD)/6_final.odb
	@mkdir -p $(SEPARATOR_BUILD)/reports
	$(PYTHON) scripts/port_antennas.py $(SEPARATOR_BUILD)/6_final.def $(SEPARATOR_BUILD)/reports/port_antennas.txt \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  --lef $(SRAM_LEF) --lef $(ENGINE_LEF)

# Hand-off views
# Each Liberty view is written in a session with its own corner alone, from
# the SDC without its driving cell. Each hand-off SDC is written in the same
# way for one mode and corner, with the port budgets turned into numbers, and
# read back in a session of its own. Its port slacks must match the working
# SDC's within 0.001 ns, and its other constraints must be the same.
VIEWS_BUILD := $(BUILD)/views
SEPARATOR_HANDOFF_SDC := $(foreach mode,func shift,$(foreach view,ss tt ff,$(VIEWS_BUILD)/separator_$(mode)_$(view).sdc))
SEPARATOR_HANDOFF := $(VIEWS_BUILD)/separator.gds $(VIEWS_BUILD)/separator.lef $(VIEWS_BUILD)/separator_ss.lib \
  $(VIEWS_BUILD)/separator_tt.lib $(VIEWS_BUILD)/separator_ff.lib $(VIEWS_BUILD)/separator.v $(SEPARATOR_HANDOFF_SDC)

.PHONY: views

$(SEPARATOR_BUILD)/views.hash: $(SEPARATOR_GDS) FORCE
	$(call separator_hash,$(SEPARATOR_BUILD)/6_final.odb $(SEPARATOR_GDS) $(wildcard $(SEPARATOR_BUILD)/6_final.*.spef) \
	  $(ENGINE_BUILD)/engine_ss.lib $(ENGINE_BUILD)/engine_tt.lib $(ENGINE_BUILD)/engine_ff.lib \
	  flow/separator/separator.sdc flow/separator/views.tcl flow/handoff/write_sdc.tcl flow/handoff/check_sdc.tcl)

# Run a hand-off SDC script for every mode and corner
# A failure removes every hand-off SDC, so that make never takes the views for
# done while one of them is wrong.
define handoff_sdc_sessions
	set -o pipefail; for mode in func shift; do for pair in slow:ss typical:tt fast:ff; do \
	  corner=$${pair%:*}; view=$${pair#*:}; \
	  SIGNOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_LIBS="$(ENGINE_BUILD)/engine_$$view.lib $(SRAM_LIB)" \
	  HANDOFF_DB=$(SEPARATOR_BUILD)/6_final.odb HANDOFF_SPEF=$(SEPARATOR_BUILD)/6_final.$$corner.spef \
	  HANDOFF_SDC=flow/separator/separator.sdc HANDOFF_OUT=$(VIEWS_BUILD)/separator_$${mode}_$$view.sdc \
	  HANDOFF_RECORD=$(SEPARATOR_BUILD)/reports/sdc_record_$${mode}_$$view.txt \
	    openroad -exit -no_splash -threads $(THREADS) $(1) 2>&1 | tee $(SEPARATOR_BUILD)/logs/$(2)_$${mode}_$$view.log \
	      || { rm -f $(SEPARATOR_HANDOFF_SDC); exit 1; }; \
	done; done
endef

$(SEPARATOR_HANDOFF) &: $(SEPARATOR_BUILD)/views.hash
	@mkdir -p $(VIEWS_BUILD) $(SEPARATOR_BUILD)/logs
	echo "# Written by flow/separator.mk from flow/separator/separator.sdc, without its driving cell" > $(VIEWS_BUILD)/separator_views.sdc
	grep -v '^set_driving_cell ' flow/separator/separator.sdc >> $(VIEWS_BUILD)/separator_views.sdc
	@if cmp -s <(tail -n +2 $(VIEWS_BUILD)/separator_views.sdc) flow/separator/separator.sdc; then echo "No set_driving_cell in flow/separator/separator.sdc"; exit 1; fi
	set -o pipefail; for corner in slow typical fast; do \
	  SEPARATOR_BUILD=$(SEPARATOR_BUILD) ENGINE_BUILD=$(ENGINE_BUILD) VIEWS=$(VIEWS_BUILD) VIEW_CORNER=$$corner SRAM_LIB=$(SRAM_LIB) \
	    openroad -exit -no_splash -threads $(SEPARATOR_THREADS) flow/separator/views.tcl 2>&1 | tee $(SEPARATOR_BUILD)/logs/views_$$corner.log || exit 1; \
	done
	cp $(SEPARATOR_GDS) $(VIEWS_BUILD)/separator.gds
	cp $(SEPARATOR_BUILD)/6_final.v $(VIEWS_BUILD)/separator.v
	for corner in slow typical fast; do cp $(SEPARATOR_BUILD)/6_final.$$corner.spef $(VIEWS_BUILD)/separator_$$corner.spef; done
	@mkdir -p $(SEPARATOR_BUILD)/reports
	rm -f $(VIEWS_BUILD)/separator.sdc
	$(call handoff_sdc_sessions,flow/handoff/write_sdc.tcl,handoff_sdc)
	$(call handoff_sdc_sessions,flow/handoff/check_sdc.tcl,handoff_sdc_check)

views: $(SEPARATOR_HANDOFF)

# SRAM input margins
# Hold and setup slack at every SRAM input pin, by class, on the routed top at
# each corner in a session of its own.
MARGIN_REQUIRED ?= 0
.PHONY: sram-margin

sram-margin:
	@mkdir -p $(SEPARATOR_BUILD)/reports
	@set -o pipefail; for corner in slow fast; do \
	  SEPARATOR_BUILD=$(SEPARATOR_BUILD) ENGINE_BUILD=$(ENGINE_BUILD) SRAM_LIB=$(SRAM_LIB) SDC=flow/separator/separator.sdc \
	  MARGIN_CORNER=$$corner MARGIN_REQUIRED=$(MARGIN_REQUIRED) MARGIN_REPORT=$(SEPARATOR_BUILD)/reports/sram_margin_$$corner.txt \
	    openroad -exit -no_init -no_splash -threads 4 flow/separator/sram_margin.tcl 2>&1 \
	    | tee $(SEPARATOR_BUILD)/logs/sram_margin_$$corner.log | grep -E '^(SRAM MARGIN|class|addr|din|wmask|csb|web)' || exit 1; \
	  grep -q '^SRAM MARGIN PASS' $(SEPARATOR_BUILD)/logs/sram_margin_$$corner.log || exit 1; \
	done

# Clock branch check
# Each branch above the gates is timed at ss on the balanced tree's placement
# estimate and on the extracted final layout, which must agree within the limit.
TREE_CHECK_LIMIT ?= 0.10
.PHONY: tree-check

tree-check:
	@for file in $(SEPARATOR_BUILD)/cts.odb $(SEPARATOR_BUILD)/6_final.odb $(SEPARATOR_BUILD)/6_final.slow.spef $(SEPARATOR_BUILD)/6_final.fast.spef; do \
	  test -s $$file || { echo "tree-check: FAIL, $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(SEPARATOR_BUILD)/reports $(SEPARATOR_BUILD)/logs
	@echo "tree-check: timing the branches on the placement estimate"
	@$(SEPARATOR_ENV) SEPARATOR_BUILD=$(SEPARATOR_BUILD) ENGINE_FAST_LIB=$(ENGINE_FAST_VIEW) TREE_CHECK_MODE=estimate \
	  TREE_CHECK_TABLE=$(SEPARATOR_BUILD)/reports/tree_estimate.txt \
	  openroad -exit -no_splash -threads 4 flow/separator/tree_check.tcl > $(SEPARATOR_BUILD)/logs/tree_check_estimate.log 2>&1 \
	  || { tail -5 $(SEPARATOR_BUILD)/logs/tree_check_estimate.log; echo "tree-check: FAIL, estimate session"; exit 1; }
	@echo "tree-check: timing the branches on the extracted layout"
	@set -o pipefail; $(SEPARATOR_ENV) SEPARATOR_BUILD=$(SEPARATOR_BUILD) ENGINE_FAST_LIB=$(ENGINE_FAST_VIEW) TREE_CHECK_MODE=extracted \
	  TREE_CHECK_TABLE=$(SEPARATOR_BUILD)/reports/tree_estimate.txt TREE_CHECK_LIMIT=$(TREE_CHECK_LIMIT) \
	  TREE_CHECK_REPORT=$(SEPARATOR_BUILD)/reports/tree_check.txt \
	  openroad -exit -no_splash -threads 4 flow/separator/tree_check.tcl 2>&1 | tee $(SEPARATOR_BUILD)/logs/tree_check.log \
	  | grep -E '^(clock_tree_|branch|TREE CHECK)'
	@tail -1 $(SEPARATOR_BUILD)/reports/tree_check.txt | grep -q '^TREE CHECK PASS'
