# Exact-root walker

Commit e87f283 replaces the digit walker by the walker of the specification's
"Delay walker" section: each lane gives the exact root `isqrt(floor(Q/16))`
from an order-2 prediction and a window of exact compares against `D_p²` from
one multiplier, with a retry slot whenever the root lies outside the window.
The line setup and the square roots of depths 0 and 1 moved from the 16 delay
generators into one setup engine in the scheduler. Every figure below was
made on that commit.

## Against the model

`make model-full` (11 s) puts the delay within 0.01959 samples of double
precision on every line of the committed geometry and 0.01995 on the lines
through and beside the front sources, against 1/8. Each walker contributes
at most 2^-7, which is the midpoint rule of `2 D + 1`. The point-target image
stays within 0.6148 dB of double precision down to -40 dB, against 1 dB.

```
Sweep               delays  rx walker  tx walker   geometry   rounding      total   depth<50
committed lines    9437184    0.00781    0.00781    0.00506    0.00000    0.01959    0.01605
source lines       1572864    0.00781    0.00781    0.00853    0.00000    0.01995    0.01579
max |model - reference| above -40 dB: 0.6148 dB at (plane, line, depth) (1, 11, 247), reference there -39.89 dB
```

`make delay-sweep` (10 minutes) compares the RTL with the model's vectors:

| Testbench | Vectors | Runs | Quads | Pair steps |
|---|---|---:|---:|---:|
| `delay_gen` | every channel, source, plane and line, plus 8 lines through and beside each front source | 272 | 2,752,512 | 1,376,256 |
| walker alone, window 2 | every channel, 4,000 random pairs of 384 depths | 20 | 3,219,456 | 1,609,728 |
| walker alone, window 4 | every source, lines through the front sources, 4,000 random pairs | 36 | 3,244,032 | 1,622,016 |

All runs passed with 20 % receive stalls, 30 % holds and gaps between pairs.
The random pairs draw `dr` from 0.25 to 8 samples, start depths up to 1,600
samples and targets up to 2,000 samples along the line, a third of them within
two samples of it, and drop lines that leave the range of the specification,
so they run up to its limits (distances below 4,096 samples, `dr` up to 8),
which the committed geometry does not.

## Extra slots

A receive delay generator takes 226 to 329 extra slots per emission on the
committed geometry (306 or 329 at the outer subapertures, 226 at the inner
ones), and the transmit walker none behind the aperture or at 25 mm and 42 at
40 mm. On the lines through a front source the transmit walker takes 154 to
182 extra slots per pair. The slowest delay generator needs 9,946 walker
clocks per emission by the pair-step rule.

## Rate

`make rate-full` puts the worst emission of the committed sequence at 12,548
clocks in the cycle model, 857 under the 13,405-clock goal. The RTL runs at
full size agree with it to within the setup time of the first pair:

| Run | Worst emission | Margin to 13,405 | Frame |
|---|---:|---:|---|
| `make beamformer-full` | 12,933 clocks (source 5) | 472 | every quad, fetch, pixel and pushed word equal to the model |
| `make top-full` | `WORST_CYCLES` 12,934 | 471 | 36,869 of 36,869 words equal to the model |

Every emission of the beamformer run took 381 to 385 clocks more than the
model, which leaves out the first setup of each emission. The digit walker
gave 12,317 clocks on the same run (`runs/beamformer-rate.md`), so the exact
walker costs 616 clocks of the margin, most of it in the receive retries.

## Out of context

`make ooc-delay` and `make ooc-sched` at 67 MHz, seeds 1 to 3:

| Unit | TRELLIS_COMB | FF | MULT18 | Fmax per seed (MHz) |
|---|---:|---:|---:|---|
| `delay_gen`, digit walker (`runs/ooc-delay_gen.md`) | 12,012 | 2,524 | 1 | 74.8, 73.7, 77.2 |
| `delay_gen`, exact-root walker | 5,113 | 1,775 | 4 | 71.19, 70.87, 65.49 |
| `plane_sched`, exact-root walker | 13,248 | 8,502 | 9 | 60.26, 56.31, 60.96 |

Seed 3 of the delay generator and every seed of the scheduler miss 67 MHz;
the scheduler misses 50 MHz on none. Yosys counts the window-2 walker alone
at 907 CCU2C and 2,008 LUT4, about 3,800 logic cells or 950 per lane, and the
window-4 walker at 1,277 CCU2C and 2,194 LUT4. The customer's estimate of
1,000 LUTs per delay generator assumed about 250 per walker lane.

## After the area cuts

`make delay-sweep`, `make beamformer-full`, `make model-full` and `make
rate-full` were run again on commit fbae5bd, after the walker, delay
generator, scheduler, lane and gather had been cut for area. The sweep passed
the same 272 + 20 + 36 runs on the same quads and pair steps, the beamformer
run gave the same clocks for every emission (worst 12,933 clocks, source 5),
and the model figures are unchanged.
