# Unit testbenches and the top-level testbench

UNIT_BUILD := $(BUILD)/unit
TB_BUILD := $(BUILD)/tb
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
RTL_SOURCES := $(wildcard rtl/separator/*.sv) $(wildcard rtl/engine/*.sv)
SRAM_MODEL := tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv

# The kit's functional models supply the clock gate cell
SIM_FLAGS := --binary --timing --timescale 1ns/1ps -O3 -Wno-fatal -Wno-lint -Wno-style \
	-DFUNCTIONAL -DUNIT_DELAY=\#1 -I$(CELL_MODELS) -j $(THREADS)
CELL_SOURCES := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v

BENCH_RUNS := workload idle registers core_reset ahb_reset both_resets \
	backpressure full_queue wrong_length frames bch passes

.PHONY: test bench

# Replay latency and carrier loop delay
test: $(UNIT_BUILD)/replay_latency/Vtb_replay_latency $(UNIT_BUILD)/loop_delay/Vtb_loop_delay
	@echo "unit: replay latency"
	@$(UNIT_BUILD)/replay_latency/Vtb_replay_latency > $(UNIT_BUILD)/replay_latency.log 2>&1; status=$$?; \
		grep -v '^- ' $(UNIT_BUILD)/replay_latency.log; \
		test $$status -eq 0 && grep -q '^REPLAY LATENCY 4$$' $(UNIT_BUILD)/replay_latency.log
	@echo "unit: carrier loop delay"
	@$(UNIT_BUILD)/loop_delay/Vtb_loop_delay > $(UNIT_BUILD)/loop_delay.log 2>&1; status=$$?; \
		grep -v '^- ' $(UNIT_BUILD)/loop_delay.log; \
		test $$status -eq 0 && grep -q '^LOOP DELAY 9$$' $(UNIT_BUILD)/loop_delay.log

$(UNIT_BUILD)/replay_latency/Vtb_replay_latency: tests/unit/tb_replay_latency.sv $(RTL_SOURCES) $(SRAM_MODEL)
	@mkdir -p $(@D)
	verilator $(SIM_FLAGS) --top-module tb_replay_latency -Mdir $(@D) -o $(@F) \
		$(CELL_SOURCES) $(SRAM_MODEL) $(RTL_SOURCES) tests/unit/tb_replay_latency.sv > $(@D).build.log 2>&1 \
		|| (tail -20 $(@D).build.log; exit 1)

$(UNIT_BUILD)/loop_delay/Vtb_loop_delay: tests/unit/tb_loop_delay.sv $(RTL_SOURCES)
	@mkdir -p $(@D)
	verilator $(SIM_FLAGS) --top-module tb_loop_delay -Mdir $(@D) -o $(@F) \
		$(CELL_SOURCES) $(RTL_SOURCES) tests/unit/tb_loop_delay.sv > $(@D).build.log 2>&1 \
		|| (tail -20 $(@D).build.log; exit 1)

# Every run of the top-level testbench, each with its own log
bench: $(TB_BUILD)/obj/Vtb_separator
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		start=$$(date +%s.%N); \
		$(TB_BUILD)/obj/Vtb_separator +test=$$run +period_ns=12.5 > $(TB_BUILD)/$$run.log 2>&1 || failed=1; \
		printf "bench: %-13s %6.2f s  %s\n" $$run $$(echo "$$(date +%s.%N) - $$start" | bc) \
			"$$(grep -m1 -o 'BENCH [A-Z]*.*' $(TB_BUILD)/$$run.log)"; \
	done; \
	exit $$failed

$(TB_BUILD)/obj/Vtb_separator: tb/tb_separator.sv $(SRAM_MODEL) $(RTL_SOURCES)
	@mkdir -p $(@D)
	verilator $(SIM_FLAGS) --top-module tb_separator -Mdir $(@D) -o $(@F) \
		$(CELL_SOURCES) $(SRAM_MODEL) $(RTL_SOURCES) tb/tb_separator.sv > $(TB_BUILD)/build.log 2>&1 \
		|| (tail -20 $(TB_BUILD)/build.log; exit 1)
