# Burst separator build

SHELL := /bin/bash
BUILD := build
THREADS ?= 4
PYTHON ?= python3

# Date the SPEF files by the commit, so that two builds of it match exactly
export SOURCE_DATE_EPOCH ?= $(shell git log -1 --format=%ct 2>/dev/null || echo 0)

.PHONY: all model cases test bench ci signoff clean

all: final-engine final-separator views

include model/model.mk
include tests/unit.mk
include flow/engine.mk
include flow/separator.mk
include tests/gate.mk
include flow/power.mk
include flow/flat.mk
include flow/handoff.mk

clean:
	rm -rf $(BUILD)/*

# Sign-off
# Rebuilds both levels to GDS, runs the sign-off command on the engine and then
# on the top, then the project's own scripts on the final netlists, and last
# writes the hand-off views and reads them back. It takes hours, so it runs
# outside CI. Every step runs even after a failure, and the
# target fails at the end if any did.
SIGNOFF_CORES ?= 8
SIGNOFF_STEPS := signoff-engine port-antennas signoff-separator port-antennas-separator check-macros-final scan-shift four-state power-ratio power-breakdown flat-timing flat-skew \
  tree-check views views-readback-engine views-readback

.PHONY: $(SIGNOFF_STEPS)

signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-engine: final-engine
	signoff run signoff/engine.toml -j $(SIGNOFF_CORES)

signoff-separator: final-separator
	signoff run signoff/separator.toml -j $(SIGNOFF_CORES)

check-macros-final: $(SEPARATOR_BUILD)/release_macros.txt $(ENGINE_BUILD)/6_final.v $(SEPARATOR_BUILD)/6_final.v
	$(PYTHON) scripts/check_macros.py check $(SEPARATOR_BUILD)/release_macros.txt $(SEPARATOR_BUILD)/6_final.v $(ENGINE_BUILD)/6_final.v

# The same check on a copy of the final netlist whose slot 0 keeps the
# withdrawn 1024x32 shape must fail.
.PHONY: check-macros-withdrawn
check-macros-withdrawn: $(SEPARATOR_BUILD)/release_macros.txt $(SEPARATOR_BUILD)/6_final.v
	@sed '0,/^ *sky130_sram_2kbyte_1rw1r_32x512_8 /s//  sky130_sram_4kbyte_1rw1r_32x1024_8 /' $(SEPARATOR_BUILD)/6_final.v > $(SEPARATOR_BUILD)/withdrawn.v
	@grep -q sky130_sram_4kbyte_1rw1r_32x1024_8 $(SEPARATOR_BUILD)/withdrawn.v || { echo "check-macros-withdrawn: FAIL, no macro replaced"; exit 1; }
	@if $(PYTHON) scripts/check_macros.py check $(SEPARATOR_BUILD)/release_macros.txt $(SEPARATOR_BUILD)/withdrawn.v $(ENGINE_BUILD)/6_final.v; then \
	  echo "check-macros-withdrawn: FAIL, the withdrawn shape passed"; exit 1; fi
	@echo "check-macros-withdrawn: PASS, the check failed on the withdrawn shape"
