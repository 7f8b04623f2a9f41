# Co-channel burst separator

The burst separator is a block of the receiver of a small-satellite 406 MHz search-and-rescue payload. When two first-generation beacon bursts overlap in one channel, an upstream detector hands over a 640 ms segment of 2,048 complex samples, and the separator recovers both frames by successive cancellation. Two engines each replay a stored segment up to six times, subtract the burst that they know best and track the other one. The result stream carries both frames with their BCH flags, time and frequency of arrival and level. The block is built on sky130hd at 80 MHz, with two levels: the `engine`, hardened once and placed twice, and the top `separator` with four buffer slots of two `sky130_sram_2kbyte_1rw1r_32x512_8` macros each.

![Separator after detailed placement](runs/separator_placement.png)

The block is not signed off. The engine is signed off at its own level (SIGNOFF PASS, `runs/engine_back_end.rst`). The top is placed on the engine's routed abstract and has not been through its clock tree or routing. Open items are listed in `signoff/pending`.

## Targets and results

Each figure names the run that made it. Figures at the top rest on placement parasitics, ideal clocks and the SRAM's typical-only timing model, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pass length | 2,200 cycles | 2,081 cycles | testbench, `+test=workload` |
| Full separation | 13,200 cycles | 12,476 cycles | testbench, `+test=workload` |
| Replay latency, read address to sample | 4 cycles | 4 cycles | `make test`, replay unit bench |
| Carrier loop delay | 10 cycles at most | 9 cycles | `make test`, loop unit bench |
| Engine setup, every mode at ss_100C_1v60, 5% OCV | 0 ns | +1.437 ns (routed, extracted) | `signoff run signoff/engine.toml`, third run of `runs/engine_back_end.rst` |
| Engine hold, every mode and corner | 0 ns | +0.098 ns | same run |
| Engine static drop | 1% | 0.012% | second run of `runs/engine_back_end.rst` |
| Engine power on the workload | | 16.57 mW | same run as setup |
| Separator setup, ss_100C_1v60, 5% OCV | 0 ns | +1.68 ns after placement, ideal clocks (estimate); -2.41 ns at a trial global route | `make place-separator`, `runs/separator_place.rst` |
| Half-cycle SRAM read stage | 2 ns of slack | +5.15 ns after placement (estimate) | same run |
| Core-domain skew | 0.7 ns | not measured yet (engine alone: 0.35 ns) | |
| Idle power | 15% of full load | not measured yet | |
| Separator static drop | 2% | not measured yet | |
| Outline | 3:2 at 45% | 2,980.8 x 1,988.3 um core, 43.3% over the whole design (flow's figure 48.4%) | `scripts/utilization.py` |
| Engine cells | about 14,000 | 14,807 logic cells | `make synth-engine` |
| Separator own cells | about 9,000 | 6,772 logic cells | `make synth-separator` |
| RTL coverage | 90% | 99.1% of lines, 98.9% of branches | `signoff run --only coverage` |
| Mutants caught | 85% and 70% | 28 of 30 and 19 of 20 at each level | `signoff run --only mutants` |

The reference model decodes 189 of 200 frames over 100 random collisions (`doc/model.rst`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD, OpenROAD-flow-scripts (through synthesis), Yosys with `read_slang`, Verilator, KLayout, Magic and Netgen, Python 3 with NumPy, and the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros`. Nothing of the PDK is kept here. Run-time copies of changed views are written under `build/`.

## Use

| Command | Result |
|---|---|
| `make model` | regenerates the test cases from the reference model and compares them with `tests/cases` |
| `make test` | the replay latency and carrier loop unit benches |
| `make bench` | the top testbench, all 12 runs |
| `make synth-engine`, `make synth-separator` | synthesis of each level |
| `make place-engine`, `make place-separator` | each level through detailed placement |
| `make final-engine` | the engine routed, with its GDS, abstract and Liberty views |
| `make check-macros` | fails if a netlist holds a macro outside the kit's release list |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

The test command is `bash .ci/run`. It regenerates the cases, runs the unit benches, runs `signoff run` on the lock, design files, testbench and mutants of the separator, takes the engine through global placement, runs `signoff run --early` on both levels and checks the floorplan.

## Documents

The specification (`doc/specification.rst`) and the interface (`doc/interface.rst`) are what the design and its testbench are built from. `doc/floorplan.rst`, `doc/flow.rst` and `doc/verification.rst` describe the implementation and the tests, `doc/integration.rst` what chip integration must provide, and `doc/design_review.rst` the findings of the plan's review with the test that covers each. `runs/` holds the table of runs and a record of each run that decided something.
