# Idle and full-load power

.PHONY: power-ratio power-vcd-check

POWER_BUILD ?= $(BUILD)/power
POWER_LIMIT ?= 0.15
POWER_MIN_SHARE ?= 0.98

# Netlists and parasitics
# An empty SPEF variable leaves that level without parasitics and marks the
# result as a trial. POWER_PROPAGATED=0 keeps the clocks ideal on a netlist
# that has no clock tree yet.
POWER_TOP_NETLIST ?= $(SEPARATOR_BUILD)/6_final.v
POWER_ENGINE_NETLIST ?= $(ENGINE_BUILD)/6_final.v
POWER_TOP_SPEF ?= $(SEPARATOR_BUILD)/6_final.typical.spef
POWER_ENGINE_SPEF ?= $(ENGINE_BUILD)/6_final.typical.spef
POWER_PROPAGATED ?= 1
POWER_SRAM_LIB := $(SRAM_KIT)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
POWER_SRAM_VIEW = $(POWER_BUILD)/sram_power.lib
POWER_SDC := flow/separator/separator.sdc

# Two simulations or build jobs run at a time.
POWER_JOBS := 2

# Workload record
# The RTL run of the top testbench gives the windows and writes every port
# change, which the netlists then replay. The testbench cannot dump the
# netlists itself, because tracing it stops Verilator 5.046 with an internal
# error (V3Localize) and Icarus cannot compile it. The replay compares the
# netlists' outputs with the record at every rising clock edge.
POWER_RTL_FLAGS := --binary --timing --timescale 1ns/1ps -O3 -Wno-fatal -Wno-lint -Wno-style \
	-DFUNCTIONAL -DUNIT_DELAY=\#1 -I$(CELL_MODELS) -j $(POWER_JOBS)
POWER_RTL_SOURCES := $(CELL_SOURCES) $(SRAM_MODEL) $(RTL_SOURCES) tb/tb_separator.sv flow/power/port_recorder.sv

# Stop on a missing or empty input
define power_inputs
	@for file in $(1); do \
		if [ ! -s "$$file" ]; then echo "power: FAIL, input $$file is missing or empty"; exit 1; fi; \
	done
endef

$(POWER_BUILD)/rtl.hash: FORCE
	$(call power_inputs,$(POWER_RTL_SOURCES))
	$(call content_hash,$(POWER_RTL_SOURCES))

$(POWER_BUILD)/rtl/Vtb_separator: $(POWER_BUILD)/rtl.hash
	@echo "power: building the RTL bench"
	@rm -rf $(@D) && mkdir -p $(@D)
	verilator $(POWER_RTL_FLAGS) --top-module tb_separator -Mdir $(@D) -o $(@F) \
		$(POWER_RTL_SOURCES) > $(POWER_BUILD)/rtl.build.log 2>&1 \
		|| (tail -20 $(POWER_BUILD)/rtl.build.log; echo "power: FAIL, RTL build"; exit 1)

$(POWER_BUILD)/workload.ports $(POWER_BUILD)/windows.txt &: $(POWER_BUILD)/rtl/Vtb_separator
	@echo "power: RTL workload run"
	@rm -f $(POWER_BUILD)/workload.ports $(POWER_BUILD)/windows.txt
	$< +test=workload +period_ns=12.5 +port_record=$(POWER_BUILD)/workload.ports > $(POWER_BUILD)/rtl_workload.log 2>&1 \
		|| (tail -20 $(POWER_BUILD)/rtl_workload.log; echo "power: FAIL, RTL workload run"; exit 1)
	@grep -q '^BENCH PASS' $(POWER_BUILD)/rtl_workload.log || (echo "power: FAIL, the RTL workload run did not pass"; exit 1)
	@grep -E '^FIGURE (load|idle)_(start|end)_ns [0-9]+$$' $(POWER_BUILD)/rtl_workload.log > $(POWER_BUILD)/windows.part || true
	@test $$(wc -l < $(POWER_BUILD)/windows.part) -eq 4 \
		|| (cat $(POWER_BUILD)/windows.part; echo "power: FAIL, the RTL run did not print the four window figures"; exit 1)
	@mv $(POWER_BUILD)/windows.part $(POWER_BUILD)/windows.txt
	@cat $(POWER_BUILD)/windows.txt

