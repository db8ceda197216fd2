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
| `make full` | the full-size runs outside CI (model sweeps, rate, unit sweeps, out-of-context timing, full frame, placement and routing) |
| `make model` | the Murphi hand-off models (outside CI) |
| `make coverage`, `make fourstate`, `make netlist-smoke` | the release checks: line coverage, the four-state run (also in CI) and the smoke test on the synthesized netlist |
| `make synth`, `make pnr-full`, `make bit` | the FPGA flow with the committed seed |
| `make pnr-place`, `make path-estimate` | placement alone with the committed seed, and the worst paths per clock that its delay estimates imply |

`build/` holds every output and is never committed.

## Status

The slice and the FPGA top level are written at full size, every unit is
tested against the bit-exact model, and the beamforming datapath and the FPGA
top level match the model on a full frame at full size. Both delay walkers are
rings of pipelined square roots on the memory clock (`runs/root-walker.md`),
and the whole design packs at 84 % of the device's logic cells. It has been
placed with the static placer and the committed seed, but neither of
nextpnr's routers has routed that placement, and nextpnr's timing estimate
after placement misses every fabric clock (`runs/pnr-attempts.md`,
`runs/placement-paths.md`).

| Figure | Target | Result | Run | Commit |
|---|---|---|---|---|
| Delay against double precision | 1/8 sample | 0.0196 (committed geometry), 0.0200 (lines through and beside the front sources) | `make model-full`, `runs/walker-exact.md` | 7b94b1a |
| Point-target image against double precision, down to -40 dB | 1 dB | 0.61 dB | `make model-full`, `runs/walker-exact.md` | 7b94b1a |
| Worst emission of the committed sequence, cycle model | 13,405 clocks (2.75 px/clk) | 11,725 clocks | `make rate-full`, `runs/root-walker.md` | 6f220ca |
| Worst emission, beamformer RTL at full size | 13,405 clocks | 12,134 clocks, full frame bit-exact | `make beamformer-full`, `runs/root-walker.md` | 6f220ca, 0b76135, f6f0fff |
| Full-size frame through the FPGA top level | every word equal to the model | every word equal, `WORST_CYCLES` 12,138 | `make top-full`, `runs/root-walker.md`, `runs/placement-paths.md` | 6f220ca, 0b76135, ed20968 |
| RTL walkers against the model, full sweep | every root equal | 2,359,296 committed-geometry quads twice (20 % stalls, full rate), 393,216 focus-line quads at a clock ratio of 2.37, 3,072,000 random quads at 1.6, all equal | `make delay-sweep`, `runs/root-walker.md` | b87c750, 0b76135, f6f0fff |
| Host reading full-size frames at 20 MB/s | 125 frames/s, nothing dropped | a frame every 8.0 ms, none dropped; a 20 ms stall drops 2, flagged | `make top-host-rate`, `runs/top-cases.md`, `runs/placement-paths.md` | 2aef9e8, ed20968 |
| Top-level cases: domain resets, slips, clock stops, gearing starts, hand-off, waiting-header, CRC-loss, double-close and declared-loss cases; clock stops through the retraining after a loss | every case passes | 22 of 22; clock stops at 8 of 8 points | `make test-top-cases`, `make test-top-return`, `runs/top-cases.md`, `runs/clock-return.md` | ebf884a |
| Error light (LED 7) | lit for 2^23 core clocks (168 ms) after any refusal, CRC error, link loss or dropped frame | dark before the first error; lit 167,772,160.000 ns after one refused record (2^23 clocks exactly); the other three events not timed | `make test-top`, `make top-error-light` (55 minutes, outside CI), `runs/error-light.md` | bf50548 |
| Link pair skew at the pins | records admitted for any skew below a bit | every pair within 0.72 ns of the clock: 3 of 3; skews beyond it (0.9 to 1.0 ns): 0 of 7 | `make test-top-skew`, `make test-top-skew-beyond`, `runs/link-skew.md` | c3bd507 |
| Registers sampling an asynchronous clear of a reset they do not take | none | none of the 1,750 registers with a reset; 3 lines waived with their reasons | `make reset-check`, `runs/domain-reset-assertion.md` | ed20968 |
| Drawn planted faults | every live fault caught by its check after the copy compiles | 5 of 5 caught (four drawn, one reported: the error light's countdown, caught by `test-top`), fault 3 equivalent and listed | `make test-planted`, `runs/error-light.md` | 1ca41f1 |
| Hand-off protocol and built crossings | no property fails | all pass, 51 planted protocol bugs caught | `make model`, `runs/murphi.md`, `runs/murphi-crossings.md` | ebf884a, 8b9d1c4 |
| Units out of context, core clock at 67 MHz, walker clock at 133 MHz | about a third above 50 and 100 MHz | every unit on every seed run; core 83.4 MHz (accumulator) and walker 161.3 MHz (scheduler) at worst | `runs/ooc-units.md` | 7b94b1a, f6f0fff |
| Device logic cells | at most 83,640 | 70,525 (84.3 %), 56,606 flip-flops, 133 of 156 multipliers, 197 of 208 block RAMs | `make pack-check`, `runs/placement-paths.md` | ed20968 |
| Placement and routing at full size | every clock met, hold too | placed (seeds 1 to 3), not routed by either router; estimate after placement, worst and best seed: core 38.1 to 45.3, memory 69.3 to 74.6, link word 104.8 to 112.6, host 83.5 to 100.6 MHz | `make pnr-place`, `runs/placement-paths.md`, `runs/pnr-attempts.md` | ed20968 (placement), 5a2e1e7 (routing) |
| Line coverage of the RTL by the CI testbenches | 90 % | 96.4 % | `make coverage`, `runs/coverage.md` | 6798966, c3bd507, c34973c, 53ff125 |

Each run record names the commit it was made on, and says where files were
added to it.

## Known issues

Each entry is open, with its reason. CI runs every check named here; none is
skipped.

1. **Clocks missed after placement, no routed design.** The design packs
   at 84 % of the logic cells. The static placer places it with seed 1 in
   about 17 minutes. On ed20968 nextpnr's estimates after placement with seeds
   1, 2 and 3 give the core clock 38.1, 42.8 and 45.3 MHz against 50, the
   memory clock 74.6, 74.0 and 69.3 against 100, the link word clock 112.6,
   112.6 and 104.8 against 120 and the host clock 93.5, 83.5 and 100.6 against
   100 (`runs/placement-paths.md`). The cones that set them are the
   scheduler's root FIFO read through its push to all sixteen transmit FIFOs
   and the emission controller's next state fed by the bridge's header fields
   (core), the walker reset, one synchronizer reaching every walker register
   (memory), the receiver's own logic and the link reset into its hold
   synchronizer (link word), and the frame and readback FIFOs' unregistered
   block RAM outputs (host). Neither router has routed an earlier placement
   of the same fill (8dff229, `runs/pnr-attempts.md`): router1 still had
   133,752 of 326,721 arcs to route after
   4 hours 22 minutes, and router2's overused wires grew again after its fifth
   pass, so the placement is too congested. Placement only became possible
   after the gathers' capture registers lost their synchronous clears, which
   took the distinct flip-flop reset nets from 784 to 336: nextpnr puts only
   flip-flops of one reset net into a tile (in the version whose source was
   read), and HeAP's attempt limit overflows at this size.
2. **No routed figures.** Because of item 1 no clock has a routed figure for
   the whole design, no seed has been routed at full size, the clock crossings
   (those of the walkers included) have no routed bounds and hold has not
   been analysed. The units meet their clocks out of context only.
3. **External timing rests on assumed figures.** The USB FIFO bridge and SDRAM
   timing budgets in `doc/interface.rst` and `doc/pin_plan.rst` use figures of
   a typical part, marked as assumed. The ECP5 cell models in `sim/ecp5/` were
   written from the cells' described behaviour. Of the vendor's own models
   only DELAYF and IDDRX2F were read (`runs/link-skew.md`); the clock
   insertion delay of 0.275 ns in the ECLKSYNCB model is inferred from the
   purpose of the ECLK_CENTERED preset, and the 0.32 ns setup and hold window
   of the IDDRX2F model is the technical note's example for 800 Mb/s, not a
   data sheet figure at 480 Mb/s.
4. **Two hand-off cases and a memory reset have no top-level case.** The
   variant of H5 and step 4 of H6 in `tests/cases/handoff_cases.md` need a
   host reset placed on a given clock. No case resets the memory domain while
   an emission is beamformed, although the walkers now run on the memory clock
   (they take the core reset, so the memory reset should not reach them).
5. **Netlist smoke test fails.** `make netlist-smoke` runs the smoke script
   on the synthesized netlist, but Yosys's ECP5 library holds the DP16KD
   block RAM as a black box without a body, so the target stops until the
   project has its own model of it (`runs/netlist-smoke.md`). The four-state
   run (`make fourstate`, in CI, `runs/fourstate.md`) and line coverage
   (`make coverage`, `runs/coverage.md`) pass.
6. **Estimates exceeded elsewhere.** Out of context a gather channel takes
   1,119 logic cells against 750 and the accumulator 2,303 against 1,400
   (`runs/ooc-units.md`). The lanes form the interpolation product on a
   multiplier, so the design uses 134 of the 156 multipliers against 88
   estimated.
7. **First setup of each emission.** Each emission spends about 400 clocks on
   its first line-group pair before the first transmit quad, which the cycle
   model leaves out; the worst emission still meets the goal with 1,271
   clocks to spare.
8. **CI time.** A run of `.ci/run` on a clean clone of commit 1ca41f1 took
   10 minutes 2 seconds (41 passed, one listed miss), most of them in
   `pack-check` (6 minutes 35 seconds) and `test-planted` (8 minutes 35
   seconds), which run side by side.
9. **Mixed reset styles.** The delay generators and the scheduler reset their
   datapath synchronously and the other core units asynchronously, from the
   same synchronized reset; the lint waiver names it. The walker side of the
   root walkers resets its control asynchronously. The two styles cannot
   share a tile, which adds to item 1.
10. **Model frame sequencer.** `model.slice.FrameSequencer` takes a record's
    outcome together with its header, so a loss between the last header of a
    frame and its beamforming cannot be expressed there. The emission
    controller's testbench follows the specification's rule for that case.
11. **Walker handshake gaps in the tests.** The delay generator testbench
    would not notice an acknowledge one revolution early, because the store
    is rewritten only after eight segment words, and the pair request and
    acknowledge toggles have no protocol model. The first pair after an idle
    walker starts a revolution late, which no rate check measures.
12. **Link pair skew beyond 0.72 ns.** The receiver samples every pair at
    one fixed point, which serves a pair within 0.72 ns (0.35 bit) of the
    forwarded clock with the assumed sampling window, not every skew below a
    bit that an acquisition board may have. Trimming the eight data pairs would need transitions on
    them while the link trains, and the idle periods carry zero data, so no
    receiver-only design can find their eyes. `test-top-skew-beyond` (listed
    in `KNOWN_MISSES`) runs the skews of 0.9 to 1.0 ns and fails on every one
    (`runs/link-skew.md`). Meeting it needs a change of the link's idle
    periods, which is the customer's to make.
13. **Blind spots of the reset check.** `reset-check` passes on every
    register of `slice_top` with a reset, three lines waived with their
    reasons in `tests/cases/reset_waivers.csv`, but it takes one reset event
    at a time and does not see the request word of a handshake, which the
    destination samples on its own clock, or the write ports of memories.
    The domain resets that the host requests alone must reach the slice on
    an edge of their own clock, which the FPGA's clock block does and an
    ASIC reset generator must do too (specification, Resets).
14. **Limits of the clock-return hold.** After a detected stop the bridge
    holds the link down until it has seen the link reset of the gearing start
    that follows the return (specification, Loss). The receiver learns of the
    hold two word clocks after the return, so a receiver one word short of
    trained at the stop can show trained for a word clock, which the bridge
    ignores and no run has reached. A clock block that never asserts the link
    reset after a return leaves the link down until a link restart or a core
    reset. No run shows that the bridge's 18-clock wait before it looks for
    the reset matters: with the wait removed, a stop inside a link restart
    still passes, because the receiver needs longer to train than the time
    from the stale reset's release to the return's start. A core reset on the
    core clock edge of the return sends the FPGA's clock block no return, so
    that return gets no gearing start while the reset clears the hold, which
    the specification allows and no case runs. Out of context the link word
    clock reaches 125.9 MHz on seed 1 against 133.3 before the hold
    (`runs/clock-return-hold.md`), short of a third above its 120 MHz, as it
    was before.
15. **Declared losses without a top-level case.** A refused record that is the
    last of its frame and declares a loss passes the loss flag to the next
    frame opened, because its frame's close was requested at the refusal
    (specification, Loss). Only the model's unit check and the emission
    controller's testbench run that case. The controller marks a loss that a
    landed record declared as flagged and relies on the bridge sending that
    loss in the next clock, which the bridge's RTL does and the hand-off
    model assumes, but the mark has no time limit.
16. **Error light timed after a refusal only.** CI requires LED 7 dark before
    the first error and lit after the errors of the short scenario. Its length
    of 2^23 core clocks is measured only by `make top-error-light`, outside CI
    because it simulates 168 ms (55 minutes), and only after one refused
    record. No run times it after a CRC error, a link loss or a dropped frame,
    or checks that an event while it is lit starts the count again
    (`runs/error-light.md`).
