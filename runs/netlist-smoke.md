# Smoke test on the synthesized netlist

`make netlist-smoke` writes the netlist JSON of `make synth` back to Verilog
with `sim/netlist/netlist.tcl`, builds the top-level testbench on it in
Verilator with Yosys's ECP5 cell library and runs the `top-smoke` script. The
module is renamed `zapateado_netlist`, and `sim/netlist/netlist_top.sv`
wraps it under the RTL's name with the internal nets that `top_tb` reads.
The cells that Yosys has only as black boxes come from `sim/ecp5/` and
`sim/netlist/` (MULT18X18D, and TRELLIS_IO written for Verilator).

The target is in `make full` and fails. The DP16KD block RAM has no
simulation model yet.

## Netlist and build

We used the netlist of an earlier `make synth` in the checkout's `build/`,
synthesized from the tree as it stood between commits 10162f0 and e87f283. Its
input list no longer matched `rtl/slice/host_bridge.sv` when we read it, so
it is not the netlist of any commit.

| Cells | Count |
|---|---|
| LUT4 | 68,969 |
| CCU2C | 22,964 |
| TRELLIS_FF | 59,421 |
| TRELLIS_DPR16X4 | 2,145 |
| DP16KD | 146 |
| MULT18X18D | 138 |
| TRELLIS_IO | 80 |

| Step | Figure |
|---|---|
| Verilog netlist | 145 MB, under a minute in Yosys |
| Verilator build | 37 min 52 s wall, 7.58 GB peak resident, of which about 29 min in the single-threaded front end |
| Simulation | 5.6 to 7.1 us of simulated time per second, one thread, 82 MB |

A smoke run of about 600 us therefore takes under two minutes, so the size
of the design is not what stops the check.

## Runs

The netlist holds the board reset for 2^16 oscillator clocks (2.6 ms), while
`top_tb` gives up after 100 us. The wrapper forces the last bit of the hold
counter high after 2^6 clocks, as the testbench's RTL parameter does.

With the seeded random initial state of `top-smoke`, the domain resets never
ended:

```
ERROR 25.200 us: a domain reset did not end within 20 us of the board reset
top_tb: 25 checks, 1 errors, 0 frame packets checked, port digest 5425c5d9e83ec531
```

With every variable starting at one (`+verilator+rand+reset+1`), the resets
ended and the register bus worked, but the preset registers that live in
block RAM read back wrong and no frame packet came:

```
10.600 us: ID = 1514274817 (5a420001)
11.200 us: SCRATCH = 3282393660 (c3a55a3c)
ERROR 226.100 us: step 978: register 100 reads ffffffff, expected ffff826d under mask ffffffff
ERROR 598.617 us: step 1006: 0 of 1 frame packets after 281 us
top_tb: 120 checks, 11 errors, 0 frame packets checked, port digest f9d5af2baebd929e
```

The cause of the second failure is in the cell library: `cells_sim.v` holds
DP16KD as a black box without a body, so the 146 block RAMs of the channel
memories, the accumulator and the preset store never store a word. The target
now checks that every cell type of the netlist has a model with a body, and
stops with `netlist cells without a simulation model: DP16KD`. The cause of
the first failure was not found; a model of DP16KD must be in place before it
can be told apart from the RAMs.

## Open

- A DP16KD model in `sim/netlist/`, with the data widths, write modes and
  output registers that the netlist uses, after the Lattice FPGA Libraries
  Reference Guide.
- The domain resets under a random initial state, once the RAMs are modelled.
- The planted run (expected word 700 of the smoke script flipped) is in the
  target but has not run on the netlist, because the good run does not pass.
- The two speed bridge flags that synthesis re-encodes (`in_record`,
  `link_header_waiting`) read low in the wrapper, so the target refuses
  scripts with domain resets or signal waits.