# Replay on the netlists
# Icarus runs the replay because it keeps the cell models' unit delay on every
# flip-flop, which Verilator drops. Without that delay the SRAM model samples
# its inputs on the gated macro clocks after the flip-flops feeding them have
# switched, and the macros store words at the wrong addresses.
POWER_GATE_SOURCES := $(CELL_SOURCES) $(SRAM_MODEL) $(POWER_TOP_NETLIST) $(POWER_ENGINE_NETLIST) flow/power/power_replay.sv

$(POWER_BUILD)/gate.hash: FORCE
	$(call power_inputs,$(POWER_GATE_SOURCES))
	$(call content_hash,$(POWER_GATE_SOURCES))

$(POWER_BUILD)/replay.vvp: $(POWER_BUILD)/gate.hash
	@echo "power: compiling the replay on $(POWER_TOP_NETLIST) and $(POWER_ENGINE_NETLIST)"
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1 -I$(CELL_MODELS) -s power_replay -o $@ \
		$(POWER_GATE_SOURCES) > $(POWER_BUILD)/replay.build.log 2>&1 \
		|| (tail -20 $(POWER_BUILD)/replay.build.log; echo "power: FAIL, replay build"; exit 1)

# Window dumps
# Both windows replay side by side, each from time zero to its end. The rewrite
# escapes the scope names for OpenSTA, drops the real variables of the SRAM
# model, whose value lines read_vcd misreads, and renames every identifier code
# that begins with '#'. Icarus hands out the codes in order, so which variables
# get such a code changes with the netlists.
POWER_VCD_TOOLS := flow/power/vcd_rewrite.sh flow/power/vcd_rewrite.awk flow/power/vcd_audit.sh

$(POWER_BUILD)/load.vcd $(POWER_BUILD)/idle.vcd &: $(POWER_BUILD)/replay.vvp $(POWER_BUILD)/workload.ports $(POWER_BUILD)/windows.txt \
		$(POWER_VCD_TOOLS)
	@rm -f $(POWER_BUILD)/load.vcd $(POWER_BUILD)/idle.vcd
	@echo "power: replaying the load and idle windows"
	@begin=$$(date +%s); \
	for window in load idle; do \
		start=$$(awk -v name=$${window}_start_ns '$$2 == name {print $$3}' $(POWER_BUILD)/windows.txt); \
		end=$$(awk -v name=$${window}_end_ns '$$2 == name {print $$3}' $(POWER_BUILD)/windows.txt); \
		vvp -n $< +replay=$(POWER_BUILD)/workload.ports +power_vcd=$(POWER_BUILD)/$$window.raw.vcd \
			+power_start_ns=$$start +power_end_ns=$$end > $(POWER_BUILD)/$$window.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	echo "power: replays took $$(( $$(date +%s) - begin )) s"; \
	for window in load idle; do \
		grep '^REPLAY' $(POWER_BUILD)/$$window.log | sed "s/^/power: $$window /"; \
		grep -q '^REPLAY PASS' $(POWER_BUILD)/$$window.log \
			|| { tail -20 $(POWER_BUILD)/$$window.log; echo "power: FAIL, $$window replay"; status=1; }; \
	done; \
	exit $$status
	@for window in load idle; do \
		start=$$(awk -v name=$${window}_start_ns '$$2 == name {print $$3}' $(POWER_BUILD)/windows.txt); \
		end=$$(awk -v name=$${window}_end_ns '$$2 == name {print $$3}' $(POWER_BUILD)/windows.txt); \
		first=$$(grep -m1 '^#' $(POWER_BUILD)/$$window.raw.vcd | tr -d '#'); \
		last=$$(tail -c 65536 $(POWER_BUILD)/$$window.raw.vcd | grep '^#' | tail -1 | tr -d '#'); \
		echo "power: $$window dump from $$first to $$last ps, $$(du -h $(POWER_BUILD)/$$window.raw.vcd | cut -f1)"; \
		test "$$first" = "$$((start * 1000))" && test $$((end * 1000 - last)) -lt 12500 \
			|| { echo "power: FAIL, the $$window dump does not span $$start to $$end ns"; exit 1; }; \
		flow/power/vcd_rewrite.sh $(POWER_BUILD)/$$window.raw.vcd $(POWER_BUILD)/$$window.vcd \
			&& rm $(POWER_BUILD)/$$window.raw.vcd || { echo "power: FAIL, $$window dump rewrite"; exit 1; }; \
	done

