# Paths after placement at full size

nextpnr prints one fmax per clock after placement and a critical path only
after routing, which has never finished at full size (`runs/pnr-attempts.md`).
To read the paths behind the estimates, `make pnr-place` places the design
without routing and `make path-estimate` loads the placed netlist into nextpnr
again and runs `scripts/flow/path_estimate.py` before routing. The script walks
the timing graph with nextpnr's own estimate for every unrouted arc and the
cell delays of the Trellis timing database (speed 8, slow corner), and lists
the worst paths per clock, the late endpoints by instance, the longest arcs
and the worst path of each clock pair.

Every figure below that names nextpnr is the estimate nextpnr printed after
placement. The script's worst path per clock matches it to the tenth of a MHz
on the first run and comes within 5 % of it on every other run listed here,
never above it; the difference was not traced. Its first version timed
the outputs of 36-bit block RAMs on the write port's clock (66183a4 corrects
it), which left the scheduler's root FIFO reads out of the core clock; the
endpoint counts here are from the corrected script.

## First placement

The first run was made on a1d8a05 (the RTL of 9794ae0 but for a comment):
synthesis and the static placer with the committed seed 1, 22 minutes 38
seconds in all, of them 667 s of annealing. The design packed at 70,124 logic
cells (83 %), 56,691 flip-flops, 197 block RAMs and 134 multipliers.

| Clock | Target (MHz) | nextpnr | Late endpoints |
|---|---:|---:|---:|
| `clk_core` | 50 | 29.54 | 5,182 of 89,197 |
| `clk_mem` | 100 | 66.93 | 2,973 of 60,558 |
| `clk_link_word` | 120 | 106.26 | 49 of 2,275 |
| `usb_clk` | 100 | 86.59 | 16 of 1,990 |
| `osc_clk` | 25 | 115.29 | 0 |

![Placement, seed 1, a1d8a05](placement-a1d8a05.png)

The delay generators (red) cover most of the device, and the emission
controller's inputs come from every part of it.

- **Core clock.** The worst path (33.85 ns) starts at an emission controller
  register, goes through 14 LUTs (2.5 ns) and spends 30.9 ns on 15 nets that
  cross the device several times: to channel 11's gather (7.3 ns), through the
  OR of the busy flags that makes `beamformer_busy`, the accumulator's
  `push_busy`, back to the controller and through the chain of `take_*`
  functions that forms its next state. The done events were formed in
  `slice_top` from the busy flags without a register. Of the late endpoints,
  4,484 are the delay generators' transmit FIFOs, written from the scheduler's
  root FIFO, whose block RAM has no output register (4.26 ns from clock to
  data), through the scheduler's push logic and a broadcast to all sixteen
  channels. The controller's state register has 549.
- **Memory clock.** Every late endpoint is in a walker. The ring's clock
  enable was `!fifo_full` of its root FIFO, the pointer compare itself, which
  drives every ring and pipeline register of the walker. In channel 8 the LUT
  that formed it was placed at X52/Y47, 49 columns from the FIFO at X3/Y75, so
  the path from the FIFO's write pointer through the flag and back to the
  pointer's enable spent 13.8 ns on nets and 0.7 ns in its four LUTs.
- **Link word clock.** The link FIFO's write side, from its pending flag
  through the full test and the storage write enable to the write pointer's
  enable, six LUTs spread over 21 rows.
- **Host clock.** The readback FIFO's block RAM has no output register either,
  and its data word feeds the host bridge's `trace_start` decode and the FIFO's
  fetch, which enables the FIFO's own pointers: 4.3 ns of block RAM, 7.3 ns
  after it.

