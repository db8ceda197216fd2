# Top-level cases and host rate

The runs below were made on commit 2aef9e8 in clean clones, and those of the
last section on commit 620b4ce.

## Cases

`make test-top-cases` runs the eleven scenarios of `doc/test_plan.rst`
("Top-level cases") side by side on the short sizes, each against the model's
frame packets and counters. All eleven passed:

```
link_reset: passed        slips_low: passed         waiting_header: passed
core_reset: passed        slips_middle: passed      handoff: passed
memory_reset: passed      slips_high: passed        long_emission: passed
host_reset: passed        clock_stop: passed
```

Two of them had failed on the RTL before this commit. In `core_reset` the host
bridge read command words while the core was in reset. In `waiting_header`
(hand-off case F2) a header waiting for the SRAM was flushed at a loss
without a refusal, and the emission controller kept the frame open for flags
until its records in flight retired, where the specification takes the
status words at the close request. Both were fixed in the RTL, with unit
cases that failed first. `make top-cases-planted` flips one expected word in
the last packet of each scenario, and each scenario must report it.

## Host at 20 MB/s

`make top-host-rate` (14 minutes 30 seconds with its build) runs eight
full-size frames of the committed sequence into the USB bridge model draining
20 MB/s, with a 20 ms host stall before the last frames:

```
15567.445 us: frame 0, mask ffff, flags 000000, dropped 0, config 1, counter fffe
23566.645 us: frame 1, mask ffff, flags 000000, dropped 0, config 1, counter 000e
31565.845 us: frame 2, mask ffff, flags 000000, dropped 0, config 1, counter 001e
39565.045 us: frame 3, mask ffff, flags 000000, dropped 0, config 1, counter 002e
78894.605 us: frame 7, mask ffff, flags 001011, dropped 2, config 1, counter 006e
78898.897 us: DROPPED = 2 (00000002)
top_tb: 203 checks, 0 errors, 6 frame packets checked, port digest e0b1f52d53225f15
```

Frames reach the host every 8.0 ms (125 frames per second) with nothing
dropped. The stall drops two frames, and the next delivered frame carries the
dropped flag and count with the flags of the frames dropped before it.
`WORST_CYCLES` reads 12,934.

## Full frame

`make top-full` passed again on the same commit: 36,869 of 36,869 words
equal to the model, 17,303 checks, `WORST_CYCLES` 12,934.

## Three more cases and one that fails

Commit 620b4ce adds `slip_in_record` (12-bit slips at four points of a record
whose samples read late as a valid sequence-start header), `fifo_depth` (F3:
a header held 11.7 us for the SRAM with the link-to-core FIFO nearly full,
then admitted) and `taken_report` (H6, steps 1 to 3: a core reset while the
last two words of a frame wait at the USB bridge). `make test` in a clean
clone ran all fourteen cases of `test-top-cases` to a pass, and
`top-cases-planted` caught the flipped word in each.

The same slip six bits into a period (`slip_in_record_early`) fails:

```
slip_in_record_early: FAILED
  ERROR 563.270 us: step 1035: ILLEGAL_PERIODS reads 00000003, expected 00000002 under mask ffffffff
```

A period of 24 ones followed by a header pattern where a sample is due is
two illegal periods in a row by the specification's rules, so the loss should
follow at once. The link receiver counts only patterns that are neither the
normal nor the header pattern in its run of illegal periods
(`rtl/slice/link_rx.sv` near lines 253 and 273), so the loss comes a period
later through the rule of two failed records. The frame packets still match
the model. The case runs in CI as `test-top-cases-open`, a listed known miss.

F3 in `tests/cases/handoff_cases.md` names a wait of 12.7 us; the
specification allows either outcome between 12 and 12.8 us, so the case
holds the header for 11 to 12 us, where it must be admitted.

## Late loss after an early slip, fixed

The link receiver judged a period illegal for its run of illegal periods only
when it showed neither the normal nor the header pattern, while its
`ILLEGAL_PERIODS` count already counted a header pattern where a sample is
due. Both now take one judgement per period (`period_illegal` in
`rtl/slice/link_rx.sv`): a header pattern is illegal unless the receiver is
between records. The specification's legal-period rule now also says that
such a header still ends the record in flight unless it is the second illegal
period in a row.

The link testbench got the same slip as `slip_early_in_record` (12 bits, six
bits into sample period 21 of a 64-sample record) before the fix, and a
planted fault that restores the old judgement.