# Power at the typical corner
POWER_STA_INPUTS := $(POWER_TOP_NETLIST) $(POWER_ENGINE_NETLIST) $(POWER_TOP_SPEF) $(POWER_ENGINE_SPEF) \
	$(TYPICAL_LIB) $(POWER_SRAM_LIB) $(POWER_SDC) flow/power/power.tcl

$(POWER_BUILD)/sta.hash: FORCE
	$(call power_inputs,$(POWER_STA_INPUTS))
	$(call content_hash,$(POWER_STA_INPUTS))

# Pins that must take their activity from the dump
# Every pin of the eight SRAM macros (123 each) and the D pins of the 256 read
# registers behind dout1 are expected, so a lower count fails the run.
POWER_SRAM_PINS ?= 984
POWER_READ_PINS ?= 256

# Keep the settings in a file, so that a change of limit or parasitics reruns OpenSTA
$(POWER_BUILD)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(POWER_LIMIT) $(POWER_MIN_SHARE) $(POWER_PROPAGATED) $(POWER_TOP_SPEF) $(POWER_ENGINE_SPEF)" \
	  "$(POWER_SRAM_PINS) $(POWER_READ_PINS)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(POWER_BUILD)/power.txt: $(POWER_BUILD)/sta.hash $(POWER_BUILD)/settings.txt $(POWER_BUILD)/load.vcd $(POWER_BUILD)/idle.vcd
	@for dump in $(POWER_BUILD)/load.vcd $(POWER_BUILD)/idle.vcd; do \
		flow/power/vcd_audit.sh $$dump || { echo "power: FAIL, $$dump is not fit for read_vcd"; exit 1; }; \
	done
	@echo "power: OpenSTA on both windows"
	set -o pipefail; POWER_REPORT=$@ POWER_LIMIT=$(POWER_LIMIT) POWER_MIN_SHARE=$(POWER_MIN_SHARE) \
	POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_ENGINE_NETLIST=$(POWER_ENGINE_NETLIST) \
	POWER_TOP_SPEF="$(POWER_TOP_SPEF)" POWER_ENGINE_SPEF="$(POWER_ENGINE_SPEF)" \
	POWER_PROPAGATED=$(POWER_PROPAGATED) POWER_CELL_LIB=$(TYPICAL_LIB) POWER_SRAM_LIB=$(POWER_SRAM_LIB) POWER_SDC=$(POWER_SDC) \
	POWER_SRAM_VIEW=$(POWER_SRAM_VIEW) POWER_SRAM_PINS=$(POWER_SRAM_PINS) POWER_READ_PINS=$(POWER_READ_PINS) \
	POWER_WINDOWS=$(POWER_BUILD)/windows.txt POWER_LOAD_VCD=$(POWER_BUILD)/load.vcd POWER_IDLE_VCD=$(POWER_BUILD)/idle.vcd \
	  sta -no_init -no_splash -threads 1 -exit flow/power/power.tcl 2>&1 | tee $(POWER_BUILD)/sta.log \
	  || (echo "power: FAIL, see $@"; exit 1)

# The result stands only on its last line
power-ratio: $(POWER_BUILD)/power.txt
	@tail -1 $< | grep -q '^POWER RATIO PASS' || (tail -1 $<; exit 1)
	@tail -1 $<

# Idle power by part of the clock tree
# The idle window of the power run is split by part of each clock's network,
# and the parts must add up to the window's standard-cell power.
.PHONY: power-breakdown

power-breakdown: $(POWER_BUILD)/power.txt flow/power/breakdown.tcl
	@echo "power-breakdown: idle window by part of the clock tree"
	set -o pipefail; BREAKDOWN_REPORT=$(POWER_BUILD)/breakdown.txt BREAKDOWN_VCD=$(POWER_BUILD)/idle.vcd \
	POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_ENGINE_NETLIST=$(POWER_ENGINE_NETLIST) \
	POWER_TOP_SPEF="$(POWER_TOP_SPEF)" POWER_ENGINE_SPEF="$(POWER_ENGINE_SPEF)" \
	POWER_CELL_LIB=$(TYPICAL_LIB) POWER_SRAM_VIEW=$(POWER_SRAM_VIEW) POWER_SDC=$(POWER_SDC) \
	  sta -no_init -no_splash -threads 1 -exit flow/power/breakdown.tcl 2>&1 | grep -v '^Warning' | tee $(POWER_BUILD)/breakdown.log
	@tail -1 $(POWER_BUILD)/breakdown.txt | grep -q '^BREAKDOWN DONE'

