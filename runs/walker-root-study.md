# Study: pipelined square roots on a doubled walker clock

The exact-root walker of commit e87f283 costs about 950 logic cells per lane
(`runs/walker-exact.md`), and the design packs at 164 % of the device
(`runs/full-synth.md`). This study measures the other way to get the same
exact root, with no prediction at all: accumulate `Q` and `dQ` as now and put
`floor(Q / 16)` through a pipelined integer square root, one root per clock.
The scheduler's `root_unit` already does that for the setup roots. Nothing
here is part of the design yet.

## Runs

Both runs used `scripts/ooc.sh` (Yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5
out of context, static placer) at 133 MHz, twice the 50 MHz core clock plus a
third, on commit 5de6f57.

- `root_unit` as committed: nine stages of two root bits each.
- `root_walker`, a study module of 40 lines: four walkers whose `Q` and `dQ`
  circulate through a four-deep register ring with one pair of 40-bit adders
  and a load multiplexer at its head, feeding one `root_unit`. Each walker
  gets one root every four clocks, which on a doubled clock is one root per
  pair step, as the receive walkers need now.

| Module | TRELLIS_COMB | FF | MULT18 | Fmax, seeds 1 and 2 (MHz) |
|---|---:|---:|---:|---|
| `root_unit` | 440 | 370 | 0 | 163.4, 156.9 |
| `root_walker` (four walkers) | 610 | 702 | 0 | 150.7, 163.5 |

```
Info: Max frequency for clock 'clk': 150.67 MHz (PASS at 133.00 MHz)
```

The critical path of `root_walker` runs between two register stages of the
root, through two root iterations.

## What it would mean for the device

A delay generator needs four roots per core clock. On a walker clock at twice
the core clock two `root_walker` blocks give them, about 1,220 cells against
the 3,800 that Yosys counts for today's walker, with no multiplier and no
retry slot. The transmit walker would shrink the same way.

| | Now | Two root walkers per delay generator, doubled clock |
|---|---:|---:|
| receive walkers, 16 delay generators | about 60,800 | about 19,500 |
| transmit walker | about 4,750 | about 1,220 |
| multipliers | 138 | 70 |
| rest of the design, netlist count | about 57,900 | about 57,900 |
| netlist count, all | 123,477 | about 78,700 |

With the 11 % that packing added in the last whole-design run, that is about
87,300 packed cells, still 4 % over the device, so the cuts in the other
units would still be needed. At the core clock, four root walkers per delay
generator would take about 2,440 cells and leave the design near 110,000
packed cells.

## Not checked

- The ring and the root were timed alone. A doubled walker clock also needs
  its own PLL output, a reset synchronizer and a timed crossing into the core
  clock for the quads, none of which was built.
- The root values are those of the model by construction, because the model
  takes `isqrt(floor(Q / 16))` too, but no testbench ran this module.
- The slot rule would change, since no depth needs a retry, and the cycle
  model has not been run with it.

## Review

The proposal built on this study was worked through in
`doc/design_review.rst` ("Proposed walker on a doubled clock"). It needs a
sixth clock, which the requirements do not allow, and the study module
cannot represent the few negative values of `Q` that the specification
allows near a source. It is not adopted. Commit 27f9ac0 later puts the
rings on the memory clock instead (`runs/root-walker.md`).

## Study module

`Q` is kept whole here (below 2^40 at 4,096 samples), because the root needs
all of `floor(Q / 16)` and not only its residue. Run as `scripts/ooc.sh
root_walker OUT 133 "1 2" rtl/slice/root_unit.sv root_walker.sv`.

```systemverilog
// Study: four walkers sharing one pipelined square root on a doubled clock.
module root_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [24:0] ddq,
  input  logic        load,
  input  logic [39:0] load_q0,            // Q below 2^40 at 4,096 samples
  input  logic [39:0] load_dq0,
  output logic        out_valid,
  output logic [17:0] out_root,
  output logic [1:0]  out_walker
);

  logic [3:0][39:0] q, dq;
  logic [1:0]       position;
  logic [39:0]      q_next, dq_next;

  assign q_next  = load ? load_q0  : q[0] + dq[0];
  assign dq_next = load ? load_dq0 : dq[0] + 40'(ddq);

  always_ff @(posedge clk) begin
    if (!rst_n) position <= '0;
    else if (enable) position <= position + 2'd1;
    if (enable) begin
      for (int k = 0; k < 3; k++) begin
        q[k] <= q[k+1];
        dq[k] <= dq[k+1];
      end
      q[3] <= q_next;
      dq[3] <= dq_next;
    end
  end

  root_unit #(.TAG_BITS(2)) u_root (
    .clk, .rst_n,
    .in_valid(enable), .in_value(q[0][39:4]), .in_tag(position),
    .out_valid, .out_root, .out_tag(out_walker)
  );

endmodule
```
