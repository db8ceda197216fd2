# zapateado-bf

FPGA prototype of the beamformer slice of a matrix-probe ultrasound SoC, on a
Lattice LFE5U-85F (speed 8, CABGA554). The slice forms two rotated planes of 48
lines by 384 depth samples from 16 subaperture channel records per emission, at
2,000 emissions per second, and sums 16 emissions into a frame that a host reads
over a USB FIFO bridge. The slice RTL (`rtl/slice/`) is written for the ASIC
flow: memories and clock gates appear only as wrappers, whose FPGA and
simulation versions are in `rtl/wrappers/`. The FPGA top level (`fpga/`) adds
the I/O cells, the PLL and the pins.

## Layout

| Path | Content |
|---|---|
| `doc/` | specification, interface, hand-off protocol, pin plan, design review |
| `rtl/slice/` | slice RTL (SystemVerilog) |
| `rtl/wrappers/` | FPGA and simulation implementations of the wrappers |
| `fpga/` | top level, link I/O, clocks and resets, pin constraints |
| `model/` | bit-exact Python model, double-precision reference, cycle model |
| `sim/` | testbenches and behavioural models of the link, USB bridge, SDRAM and ECP5 cells |
| `formal/murphi/` | hand-off protocol models |
| `tests/cases/` | test inputs written by the project (geometry, pin table, planted faults) |
| `runs/` | records of the runs that decided something |
| `scripts/` | flow and check scripts |

## Build and test

The tools are those of the machine image: Yosys 0.69 with read_slang,
nextpnr-ecp5 0.11, Verilator 5.046, Icarus Verilog 13 and Python 3 with NumPy.
The protocol models need Debian's rumur.

| Command | What it runs |
|---|---|
| `make test` | the CI tests, side by side, ending with one `N passed, N failed` line; `.ci/run` calls it |
| `make full` | the full-size runs outside CI (model sweeps, rate, unit sweeps, out-of-context timing, full frame) |
| `make model` | the Murphi hand-off models (outside CI) |
| `make coverage`, `make fourstate`, `make netlist-smoke` | the release checks: line coverage, the four-state run (also in CI) and the smoke test on the synthesized netlist |
| `make synth`, `make pnr-full`, `make bit` | the FPGA flow with the committed seed |

`build/` holds every output and is never committed.

## Status

The slice and the FPGA top level are written at full size, every unit is
tested against the bit-exact model, and the beamforming datapath matches the
model on a full frame at full size. The whole design is 24 % larger than the
device and has not been placed or routed.

| Figure | Target | Result | Run | Commit |
|---|---|---|---|---|
| Delay against double precision | 1/8 sample | 0.0196 (committed geometry), 0.0200 (lines through and beside the front sources) | `make model-full`, `runs/walker-exact.md` | fbae5bd |
| Point-target image against double precision, down to -40 dB | 1 dB | 0.61 dB | `make model-full`, `runs/walker-exact.md` | fbae5bd |
| Worst emission of the committed sequence, cycle model | 13,405 clocks (2.75 px/clk) | 12,548 clocks | `make rate-full`, `runs/walker-exact.md` | fbae5bd |
| Worst emission, beamformer RTL at full size | 13,405 clocks | 12,933 clocks, full frame bit-exact | `make beamformer-full`, `runs/walker-exact.md` | fbae5bd |
| Full-size frame through the FPGA top level | every word equal to the model | 36,869 of 36,869 words, `WORST_CYCLES` 12,934 | `make top-full`, `runs/top-cases.md` | 2aef9e8 |
| RTL walkers against the model, full sweep | every root and slot equal | 9.2 million quads, all equal | `make delay-sweep`, `runs/walker-exact.md` | fbae5bd |
| Host reading full-size frames at 20 MB/s | 125 frames/s, nothing dropped | a frame every 8.0 ms, none dropped; a 20 ms stall drops 2, flagged | `make top-host-rate`, `runs/top-cases.md` | 2aef9e8 |
| Top-level cases: domain resets, slips, clock stops, hand-off cases | every case passes | 15 of 15 | `make test-top-cases`, `runs/top-cases.md` | 5a42783 |
| Hand-off protocol and built crossings | no property fails | all pass, 29 planted protocol bugs caught | `make model`, `runs/murphi.md`, `runs/murphi-crossings.md` | 2aef9e8 |
| Units out of context at 67 MHz (core) | about a third above 50 MHz | every unit on every seed run, the scheduler at 74.5 MHz and the delay generator at 75.9 MHz at worst; link word clock 132 MHz against 120 (commit 6a1525d) | `runs/ooc-units.md` | bb4d394 |
| Device logic cells | at most 83,640 | 104,019 (124 %) | `make pack-check`, `runs/full-synth.md` | 2e06d08 |
| Line coverage of the RTL by the CI testbenches | 90 % | 96.4 % | `make coverage`, `runs/coverage.md` | fe01242 |

