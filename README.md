# Co-channel burst separator

The burst separator is a block of the receiver of a small-satellite 406 MHz search-and-rescue payload. When two first-generation beacon bursts overlap in one channel, an upstream detector hands over a 640 ms segment of 2,048 complex samples, and the separator recovers both frames by successive cancellation. Two engines each replay a stored segment up to six times, subtract the burst that they know best and track the other one. The result stream carries both frames with their BCH flags, time and frequency of arrival and level. The block is built on sky130hd at 80 MHz, with two levels: the `engine`, hardened once and placed twice, and the top `separator` with four buffer slots of two `sky130_sram_2kbyte_1rw1r_32x512_8` macros each.

![Separator after routing](runs/separator_layout.png)

**Sign-off state.** `make signoff` from a clean checkout of commit `2710491` gives SIGNOFF PASS at both levels, the engine with 28 checks passed and the top with 31, among them setup, hold, clocks, electrical, antenna, DRC, LVS, drop, goals, gate simulation, coverage, mutants and the record check, and every other step of it passes: the macro release check, scan shift, four-state, power ratio, flat timing and the flat core-domain skew (1 h 56 min, `runs/release.rst`). `signoff run --release` on that build gives SIGNOFF PASS at both levels. The top is routed to GDS at its frozen outline (45% over the whole design, a die of 5,819,934 um2 against the 5,825,000 um2 goal). One item stays open in `signoff/pending`, outside the sign-off classes: the read-back of the hand-off views (`make views-readback`, not a step of `make signoff`), whose outputs come out up to 3.5% late at ss_100C_1v60 and 4.9% at ff_n40C_1v95 against a 1% limit, for a cause not yet found. Release 1.0 was commit `617f01a`, which is not signed off: `make signoff` from clean checkouts of it and of `343b158` failed on hold (-0.024 ns at an AHB input), the AHB port-register spread and one antenna net, and kept electrical open. The routing repair stage does not repeat exactly from run to run, so each build of it is one draw; the table gives the step-by-step build of `2710491`, whose whole sign-off also passed (30 checks, the record check not applicable when recording), and the clean rebuild's figures are in `runs/release.rst`. The figures below come from the whole sign-off runs recorded in `runs/separator_closure.rst` and from the project's own scripts on the same netlists. The RTL is frozen at commit `c541b2f` (see the specification, RTL freeze).

## Targets and results

