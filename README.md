# Co-channel burst separator

The burst separator is a block of the receiver of a small-satellite 406 MHz search-and-rescue payload. When two first-generation beacon bursts overlap in one channel, an upstream detector hands over a 640 ms segment of 2,048 complex samples, and the separator recovers both frames by successive cancellation. Two engines each replay a stored segment up to six times, subtract the burst that they know best and track the other one. The result stream carries both frames with their BCH flags, time and frequency of arrival and level. The block is built on sky130hd at 80 MHz, with two levels: the `engine`, hardened once and placed twice, and the top `separator` with four buffer slots of two `sky130_sram_2kbyte_1rw1r_32x512_8` macros each.

![Separator after routing](runs/separator_layout.png)

**Sign-off state.** Release 1.2 is commit `c2d5bc6`: the build of commit `2aba603`, whose core clock tree is designed from the floorplan for idle power and latency (the specification's clock tree section, `runs/clock_tree.rst`), with the sign-off record of that build. Two `make signoff` runs of `2aba603` in fresh clones gave the same results byte for byte at both levels. In them the top's sign-off failed only on the pending list, whose `clocks` row nothing failed under any more, with its record still release 1.1's; once the record was made from the first build and the rows taken off, `signoff run --release` gave SIGNOFF PASS at both levels (`runs/release.rst`). Every other step passed but one: `make tree-check`, the project's own comparison of the tree's placement estimate with extraction, found 2 of 40 branches more than 10% off (-11.8% and -11.0%), and that miss stays open in `signoff/pending` and below. Release 1.1 (`b48f240`) is kept in `runs/release.rst`. Every timing figure of the top rests on the SRAM's typical-only view.

## Targets and results

Every figure comes from the first clean run of `2aba603` (`runs/release.rst`, `runs/clock_tree.rst`) unless its row names another run. Timing at the top rests on the SRAM's typical-only model, derated by 10%, so those figures are estimates. The release targets of the new tree are in the last rows; the specification's limits stay as they are.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pass length | 2,200 cycles | 2,081 cycles | `signoff-separator`, testbench `+test=workload` |
| Full separation | 13,200 cycles | 12,476 cycles | same run |
| Replay latency, read address to sample | 4 cycles | 4 cycles | `make test`, replay unit bench, in CI (RTL, not part of `make signoff`) |
| Carrier loop delay | 10 cycles at most | 9 cycles | `make test`, loop unit bench, in CI |
| Engine setup, every mode at ss_100C_1v60, 5% OCV | 0 ns | +1.437 ns (routed, extracted) | `signoff-engine` |
| Engine hold, every mode and corner | 0 ns | +0.098 ns | `signoff-engine` |
| Engine static drop | 1% | 0.0156% | `signoff-engine` |
| Separator setup, ss_100C_1v60, 5% OCV (estimate) | 0 ns | +0.541 ns (routed, extracted; shift +4.321 ns) | `signoff-separator` |
| Separator hold, ff_n40C_1v95 (estimate) | 0 ns | +0.101 ns, the SRAM inputs with their extra 0.092 ns of hold margin | `signoff-separator` |
| Clock slew at the pins | 150 ps at tt_025C_1v80 | 106 ps at worst | `signoff-separator` |
| SRAM input hold, by pin class | 0.092 ns window | +0.104 ns (`addr0`), +0.120 ns (`din0`), +0.195 ns (`csb0`), +0.368 ns (`addr1`) and +0.499 ns (`csb1`) at ff_n40C_1v95 beyond the window | `make sram-margin` on the same build, after `make signoff` |
| Flat timing, both levels' netlists and parasitics | 0 ns | setup +0.346 ns, hold +0.101 ns (func); shift setup +4.323 ns | `flat-timing` |
| Core-domain skew, flat | 0.7 ns | 0.626 ns at ss_100C_1v60, 0.245 ns at ff_n40C_1v95 | `flat-skew` |
| Idle power | 15% of full load | 7.42%: 3.68 mW idle against 49.64 mW at full load, final netlists with typical parasitics, all 256 read registers and 984 SRAM pins annotated | `power-ratio` |
| Views read-back | 1% | every compared port within 1% or 0.01 ns at the top (largest 0.011 ns, `scan_out[12]` at ss) and 0.001 ns in the engine, at all three corners; `core_rst_n`, `scan_en` and `test_mode` not compared, because no Liberty arc carries their constraints | `views-readback`, `views-readback-engine` |
| Separator static drop | 2% | 0.26%, fed at the met5 pins on the west and east edges | `signoff-separator` |
| Outline | 3:2 at 45%, die at most 5,825,000 um2 | 2,926.98 x 1,952.96 um core, 44.95% over the whole design, die 5,819,934 um2 | `signoff-separator` (die), `scripts/utilization.py` (utilization) |
| Engine cells | about 14,000 | 14,825 logic cells | `signoff-engine` |
| Separator own cells | about 9,000 | 6,772 logic cells (17,382 cells with scan, tree, repair and diodes after routing) | `signoff-separator` |
| Scan chains | 13, at most 1,000 each | 13 chains of 584, 450, 451 and 89 flip-flops, every position of every chain read at `scan_out` and at each flip-flop, no unknown | `scan-shift` |
| Control outputs after reset | never unknown | none unknown in three power-up orders, each reset alone and both together, with a segment, its record and AHB accesses, on the final netlists | `four-state` |
| RTL coverage | 90% | 99.1% of lines, 98.9% of branches at the top, 99.6% and 99.3% in the engine | `signoff-separator` |
| Mutants caught | 85% and 70% | 28 of 30 and 19 of 20 in the engine, 29 of 30 and 19 of 20 at the top | `signoff-engine`, `signoff-separator` |
| Idle standard-cell power (release target) | 4.0 mW | 3.68 mW, from 6.68 mW in release 1.1 | `power-ratio`, `power-breakdown` |
| Full-load standard-cell power (release target) | 53.35 mW | 49.64 mW | `power-ratio` |
| Core clock insertion, flat, ss_100C_1v60 (release target) | 5.5 ns | 4.68 ns, from 8.56 ns; 1.69 ns at ff_n40C_1v95 | `flat-skew` |
| Top setup at ss, hold at ff, sign-off (release target) | +0.254 / +0.015 ns | +0.541 / +0.101 ns | `signoff-separator` |
| Tree branches against their placement estimate (release target) | 10% | 38 of 40 within; `clock_tree_write_inner_south_east` -11.8%, `clock_tree_band_2_south_east` -11.0% (missed: the routed wires' capacitance spreads from 0.118 to 0.223 fF/um with their neighbours, and one wire routed round congestion; three estimates tried, `runs/clock_tree.rst`) | `tree-check` |

The reference model decodes 189 of 200 frames over 100 random collisions (`doc/model.rst`, the model's own evaluation run).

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
| `make power-breakdown` | the idle window's power by part of each clock's network, after `make power-ratio` |
| `make tree-check` | times every branch of the core clock above the gates on the placement estimate and on the extracted layout, and fails on a difference over 10% |
| `make power-vcd-check` | shows OpenSTA misreading a generated dump and reading it once the power step has rewritten it |
| `make check-macros` | fails if a netlist holds a macro outside the kit's release list |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-macros-withdrawn` | shows the release check failing on a copy of the final netlist that keeps the withdrawn 1024x32 shape |
| `make sram-margin` | hold and setup slack at every SRAM input pin, by pin class, on the routed top at ss and ff |
| `make views-readback`, `make views-readback-engine` | reads the hand-off views back and compares their port timing with the routed block's |
| `make views-readback-late` | shows the read-back failing on a copy of the engine's views with one output arc 5% late |
| `python3 scripts/compare_builds.py A B` | compares two build folders: the results of both levels byte for byte, and the sign-off verdicts and figures |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` on each and the project's own scripts, then writes the hand-off views and reads them back; it takes about two hours and runs outside CI |

The test command is `bash .ci/run`. It regenerates the cases, runs the unit benches and the power step's dump check, runs `signoff run` on the lock, design files, testbench, mutants and coverage of both levels, takes the engine through global placement, runs `signoff run --early` on both levels and checks the macro list and the floorplan.

## Documents

The specification (`doc/specification.rst`) and the interface (`doc/interface.rst`) are what the design and its testbench are built from. `doc/floorplan.rst`, `doc/flow.rst` and `doc/verification.rst` describe the implementation and the tests, `doc/memory_map.rst` maps the withdrawn macros onto the SRAMs of the final layout, `doc/flat_timing.rst` the flat timing and skew scripts, `doc/integration.rst` what chip integration must provide, and `doc/design_review.rst` the findings of the plan's review with the test that covers each. `runs/` holds the table of runs and a record of each run that decided something.
