# Link held down from a clock stop to the gearing start after it

The runs below were made on a branch from cc4aa92 that held only this
change, with at most four jobs at a time. In the history the mend is f5fdd84,
whose tree also carries the clock-return and declared-loss cases, which these
runs did not have. The "before" figures come from an export of cc4aa92, with
a clock-block model in the link testbench, like the one now in it, where a
link run needed it.

## Cause

After a detected stop nothing held the receiver between the clock's return
and the gearing start that the return triggers, which the clock block may
begin up to 0.3 µs after `link_clock_running` rises. The receiver keeps its
alignment state through a stop, and after the flush it retrains from scratch,
so it could train in that interval. The bridge then set `link_up`, and the
start's link reset closed the FIFO's write port, which the bridge took as a
loss. A scratch copy of the link testbench (2 µs stops at 40 points after a
loss by a 5-bit slip, link reset 0.3 µs after the rise) showed it for stops
0.48 to 0.72 µs after the loss:

```
stop 480 ns after a loss by slip
  link up 358 ns after the return, link reset released -9290 ns after it
ERROR 85250 ns: link up before the return's link reset ended
ERROR 85410 ns: expected header 16777208 admitted 1, got LOSS counter 0 admitted 0
```

A scratch top-level scenario with the FPGA clock block (slip, then a 2 µs
stop 0 to 800 ns after `LINK_UP` fell, then a refused record and a frame)
counted the extra losses:

```
ERROR 1360.839 us: step 1123: LINK_LOSSES reads 00000008, expected 00000007 under mask ffffffff
```

## Fix

The bridge sets a hold at every detected stop and stays in its flush states
while it is set. The receiver takes the hold through a synchronizer on the
word clock and stays in SETTLE. The hold clears once the bridge, looking from
18 core clocks after the rise, has seen `rst_link_n` asserted and released,
and the bridge then flushes the FIFO again. The specification now requires
`rst_link_n` to be asserted from 0.3 to 0.4 µs after the rise. The FPGA
clock block asserts it 220 to 300 ns after the rise and releases it 0.78 µs
after at the earliest, so it was not changed.

## Results

| Run | Before | After |
|---|---|---|
| scratch link sweep, 40 stops after a loss, 4 into an idle link | 351 checks, 21 errors at the five stops 0.48 to 0.72 µs after the loss; link up 140 to 358 ns after the return there | 353 checks, 0 errors; link up 1.64 to 1.96 µs after the return, always after the start's link reset ended |
| scratch top-level scenario, nine stops | 437 checks, 4 errors (`LINK_LOSSES` 3 too high) | 437 checks, 0 errors |
| `make test-link` | 789 checks, 0 errors, retrain within 2,600 ns | 789 checks, 0 errors, retrain within 2,700 ns |
| `make lint-link`, `make test-link-x`, `make lint`, `make lint-fpga` | | pass (`lint-link`, `test-link` and `test-link-x` together 42 s) |
| `make test-top-cases` (four at a time) | | 21 of 21 pass, 145 s |
| `make test-top` | | both seeds pass, 268 checks, port digest 4e4ad4e7b14f343b |
| `make fourstate` | | pass, 8 checks, both planted unknowns caught |
| `make reset-check` | 1,756 registers with a reset, none reported, 3 lines waived | 1,763 registers, none reported, 3 lines waived |
| `make test-reset-check` | | pass |
| `make link-timing`, seed 1, word clock | 133.33 MHz | 125.88 MHz (120 needed) |
| `make link-timing`, seed 1, core clock | 103.51 MHz | 102.07 MHz |
| `make link-timing`, flip-flops and LUT4 | 1,304 and 1,458 | 1,315 and 1,509 |
| same netlists, nextpnr seeds 2 and 3, word clock | 133.74, 133.73 MHz | 128.30, 134.17 MHz |

The worst word-clock path ends at the clock enable of the receiver's entry
register both before and after, with the same logic delay (1.97 ns) and
0.44 ns more routing after. `make link-timing` took 19 s before and 15 s
after.

## Not run or not covered

- The scratch link sweep and top-level scenario are not committed. The four
  stops into an idle link passed before the change as well, so at the unit
  level only stops during the retraining showed the fault.
- No run shows that the 18-clock window matters. With the window always
  open, the scratch cases that place a link restart in the middle of a stop
  still passed, because the receiver then retrains from scratch and takes
  longer than the return's start.
- The residual two word clocks after the return, in which a receiver one word
  clock short of trained can show trained, were not reached by any run.
- `make link-planted`, `make link-full`, coverage, `make test` and place and
  route were not run.