# Dump reader check
# The case holds a scalar, a vector and a real whose identifier codes begin with
# '#', and a real whose code is b. OpenSTA must stop on the raw case, and with
# the '#' real removed it must read the case without a message but with wrong
# activities, because the b real takes the next timestamp as its code. After
# the rewrite it must annotate all 20 pins (13 cell pins and 7 ports) with the
# activities that the case was written with.
POWER_VCD_CHECK ?= $(BUILD)/power_vcd_check
POWER_VCD_CASE := tests/cases/power_vcd_case
POWER_VCD_READ = POWER_CELL_LIB=$(TYPICAL_LIB) POWER_VCD_NETLIST=$(POWER_VCD_CASE).v POWER_VCD_PINS=20 \
	timeout 60 sta -no_init -no_splash -threads 1 -exit $(POWER_VCD_CASE).tcl

power-vcd-check: $(POWER_VCD_CASE).py $(POWER_VCD_CASE).v $(POWER_VCD_CASE).vcd $(POWER_VCD_CASE).tcl $(POWER_VCD_TOOLS)
	@command -v sta > /dev/null || { echo "power-vcd-check: FAIL, no sta on PATH"; exit 1; }
	@rm -rf $(POWER_VCD_CHECK) && mkdir -p $(POWER_VCD_CHECK)
	@echo "power-vcd-check: regenerating the case"
	@$(PYTHON) $(POWER_VCD_CASE).py --out $(POWER_VCD_CHECK)/case.vcd
	@cmp $(POWER_VCD_CHECK)/case.vcd $(POWER_VCD_CASE).vcd \
		|| { echo "power-vcd-check: FAIL, $(POWER_VCD_CASE).vcd differs from its generator"; exit 1; }
	@echo "power-vcd-check: reading the raw case, which must stop"
	@POWER_VCD=$(POWER_VCD_CASE).vcd $(POWER_VCD_READ) > $(POWER_VCD_CHECK)/raw.log 2>&1; status=$$?; \
		cat $(POWER_VCD_CHECK)/raw.log; \
		if [ $$status -eq 0 ] || ! grep -q '^VCD READ FAIL: .*stoll' $(POWER_VCD_CHECK)/raw.log; then \
			echo "power-vcd-check: FAIL, the raw case did not stop read_vcd on a '#' code (status $$status)"; exit 1; fi
	@echo "power-vcd-check: reading the case without its '#' real, which must give wrong activities"
	@grep -v ' ##$$' $(POWER_VCD_CASE).vcd > $(POWER_VCD_CHECK)/no_hash_real.vcd
	@POWER_VCD=$(POWER_VCD_CHECK)/no_hash_real.vcd $(POWER_VCD_READ) > $(POWER_VCD_CHECK)/no_hash_real.log 2>&1; status=$$?; \
		cat $(POWER_VCD_CHECK)/no_hash_real.log; \
		if [ $$status -eq 0 ] || ! grep -q '^Annotated 20 pin activities' $(POWER_VCD_CHECK)/no_hash_real.log \
			|| ! grep -q '^VCD READ FAIL: .*expected' $(POWER_VCD_CHECK)/no_hash_real.log; then \
			echo "power-vcd-check: FAIL, the b real did not shift the activities (status $$status)"; exit 1; fi
	@echo "power-vcd-check: auditing the raw case, which must fail"
	@flow/power/vcd_audit.sh $(POWER_VCD_CASE).vcd; status=$$?; \
		test $$status -eq 1 || { echo "power-vcd-check: FAIL, the audit gave status $$status on the raw case"; exit 1; }
	@echo "power-vcd-check: rewriting the case"
	@flow/power/vcd_rewrite.sh $(POWER_VCD_CASE).vcd $(POWER_VCD_CHECK)/rewritten.vcd
	@echo "power-vcd-check: reading the rewritten case"
	@POWER_VCD=$(POWER_VCD_CHECK)/rewritten.vcd $(POWER_VCD_READ) 2>&1 | tee $(POWER_VCD_CHECK)/rewritten.log; status=$${PIPESTATUS[0]}; \
		if [ $$status -ne 0 ] || ! grep -q '^VCD READ PASS' $(POWER_VCD_CHECK)/rewritten.log; then \
			echo "power-vcd-check: FAIL, the rewritten case (status $$status)"; exit 1; fi
	@echo "power-vcd-check: PASS"