```
clk_core: endpoints over 20.00 ns by unit: delay generators 4484, link and speed bridge 627, trace and SDRAM 60, ...
  by instance: slice.control 549, slice.datapath.channels[9].delays.tx_fifo.0 400, ...
  33.85 ns to slice.control.current_TRELLIS_FF_Q_87.DI
      0.40  cell slice.control.push_start_..._TRELLIS_FF_Q.Q (TRELLIS_FF X121/Y19/SLICED.FF1)
      7.32  net  slice.control.push_start_..._D[0] to X40/Y40/SLICEB.K0
      1.98  net  slice.datapath.channels[11].fetcher.retired_early_LUT4_D_Z[3] to X40/Y61/SLICED.K1
      3.53  net  slice.beamformer_busy_TRELLIS_FF_DI_Q[2] to X86/Y61/SLICED.K0
      3.04  net  slice.datapath.accumulator.push_busy_LUT4_D_2_Z[3] to X86/Y23/SLICEC.K1
      ...   (nine more LUTs of slice.control and slice.bridge, nets of 0 to 3.3 ns)
clk_mem: 14.94 ns to slice.datapath.channels[8].delays.u_walker.root_fifo.write_pointer_..._FF_Q.CE
      5.77  net  ...u_walker.root_fifo.pending_..._DI_Q[2] to X52/Y47/SLICED.K1
      3.66  net  ...u_walker.fifo_full to X31/Y69/SLICEA.K1
      3.04  net  ...u_walker.root_fifo.write_take to X3/Y74/SLICED.K1
```

The longest arcs are the constant nets (`$PACKER_GND_NET`, 3,219 loads,
12.3 ns; `$PACKER_VCC_NET`, 621 loads, 11.2 ns), which carry no timing but are
routed to every load, then the broadcasts to the sixteen delay generators,
`tx_quad` and `emission_ddq` (17 to 19 loads each, 8.9 to 11.0 ns).

## Changes and their effect

Three changes followed, each through `make test` (41 passed, the listed miss
as before):

- bd16dd4 loads every crossing FIFO's full flag from a register with the
  compare that the pointers give after the edge, so a walker's ring enable
  and the link FIFO's write enable come straight from a flip-flop.
- 8b9d1c4 registers the beamformer and push done events in front of the
  emission controller.
- ed20968 registers the host bridge's frame length, a balanced sum of shifted
  depths, and waits a clock for it. The length had been a multiplier block,
  which the placer put wherever one was free: on seed 2 of 8b9d1c4 it went 100
  columns from the host bridge and the host clock fell to 48.4 MHz. 0e5d501
  first replaced it by a chain of six adders, which held every seed near 65
  MHz (62.6 to 67.7), so ed20968 replaced that in turn.

Seed 1 alone could flatter a change, so each commit was placed with seeds 1
to 3 (`make pnr-place FPGA_SEED=N`, three runs side by side). The runs of
a1d8a05 with seeds 2 and 3 used that commit's RTL with the flow files of
8b9d1c4 (`mk/fpga.mk`, `scripts/flow/path_estimate.py`), which do not touch the
netlist, and the runs of ed20968 were made on its files before the commit.
nextpnr's estimates in MHz, seeds 1 / 2 / 3, with the late endpoints that the
corrected script counts:

| Clock | Target | a1d8a05 | 8b9d1c4 | ed20968 |
|---|---:|---|---|---|
| `clk_core` | 50 | 29.5 / 33.5 / 37.6 | 42.9 / 41.8 / 37.3 | 38.1 / 42.8 / 45.3 |
| `clk_mem` | 100 | 66.9 / 60.4 / 70.8 | 76.5 / 74.4 / 74.4 | 74.6 / 74.0 / 69.3 |
| `clk_link_word` | 120 | 106.3 / 110.0 / 105.9 | 113.5 / 116.5 / 92.8 | 112.6 / 112.6 / 104.8 |
| `usb_clk` | 100 | 86.6 / 98.1 / 103.0 | 73.2 / 48.4 / 103.0 | 93.5 / 83.5 / 100.6 |
| late core endpoints | | 5,182 / 5,423 / 7,669 | 1,911 / 5,007 / 4,789 | 6,801 / 2,777 / 2,605 |
| late memory endpoints | | 2,973 / 9,114 / 3,633 | 463 / 303 / 564 | 153 / 444 / 579 |

![Placement, seed 1, ed20968](placement-ed20968.png)