Each figure names the run that made it. Timing at the top rests on the SRAM's typical-only model, derated by 10%, so those figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pass length | 2,200 cycles | 2,081 cycles | testbench, `+test=workload` |
| Full separation | 13,200 cycles | 12,476 cycles | testbench, `+test=workload` |
| Replay latency, read address to sample | 4 cycles | 4 cycles | `make test`, replay unit bench |
| Carrier loop delay | 10 cycles at most | 9 cycles | `make test`, loop unit bench |
| Engine setup, every mode at ss_100C_1v60, 5% OCV | 0 ns | +1.437 ns (routed, extracted) | `signoff run signoff/engine.toml` (`runs/engine_back_end.rst`) |
| Engine hold, every mode and corner | 0 ns | +0.098 ns | same run |
| Engine static drop | 1% | 0.012% | same run |
| Separator setup, ss_100C_1v60, 5% OCV (estimate) | 0 ns | +0.257 ns (routed, extracted; shift +4.84 ns in the flow's report) | `signoff run signoff/separator.toml` (`runs/separator_closure.rst`) |
| Separator hold, ff_n40C_1v95 (estimate) | 0 ns | +0.035 ns, the SRAM inputs with their extra 0.092 ns of hold margin (+0.102 ns at the worst `addr0` pin, `make sram-margin`) | same run |
| Flat timing, both levels' netlists and parasitics | 0 ns | setup +0.144 ns, hold +0.036 ns | `make flat-timing` |
| Core-domain skew, flat | 0.7 ns | 0.400 ns at ss_100C_1v60, 0.254 ns at ff_n40C_1v95 | `make flat-skew` |
| Idle power | 15% of full load | 11.68%: 6.15 mW idle against 52.65 mW at full load, final netlists with typical parasitics, all 256 read registers and 984 SRAM pins annotated, and the SRAMs 0.14 and 6.77 mW beside them | `make power-ratio` |
| SRAM input hold, by pin class | 0.092 ns window | +0.102 ns (`addr0`), +0.104 ns (`din0`), +0.117 ns (`csb0`), +0.207 ns (`addr1`) and +0.329 ns (`csb1`) at ff_n40C_1v95 beyond the window | `make sram-margin` |
| Flat clock arrival, core clock | | insertion 8.19 ns at ss_100C_1v60, 3.08 ns at ff_n40C_1v95 | `make flat-skew` |
| Separator static drop | 2% | 0.29%, fed at the met5 pins on the west and east edges | `signoff run signoff/separator.toml` |
| Outline | 3:2 at 45%, die at most 5,825,000 um2 | 2,926.98 x 1,952.96 um core, 44.95% over the whole design, die 5,819,934 um2 | `scripts/utilization.py`, `make check-floorplan` |
| Engine cells | about 14,000 | 14,807 logic cells | `make synth-engine` |
| Separator own cells | about 9,000 | 6,772 logic cells (18,521 cells with scan, tree, repair and diodes after routing) | `make synth-separator`, `make route-separator` |
| Scan chains | 13, at most 1,000 each | 13 chains of 584, 450, 451 and 89 flip-flops, every position of every chain read at `scan_out` and at each flip-flop, no unknown | `make scan-shift` |
| Control outputs after reset | never unknown | none unknown in three power-up orders, each reset alone and both together, with a segment, its record and AHB accesses, on the final netlists | `make four-state` |
| RTL coverage | 90% | 99.1% of lines, 98.9% of branches | `signoff run --only coverage` |
| Mutants caught | 85% and 70% | 28 of 30 and 19 of 20 at each level | `signoff run --only mutants` |

The reference model decodes 189 of 200 frames over 100 random collisions (`doc/model.rst`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD with OpenSTA, OpenROAD-flow-scripts (through synthesis), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Magic and Netgen, Python 3 with NumPy, and the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros`. Nothing of the PDK is kept here. Run-time copies of changed views are written under `build/`.

## Use

| Command | Result |
|---|---|
| `make model` | regenerates the test cases from the reference model and compares them with `tests/cases` |
| `make test` | the replay latency and carrier loop unit benches |
| `make bench` | the top testbench, all 12 runs |
| `make synth-engine`, `make synth-separator` | synthesis of each level |
| `make place-engine`, `make place-separator` | each level through detailed placement |
| `make final-engine` | the engine routed, with its GDS, abstract and Liberty views at three corners |
| `make final-separator` | the top routed, with its GDS |
| `make views` | the hand-off views in `build/views/`: GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF at three corners, SDC |
| `make scan-shift`, `make four-state` | gate-level scan flush and four-state reset run of the final netlists |
| `make flat-timing`, `make flat-skew` | both levels timed together, and the core clock's skew over both |
| `make power-ratio` | idle and full-load standard-cell power at the typical corner, and their ratio |
| `make check-macros` | fails if a netlist holds a macro outside the kit's release list |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-macros-withdrawn` | shows the release check failing on a copy of the final netlist that keeps the withdrawn 1024x32 shape |
| `make sram-margin` | hold and setup slack at every SRAM input pin, by pin class, on the routed top at ss and ff |
| `make views-readback`, `make views-readback-engine` | reads the hand-off views back and compares their port timing with the routed block's |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` on each and the project's own scripts; it takes hours and runs outside CI |

The test command is `bash .ci/run`. It regenerates the cases, runs the unit benches, runs `signoff run` on the lock, design files, testbench, mutants and coverage of both levels, takes the engine through global placement, runs `signoff run --early` on both levels and checks the macro list and the floorplan.

## Documents

The specification (`doc/specification.rst`) and the interface (`doc/interface.rst`) are what the design and its testbench are built from. `doc/floorplan.rst`, `doc/flow.rst` and `doc/verification.rst` describe the implementation and the tests, `doc/memory_map.rst` maps the withdrawn macros onto the SRAMs of the final layout, `doc/flat_timing.rst` the flat timing and skew scripts, `doc/integration.rst` what chip integration must provide, and `doc/design_review.rst` the findings of the plan's review with the test that covers each. `runs/` holds the table of runs and a record of each run that decided something.
