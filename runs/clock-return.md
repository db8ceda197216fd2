# Clock return during the retraining after a loss

The runs below were made on commit 3ca06d6, whose RTL is that of cc4aa92,
with Verilator limited to four jobs.

## Cause

Two illegal periods declare a loss, the bridge flushes the link FIFO and the
receiver trains again. A stop of the forwarded clock in that retraining is
counted in `CLOCK_STOPS` only. The receiver keeps its alignment state while
the clock is stopped, and nothing resets it before the gearing start that
the clock's return triggers. A receiver stopped while it confirms periods
therefore trains within a few periods of the return. The bridge shows the
link up, and the start's link reset then reads as a second loss:

```
ERROR 856.156 us: step 1108: LED 1 lit at 855.560 us, after 855.256 us and before the link reset of the gearing start was released at 856.155 us
ERROR 858.556 us: step 1110: LINK_STATUS reads 00000007, expected 00000003 under mask 0000000f
ERROR 858.956 us: step 1111: LINK_LOSSES reads 00000007, expected 00000006 under mask ffffffff
ERROR 912.235 us: frame packet 6: 260 of 388 words differ from the model
```

On the FPGA the start's edge clock stop came 0.28 us after the return and its
link reset 0.32 us after it, while LED 1 lit 0.30 us after it. The link
testbench begins the start at the end of the 0.3 us that the specification
allows after `clock_running` rises, so the window is wider there:

```
clock stopped for 2 us, 210 ns after a loss
ERROR 43170 ns: expected header 16777207 admitted 1, got LOSS counter 0 admitted 0
ERROR 51470 ns: no event before the time-out
ERROR 52698 ns: link up at 43070 ns, before the gearing start after the clock's return ended
ERROR 52698 ns: 5 losses counted, 4 expected
clock stopped for 2 us, 420 ns after a loss
ERROR 90850 ns: expected record end crc 1 admitted 1, got LOSS crc 0 admitted 0
ERROR 95098 ns: link up at 90570 ns, before the gearing start after the clock's return ended
ERROR 95098 ns: 1 headers admitted before the gearing start after the clock's return ended
```

Early in the retraining the flush is still under way at the stop. It reopens
the FIFO's write side about 20 to 90 ns after the return, and the receiver
then trains from scratch in 470 to 500 ns. The start's link reset comes first,
340 ns after `clock_running` rises, which follows the return by 60 to 120 ns.
A stop of an idle, trained link is a loss that flushes in the same way, so
those stops pass too. In the one idle stop that we traced, the link reset came
about 150 ns before the receiver would have trained.

## Results

Stops are counted from LED 1 going dark at the top level and from the loss
event in the link testbench, which are a core clock apart.

| Stop of 2 us | `test-top-return` | `test-link-return` |
|---|---|---|
| 0, 70, 140 ns after the loss | pass | pass |
| 210, 280 ns | pass | fail: the sequence start was lost, one loss too many |
| 350 ns | fail: LED 1 lit 0.30 us after the return, `LINK_LOSSES` one too many, `LINK_STATUS` 0x7, frame packet 6 with 260 of 388 words wrong | fail as at 210 ns |
| 420, 490 ns | fail as at 350 ns, frame packets 7 and 8 wrong | fail: the sequence start was admitted before the start ended and then cut |
| idle link, 0 to 7 word clocks into a period | not run | pass |
| whole run | 339 checks, 17 errors, 1.13 ms simulated, 13.5 s | 202 checks, 23 errors, 174 us simulated, 2 s |

To see that the checks can pass, we ran each target once on an uncommitted
variant that holds the link word domain in reset from the detected stop:

- At the top level, a copy of the clock block that asserted the link reset
  while the synchronized `link_clock_running` was low, until step 2 of the
  start. `stop_in_retraining` passed all of its own checks: LED 1 lit
  1.7 us after every return, `LINK_STATUS` read 0x3 and all nine frame
  packets matched. `top-cases-planted` found the planted word in frame
  packet 8. The run still failed on eight errors of the port monitor
  `link reset asserted while the word clock runs`, which accepts a link
  reset only while `link_gearing_reset` is high. The specification (Resets,
  Assertion on a clock edge) also allows it while the word clock is stopped.
- In the link testbench, a clock-block model that also asserted the link
  reset at the detected stop: 204 checks, 0 errors.

On 3ca06d6 itself:

| Run | Result | Wall time |
|---|---|---|
| `test-link` | passed, 789 checks, as on cc4aa92 | 11 s |
| `test-top-cases`, four at a time | 21 of 21 passed | 118 s |
| `test-top` | both seeds passed, port digest 4e4ad4e7b14f343b | 19 s |
| `make test` with `test-link`, `test-link-return` and `test-top-return` | 1 passed, 2 known misses | 14 s |
| `top-cases-planted`, `stop_in_retraining` only | planted word not caught: packet 8 already has 266 wrong words, and the testbench prints eight per packet | 15 s |

The existing `gearing` case took 13.8 s for 1.05 ms in the same runs. Not run:
the whole of `make test`, `coverage`, `link-full`, `top-cases-planted` for
the other cases and the planted-fault targets. The port digest of `test-top`
was not compared with one from before the change.