Each run record names the commit it was made on, and says where files were
added to it.

## Known issues

Each entry is open, with its reason. CI runs every check named here; none is
skipped.

1. **The design does not fit the device.** Whole-design packing takes 104,019
   logic cells against 83,640 (`runs/full-synth.md`). The delay generators
   take 3,053 cells each against their 1,000 estimate and the scheduler 8,249
   against 3,200, together 57,000 of the 91,000 cells that the netlist
   counts. A walker lane still costs about 530 cells with its multiplier,
   and a fit near 90 % would need about 200, while the other units come to
   some 39,000 packed cells. Closing that gap needs a decision beyond the walker's
   implementation. A study of pipelined square roots on a walker clock at
   twice the core clock (`runs/walker-root-study.md`) needs a sixth clock,
   which the requirements do not allow, and has other faults listed in
   `doc/design_review.rst`. The same roots on the core clock save little,
   and on the memory clock they would change what a memory reset alone does.
2. **Not placed or routed.** Because of item 1 no clock has a routed figure for
   the whole design, no seed has been run at full size, the clock crossings
   have no routed skew bounds and hold has not been analysed. The units meet
   their clocks out of context only.
3. **External timing rests on assumed figures.** The USB FIFO bridge and SDRAM
   timing budgets in `doc/interface.rst` and `doc/pin_plan.rst` use figures of
   a typical part, marked as assumed. The ECP5 cell models in `sim/ecp5/` were
   written from the cells' described behaviour and have not been compared with
   the vendor's own models.
4. **Two hand-off cases have no top-level case.** The variant of H5 and
   step 4 of H6 in `tests/cases/handoff_cases.md` have no top-level case yet,
   because they need a host reset placed on a given clock.
5. **Netlist smoke test fails.** `make netlist-smoke` runs the smoke script
   on the synthesized netlist, but Yosys's ECP5 library holds the DP16KD
   block RAM as a black box without a body, so the target stops until the
   project has its own model of it (`runs/netlist-smoke.md`). Line coverage
   (`make coverage`, `runs/coverage.md`) and the four-state run (`make
   fourstate`, in CI, `runs/fourstate.md`) pass.
6. **Estimates exceeded elsewhere.** Out of context a gather channel takes
   1,008 logic cells against 750, the accumulator 2,347 against 1,400 and a
   lane 2,905 against 2,900 (`runs/ooc-units.md`). The walker takes one
   multiplier per lane, so the design uses 138 of the 156 multipliers against
   88 estimated.
7. **First setup of each emission.** Each emission spends about 400 clocks on
   its first line-group pair before the first transmit quad, which the cycle
   model leaves out; the worst emission still meets the goal with 472 clocks
   to spare.
8. **CI time.** A run of `.ci/run` on a clean clone of commit 080bc77 took
   10 minutes, most of them in `pack-check`, whose whole-design synthesis
   carries the oversized design. It will shrink with the design.
9. **Mixed reset styles.** The delay generators and the scheduler reset their
   datapath synchronously and the other core units asynchronously, from the
   same synchronized reset; the lint waiver names it.
10. **Model frame sequencer.** `model.slice.FrameSequencer` takes a record's
    outcome together with its header, so a loss between the last header of a
    frame and its beamforming cannot be expressed there. The emission
    controller's testbench follows the specification's rule for that case.
