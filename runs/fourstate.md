# Four-state run of the FPGA top level

`make fourstate` runs `sim/fourstate/fourstate_tb.sv` in Icarus on the whole
FPGA design: `fpga/top.sv` with the slice RTL, the wrappers' simulation
versions and the cell models of `sim/ecp5/`, the USB bridge model and the
SDRAM model. The run below is on a clean export of commit 6727116 with the
release files added. It also passed on the working checkout with the
uncommitted edits of other work in it.

The testbench releases the reset button, waits for every domain reset to end,
idles for 5 us, writes `SCRATCH` through the bridge model and reads it back,
and runs on through the SDRAM power-up wait and initialization. Every watched
signal is checked when its domain leaves reset and at each change after that.
The link sees idle periods only, because the link transmitter model does not
elaborate in Icarus.

| Watched | Domain |
|---|---|
| Every output and bidirectional board port | board, memory or host |
| PLL lock, domain resets, gearing stop and reset | board |
| Link receiver and link FIFO handshakes, training flags | link word |
| Speed bridge, emission controller, register bus, commit, trace capture and crossing handshakes | core |
| Scheduler setup and transmit valid/ready, each channel's quad valid/ready, SRAM read enables and gather holds, lane fetch valid/take, pixel valid, unit busy flags | core |
| Trace FIFO, readback FIFO and SDRAM controller handshakes | memory |
| Host bridge requests, frame and trace FIFO reads, pad enables and strobes | host |

## Result

```
5.260 us: board reset released
5.953 us: every domain reset released
11.505 us: SCRATCH = c3a50f69
105.940 us: SDRAM initialized
fourstate_tb: 203 signals watched, 8 checks, 0 errors
fourstate_tb PASSED
```

No watched signal was X or Z after its reset, the `SCRATCH` value came back,
and the bridge and SDRAM models reported no protocol or timing error. The
whole target, three Icarus builds and three runs, took 25 s on a quiet
machine and 67 to 104 s while other builds ran, so it is in CI.

## Planted unknowns

Each planted copy removes one reset value, so the register stays X after
reset. The planted runs stop at 20 us, and both fail.

| Copy | Edit | First error |
|---|---|---|
| `reg_ctrl.sv` | reset of `trace_enable` removed | `ERROR 5.340 us: fourstate_tb dut.slice.trace_enable is x` |
| `slice_top.sv` | reset of `frame_light` removed | `ERROR 5.340 us: fourstate_tb led[7:1] is 0000x00` |

## Not covered

- Each domain is reset once, at power-up. A reset of one domain alone and a
  button press after power-up are not run in four states.
- The link does not train, because only idle periods are sent, so the link
  and speed bridge paths of a record are not seen in four states.
- Signals inside the scheduler, the delay generators and the host bridge are
  watched only at the unit boundaries listed above.
