# Hand-off view read-back

.PHONY: views-readback views-readback-engine views-readback-late

HANDOFF_BUILD := $(BUILD)/handoff
READBACK_TIMEOUT ?= 3600
READBACK_DERATES ?= 0
READBACK_ENGINE_LEF ?= $(ENGINE_BUILD)/engine.lef
READBACK_COMMON = --tech-lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  --kit-lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib \
  --derates $(READBACK_DERATES) --timeout $(READBACK_TIMEOUT) --threads 2
READBACK_ENGINE = --level engine $(READBACK_COMMON) \
  --lef $(READBACK_ENGINE_LEF) --view '$(ENGINE_BUILD)/engine_{view}.lib' --netlist $(ENGINE_BUILD)/6_final.v \
  --db $(ENGINE_BUILD)/6_final.odb --spef '$(ENGINE_BUILD)/6_final.{corner}.spef' --sdc $(ENGINE_BUILD)/views.sdc

# Ports that no Liberty arc carries
# The read-back lists them with these reasons and leaves them out of its limit.
# The chip constrains them itself (the integration notes, ports outside the views).
READBACK_CROSSING = input delays on both clocks, whose crossing paths are bounded by set_max_delay -ignore_clock_latency
READBACK_NOT_COMPARED = \
  --not-compared 'core_rst_n=no input delay and bounded by set_max_delay -ignore_clock_latency, which no Liberty arc carries' \
  --not-compared 'scan_en=$(READBACK_CROSSING), which no Liberty arc carries' \
  --not-compared 'test_mode=$(READBACK_CROSSING), which no Liberty arc carries'

# The views are read as they stand, so a missing view fails the check rather
# than starting the back end.
views-readback-engine:
	$(PYTHON) flow/handoff/readback.py $(READBACK_ENGINE) --out $(HANDOFF_BUILD)/engine

views-readback:
	$(PYTHON) flow/handoff/readback.py --level separator --out $(HANDOFF_BUILD)/separator $(READBACK_COMMON) \
	  --lef $(VIEWS_BUILD)/separator.lef --view '$(VIEWS_BUILD)/separator_{view}.lib' --netlist $(VIEWS_BUILD)/separator.v \
	  --db $(SEPARATOR_BUILD)/6_final.odb --spef '$(SEPARATOR_BUILD)/6_final.{corner}.spef' \
	  --sdc $(VIEWS_BUILD)/separator_views.sdc --block-lib '$(ENGINE_BUILD)/engine_{view}.lib' --block-lib $(SRAM_LIB) \
	  $(READBACK_NOT_COMPARED)

# Read back a view with one arc 5% late
# Passes only when the read-back fails on the engine's rep_addr[0], with its
# delay tables scaled by 1.05, at both ss_100C_1v60 and ff_n40C_1v95.
views-readback-late:
	@echo "views-readback-late: reading the engine's views with rep_addr[0] 5% late"
	@rm -rf $(HANDOFF_BUILD)/engine_late
	@if $(PYTHON) flow/handoff/readback.py $(READBACK_ENGINE) --out $(HANDOFF_BUILD)/engine_late --corners slow,fast \
	    --scale-arc 'rep_addr[0]=1.05'; then \
	  echo "views-readback-late: FAIL, the read-back passed the late arc"; exit 1; fi
	@for corner in slow fast; do \
	  if ! grep -q '^rep_addr\[0\] .*FAIL max off by .*min off by' $(HANDOFF_BUILD)/engine_late/readback_$$corner.txt; then \
	    echo "views-readback-late: FAIL, no failure on rep_addr[0] at the $$corner corner"; exit 1; fi; \
	done
	@echo "views-readback-late: PASS, the read-back failed on rep_addr[0] at both corners"