The memory clock's late endpoints fall from thousands to a few hundred on
every seed, and its estimate gains on seeds 1 and 2 but not on seed 3, where
the walker reset sets it. Against a1d8a05, ed20968 gains on the core clock on
every seed, though less than seed 1 of 8b9d1c4 first showed, and the core
clock now follows the placement of two cones: the scheduler's root FIFO read through its push to the transmit FIFOs
of all sixteen channels (26.74 ns on seed 1 of ed20968, most late endpoints)
and the controller's next state fed by the bridge's `header_counter` (27.3 ns
on seed 3 of 8b9d1c4). The link word clock varies with placement more than
with these changes.

```
ed20968 seed 1
clk_core: 26.74 ns to slice.datapath.channels[12].delays.tx_fifo.0.16$DPRAM_COMB3.WD
      4.26  cell slice.datapath.scheduler.u_walker.root_fifo.storage.g_block.memory.0.2.DOA0 (DP16KD X64/Y70/EBR3)
      6.82  net  slice.datapath.tx_quad[93] to X103/Y15/SLICED.K0
      2.91  net  slice.datapath.scheduler.behind_LUT4_A_1_Z[1] to X57/Y21/SLICED.K1
      5.08  net  slice.datapath.tx_quad[67] to X32/Y66/SLICEC.RAMW
clk_mem: 13.40 ns to slice.readback_fifo.follower_active_next_..._TRELLIS_FF_DI.DI
ed20968 seed 2
clk_mem: 13.51 ns to slice.datapath.channels[12].delays.u_walker.root_fifo.write_room_TRELLIS_FF_Q.LSR
      0.40  cell slice.walker_reset_sync.chain_TRELLIS_FF_DI.Q (TRELLIS_FF X33/Y75/SLICEA.FF1)
```

On ed20968 the memory clock's worst paths are the walker reset, one
synchronizer whose output reaches the reset input of every walker register
across the device, and a readback FIFO handshake register. The host clock's
worst paths are the frame and readback FIFOs' unregistered block RAM outputs
into the host bridge's start decode and the FIFOs' fetch.

## Next

In the order of their effect on these estimates:

1. Register the scheduler's root FIFO output, or its push, before the
   broadcast to the transmit FIFOs. Registering the AND of the sixteen
   transmit-ready flags as well needs a second entry of slack in each
   transmit FIFO, which must then accept every push.
2. Split the emission controller's next state or register the bridge's header
   fields in front of it. The header event must then stay in step with the
   commit pending bit that the scheduler samples.
3. A reset tree for the walker reset, one synchronizer output per walker.
4. Register the frame and readback FIFOs' block RAM outputs.

Routing was not attempted, because the placements are of the same kind as
before, at the same fill.

## Other checks on these commits

`make top-full` on 8b9d1c4 matched the model in every word of the full-size
frame, with `WORST_CYCLES` 12,138 and `LAST_CYCLES` 11,982, one clock more than
c3bd507 from the done register, and again on ed20968 with the same figures
(17,274 checks, no error). `make top-host-rate` on ed20968, which waits a
clock before each frame header, still delivered a frame every 8.0 ms with none
dropped and dropped two, flagged, across its 20 ms stall. `make model` on 8b9d1c4 passed with 51 planted
bugs caught; the Murphi models describe the protocols at the ports and do not
read the changed RTL. The netlist of 8b9d1c4 packs at 70,357 logic cells
(84.1 %) and 56,589 flip-flops, that of ed20968 at 70,525 (84.3 %), 56,606
flip-flops and 133 multipliers, and `reset-check` passes on the 1,750
registers with a reset of either.

## Not checked

The script does not time the I/O registers (IOLOGIC, SIOLOGIC), the PLL and
the clock cells, and it gives every LUT input the slowest LUT delay, as the
timing database's slow corner does. Hold is not estimated. Paths between
clocks are listed but not judged; nextpnr treats clocks of one PLL as related
and may count some of them in a clock's figure. These are placement
estimates. A routed design can differ, in either direction.