| Run | Before the fix | After |
|---|---|---|
| `test-link` | 2 errors: a record end before the loss, 3 illegal periods | pass, 331 checks |
| `slip_in_record_early` | `ILLEGAL_PERIODS` reads 3, expected 2 | pass, now in `test-top-cases` |
| `test-top-cases` | 14 of 14, one listed miss | 15 of 15 |
| `link-planted`, `top-cases-planted` | | 10 of 10 and 15 of 15 caught |
| `link-full` (every slip of 1 to 23 bits) | | pass, 471 checks |

`test-top-cases-open` and the Makefile's listed miss are gone. At seed 1 out of
context the receiver takes 4 more LUTs, and its clocks reach 143.1 MHz (word)
and 102.5 MHz (core).

## Six cases of open faults

Commits ba3fb78 to 4884c0b add six scenarios, each written from the
specification for a fault of the present RTL. The runs below were made on
4884c0b, whose RTL is that of 4425662, and each new scenario failed there as
expected. They are in `TOP_CASES`, so `test-top-cases` fails until the RTL is
mended.

| Scenario | Checks | On 4884c0b |
|---|---|---|
| `refused_behind_waiting` | one source per frame, 8 lines by 40 depths. b0 follows a0 at once, waits more than 12.8 us and is refused, so its frame is dropped at once while a0's frame waits. Every pixel of a0's frame and of the next frame | frame packet 1: 505 of 644 words differ (zero pixels) |
| `loss_behind_waiting` | record 1 and the next sequence-start header back to back, then two illegal periods. The loss refuses the waiting header while record 1 is beamformed | frame packet 1: 267 of 388 words differ (zero pixels) |
| `back_to_back` | twelve records of 40 samples 2.1 us apart on 8 lines by 112 depths. Records 0 and 5 admitted, ten refused, no loss | `LINK_LOSSES` 1, `REFUSED` 5 for 10, frame word 1 0x00050001 for 0x00010021 |
| `crc_loss` | the second of two failing records declares the loss, after a landed record and after one refused for its length. `CRC_ERRORS` after each loss | `CRC_ERRORS` 1 for 2, then 1 for 3, frame word 1 0x00040000 for 0x00060000 |
| `double_close` | one refused header closes the open frame and its own, with the host draining and behind a held push. `FRAMES` and `DROPPED` after each | `FRAMES` 2 for 3, then 5 for 7, `DROPPED` 2 for 3 |
| `gearing` | 1.5 us clock stops with the link idle, landing, beamforming, training after a link restart, and lost with its flush waiting. A gearing start after each return, then the next sequence start lands with no register write | 5 of 5: no gearing start within 10 us of the clock's return |

The gearing step of the testbench watches the stop and reset at the ports of
`link_phy`. It requires the reset to be released after the clock came back
while the stop is asserted, and the stop to be released after the reset,
within 10 us. The specification bounds only the training time, so the 10 us
is ours. The transmitter model cannot send a runt pulse, so the case shows a
missing start, not the upset divider that a runt can cause on the device.

In `back_to_back` each header's outcome depends on when the SRAM returns.
Emission 0 took 986 core clocks (19.7 us) and began once record 0 had landed,
2.1 us after its header, so the release came about 21.9 us after header 0
arrived. That is 0.7 us after header 4's 12.8 us limit and 0.6 us before
header 5 reached 12 us. The case itself fails if the emission leaves 19.05 to
20.35 us. The record starts 160 samples late, because most delays fall
outside a record of 40 samples.

Where the specification is silent, a record whose CRC failure declares the
loss is counted in `CRC_ERRORS`, and its frame gets both the CRC and the
link-loss flag, as for a landing and a loss in the same clock. The model
needed no change. A frame dropped at once behind a waiting frame is given to
its frame sequencer as a close that meets a running push.

| Run | Result on 4884c0b |
|---|---|
| `test-top` | both seeds passed, port digest 0719de25eb4d1e65 as before |
| `top-planted` | planted word caught |
| `test-top-cases` | 15 of 21 passed, the six above failed |
| `top-cases-planted`, the six new cases | planted word caught in each |

`test-top-cases` starts every case at once. We ran it in groups of three by
setting `TOP_CASES`, which took 3 minutes 17 seconds for all 21. A new case
takes 7 to 19 seconds of wall time for 0.47 to 1.24 ms of simulated time.

## Skew between link pairs

Commit 7a8838e adds eight scenarios with a skew between the link pairs, run by
`make test-top-skew` (in CI). The transmitter model delays each pair by its
own skew from time zero, so the link trains under it, and three frames of two
records follow. After each frame the testbench reads `CRC_ERRORS`, `REFUSED`
and `EMISSIONS`, then compares the frame packet with the model. Every record
must be admitted and beamformed, because the pairs differ by less than a bit.
All runs below were made on 7a8838e with the top testbench built from scratch.

