# Paths after placement at full size

nextpnr prints one fmax per clock after placement and a critical path only
after routing, which has never finished at full size (`runs/pnr-attempts.md`).
To read the paths behind the estimates, `make pnr-place` now places the design
without routing and `make path-estimate` loads the placed netlist into nextpnr
again and runs `scripts/flow/path_estimate.py` before routing. The script walks
the timing graph with nextpnr's own estimate for every unrouted arc and the
cell delays of the Trellis timing database (speed 8, slow corner), and lists
the worst paths per clock, the failing endpoints by instance and the longest
arcs.

The run was made on a1d8a05 (the RTL of 9794ae0 but for a comment): synthesis, the static placer
with the committed seed 1, 22 minutes 38 seconds in all, of them 667 s of
annealing, then 31 s for the path estimate. The design packed at 70,124 logic
cells (83 %), 56,691 flip-flops, 197 block RAMs and 134 multipliers.

## The estimate against nextpnr's

On this run the script's worst path per clock gives nextpnr's printed
estimate to the tenth of a MHz on every clock, so its paths are the ones that
set nextpnr's figures. On the two later runs below it differs from nextpnr by
up to 2.4 % (core 41.9 against 42.9 MHz, host 71.9 against 73.2), which was
not traced; the cell delays are the likely place.

| Clock | Target (MHz) | nextpnr after placement | Script | Endpoints over the period | Previous placement (8dff229) |
|---|---:|---:|---:|---:|---:|
| `clk_core` | 50 | 29.54 | 29.5 (33.85 ns) | 645 of 89,046 | 36.3 |
| `clk_mem` | 100 | 66.93 | 66.9 (14.94 ns) | 2,973 of 59,913 | 63.9 |
| `clk_link_word` | 120 | 106.26 | 106.3 (9.41 ns) | 49 of 2,230 | 105.9 |
| `usb_clk` | 100 | 86.59 | 86.6 (11.55 ns) | 15 of 1,918 | 95.1 |
| `osc_clk` | 25 | 115.29 | 115.3 | 0 | 108.2 |

![Placement, seed 1, a1d8a05](placement-a1d8a05.png)

The delay generators (red) cover most of the device, and the emission
controller's inputs come from every part of it.

## What sets each clock

- **Core clock.** 549 of the 645 late endpoints are the emission controller's
  state register. The worst path starts at a controller flip-flop, goes through
  14 LUTs (2.5 ns) and spends 30.9 ns on 15 nets that cross the device several
  times: to channel 11's gather (7.3 ns), through the OR of the busy
  flags that makes `beamformer_busy`, the accumulator's `push_busy`, back to
  the controller, through the bridge's admit logic and through the chain of
  `take_*` functions that forms the controller's next state. The done events
  are formed in `slice_top` from the busy flags without a register, and the
  next state composes five updates in one clock, so the whole cone is one
  path. The other late core endpoints are the trace FIFO's storage (44), the
  bridge (17), the link FIFO's read side (11) and the trace capture (11).
- **Memory clock.** Every late endpoint is in a walker, 2,923 of them in the
  delay generators' rings and root pipelines, most in channel 8, and 49 in
  the scheduler's. The ring's clock enable is `!fifo_full` of its root FIFO,
  formed without a register and driving every ring and pipeline register of the
  walker. In channel 8 the LUT that forms it was placed at X52/Y47, 49 columns
  from the FIFO at X3/Y75, so the path from the FIFO's write pointer through
  the full flag and back to the pointer's enable spends 13.8 ns on nets and
  0.7 ns in its four LUTs.
- **Link word clock.** The link FIFO's write side: from its pending flag
  through the full test, `write_take` and the storage write enable to the
  write pointer's enable, six LUTs spread over 21 rows (X19 to X28, Y71 to
  Y92).
  Out of context the same logic reached 125.9 MHz (`runs/clock-return-hold.md`).
- **Host clock.** The readback FIFO's block RAM has no output register
  (4.26 ns from clock to data in the timing database), and its data word feeds
  the host bridge's `trace_start` decode and the FIFO's fetch, which enables
  the FIFO's own pointers: 4.3 ns of block RAM, 7.3 ns after it.

