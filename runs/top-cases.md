# Top-level cases and host rate

All runs below were made on commit 2aef9e8 in clean clones.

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