| Scenario | Skew (positive late) | On 7a8838e | Simulated, wall time |
|---|---|---|---|
| `skew_spread_1` | ±0.94 ns at random, frame pair early | failed: header misread, `CRC_ERRORS` 3, `LINK_LOSSES` 3, `FRAMES` 6 for 3, no emission | 524 us, 10.6 s |
| `skew_spread_2` | the same, another draw, frame pair early | failed: `REFUSED` 2 after the first frame, header a5029004 for a5020184, no second packet within 281 us | 605 us, 11.2 s |
| `skew_spread_3` | the same, frame pair early | failed as `skew_spread_2` | 605 us, 10.3 s |
| `skew_spread_4` | the same, frame pair early | failed: `REFUSED` 6, `LINK_LOSSES` 3, `DROPPED` 3, no emission | 4.8 ms, 68.2 s |
| `skew_spread_5` | the same, frame pair late | failed: `CRC_ERRORS` 3, `LINK_LOSSES` 3, no emission | 524 us, 8.3 s |
| `skew_one_late` | data pair 5 at +1.0 ns | failed: `CRC_ERRORS` 3, `LINK_LOSSES` 3, no emission | 524 us, 6.7 s |
| `skew_one_early` | data pair 2 at −0.9 ns | passed, 222 checks | 560 us, 8.1 s |
| `skew_within` | within ±0.52 ns at random | passed, 222 checks | 560 us, 9.6 s |

The first lines of `skew_one_late`:

```
ERROR 318.635 us: frame packet 0: 262 of 388 words differ from the model
ERROR 323.117 us: step 1016: CRC_ERRORS reads 00000001, expected 00000000 under mask ffffffff
ERROR 323.917 us: step 1018: EMISSIONS reads 00000000, expected 00000002 under mask ffffffff
```

`make test-top-skew` took 1 minute 35 seconds of wall time for the eight
runs, three at a time, after a build of 52 seconds. `test-top` passed on both
seeds with port digest 0719de25eb4d1e65, as before, because without skew the
lines reach the pins directly. `lint-link` and `test-link` passed.

The failures follow from the cell models. `DELAYF` runs in `ECLK_CENTERED`
mode, which the model takes as 11 taps of 25 ps (0.275 ns) on every pair,
while `ILVDS`, `ECLKSYNCB`, `CLKDIVF` and `IDDRX2F` put no delay on the clock
path and `IDDRX2F` has no setup or hold window. Each edge of the edge clock
therefore samples a pair 0.275 ns ahead of the middle of its bit, and a pair
later than 1.042 − 0.275 = 0.767 ns is read one bit late. The delay taps are
never moved (`rtl/slice/slice_top.sv` ties their controls). Single runs of
the same scenario outside the target, with pair 5 alone at +0.75, +0.79 and
−1.0 ns, passed, failed and passed. A 1 ps skew on pair 0 gave the same port
digest (0155a1548d5106c3) as the same scenario without skew. Pair 0 at +1.1 ns
with the frame pair at −1.0 ns stopped the run (`pair skews span 2.100 ns,
more than a bit`), and a skew step placed after the head of a script failed
the run at that step.

What was not checked:

- The tap size, the `ECLK_CENTERED` preset, the missing clock insertion
  delay and the missing sampling window have not been compared with the
  vendor's models or data sheet. The margins seen here are those of an ideal
  sampler.
- The draws put the frame pair early in four of five cases.
- In `skew_one_late` `CRC_ERRORS` and `LINK_LOSSES` both rise by one a
  frame, so the record whose CRC failure declares the loss is not counted.
  `crc_loss` shows the same fault.
- `top-cases-planted` does not cover the new scenarios.

## Declared losses and clock returns

`make test` was run on ebf884a, which adds `crc_loss_last` to the cases,
`stop_in_retraining` as `test-top-return`, the controller's rule for a loss
that a frame's last record declares, and the bridge's hold from a detected
clock stop to the gearing start after the return. Both new scenarios failed
before their mends (`runs/declared-loss.md`, `runs/clock-return.md`).

| Target | Result | Wall time |
|---|---|---|
| `test-top-cases` | 22 of 22 passed | 42 s after the build |
| `test-top-return` | passed, 8 stops | 15 s |
| `test-top` | passed | 29 s |
| `test-link`, `test-link-return` | passed, 789 and 204 checks | 10 s and 2 s |
| whole `make test` | 41 passed, 0 failed, 1 listed miss (`test-top-skew-beyond`) | |

A `make test` on 289b1b7, before the lock of 2a6d67f, failed `test-link` at
the link stage of its Verilator build, because `test-link-return` rebuilt the
same object folder beside it.