```
clk_core: endpoints over 20.00 ns by unit: link and speed bridge 580, trace and SDRAM 55, plane scheduler 4, accumulator 3, other 3
  by instance: slice.control 549, slice.trace_fifo.storage 44, slice.bridge 17, slice.link_fifo 11, slice.capture 11, ...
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

## Longest arcs

The constant nets are the longest (`$PACKER_GND_NET`, 3,219 loads, 12.3 ns;
`$PACKER_VCC_NET`, 621 loads, 11.2 ns). They carry no timing, but each is
routed to every one of its loads. After them come the broadcasts to the
sixteen delay generators, `tx_quad` and `emission_ddq` (17 to 19 loads each,
8.9 to 11.0 ns), which leave the core clock a register-to-register budget of
about 9 ns for the logic on either side.

Paths between clocks were listed too (link word to core 29.5 ns, memory to
core 22.6 ns). The flow does not constrain them, and their bounds on routed
delays are still open (README).

## What follows from it

In the order of their effect on the estimates:

1. Register the done events of the beamformer and the accumulator before the
   emission controller, and split its next state so that one event at a time
   reaches the state register.
2. Give each walker a registered ring enable, with two entries of slack in
   front of the root FIFO so that the enable can be a clock late.
3. Register the readback FIFO's block RAM output, or take `trace_start` from a
   register.
4. Keep the link FIFO's write side in one region, or take the full test from a
   register.

None of these was made in this run. Routing was not attempted, because the
placement is the same kind as before, at the same fill.

## Registered full flag and done events

The first two causes were then taken out. bd16dd4 loads every crossing
FIFO's full flag from a register with the compare that the pointers give
after the edge, so a walker's ring enable comes straight from a flip-flop, and
8b9d1c4 registers the beamformer and push done events in front of the emission
controller. `make test` passes on 8b9d1c4 (41 passed, the listed miss as
before), `make top-full` matches the model in every word of the full-size frame
with `WORST_CYCLES` 12,138 and `LAST_CYCLES` 11,982 (one clock more than
c3bd507, from the done register), and `make model` passes with 51 planted
bugs caught (the Murphi models describe the protocols at the ports and do not
read the changed RTL). Both placements below ran `make pnr-place` with seed 1. The netlist of
8b9d1c4 packs at 70,357 logic cells (84.1 %) and 56,589 flip-flops, and
`reset-check` passes on its 1,750 registers with a reset.
The middle one was made on the tree of bd16dd4 and 8b9d1c4 before their
commits, with the full flag itself as the register (set by the write reset)
instead of its inverse; its logic is otherwise the same.

| Clock | Target (MHz) | a1d8a05 | before 8b9d1c4 | 8b9d1c4 (script) | Late endpoints, a1d8a05 to 8b9d1c4 |
|---|---:|---:|---:|---:|---:|
| `clk_core` | 50 | 29.5 | 39.9 | 42.9 (41.9) | 645 to 271 |
| `clk_mem` | 100 | 66.9 | 81.4 | 76.5 (76.5) | 2,973 to 463 |
| `clk_link_word` | 120 | 106.3 | 99.3 | 113.5 (113.5) | 49 to 1 |
| `usb_clk` | 100 | 86.6 | 94.2 | 73.2 (71.9) | 15 to 105 |
| `osc_clk` | 25 | 115.3 | 102.8 | 100.2 (100.2) | 0 to 0 |

![Placement, seed 1, 8b9d1c4](placement-8b9d1c4.png)

- Core. Every late endpoint but ten is the controller's state register. The
  worst path (23.85 ns) starts at the bridge's `header_counter`, 5.6 ns away,
  and runs through the frame-boundary compares (two carry chains) and the
  composed next state. In the middle run the worst core path was the AND of
  the sixteen transmit FIFOs' ready flags in the scheduler, broadcast back to
  every delay generator as the push (24.85 ns); here no scheduler endpoint is
  late.
- Memory. The late endpoints are still walker registers, now at the end of a
  single net from the full flag's register (channel 5's walker in the middle
  run was split across the device, 9.8 ns on one net) and the reset
  synchronizer chains of the root FIFOs, whose joint reset LUT is shared by
  all seventeen walkers (13.08 ns to a synchronizer's LSR).
- Link word. One late endpoint, inside the receiver.
- Host. The worst path is now the host bridge's frame length, `lines x depths
  x 2`, formed by a multiplier from the status word register and placed 37
  columns from the bridge (13.9 ns). The readback FIFO's path of the first run
  is still over 10 ns (20 endpoints). Between the three runs the host clock
  moved from 94 to 73 MHz with placement alone.

Next, in the same order: split the controller's next state or register the
bridge's header fields, register the scheduler's transmit-ready AND (the
transmit FIFOs then need a second entry of slack and must accept every push),
register the frame length in the host bridge and the readback FIFO's output.

## Not checked

The script does not time the I/O registers (IOLOGIC, SIOLOGIC), the PLL and
the clock cells, and it gives every LUT input the slowest LUT delay, as the
timing database's slow corner does. Hold is not estimated. These are
placement estimates. A routed design can differ, in either direction.
