# Hand-off model runs

Tools: rumur v2025.02.02-1 (Debian package), cc 12.4.0 with `-O2 -mcx16`, 15 hardware threads. Place-and-route jobs shared the machine, and the load average reached 56 during some runs, so wall times vary by up to a factor of two. The runs were made on a working tree based on commit eeab3ee (development) and 5a8322f (final run), with `formal/murphi/`, `mk/murphi.mk` and `rtl/slice/emission_ctrl.sv` not yet committed.

## Final run

`make model`, 5 min 8 s wall in all (4 min 41 s in the run before it, with the same state counts).

| Run | States | Rules fired | Wall | Result |
|---|---|---|---|---|
| `handoff.m`, `PROGRESS=false` (every invariant and assertion, with commits) | 6,863,478 | 51,059,144 | 20 s | no error |
| `handoff.m`, `COMMITS=false` (liveness) | 1,316,199 | 8,333,395 | 34 s | no error |
| `accumulator.m` | 64,113 | 1,588,818 | 10 s | no error |
| `fifo_flush.m`, core side reads | 126 | 742 | 0 s | no error |
| `fifo_flush.m`, `CORE_WRITES=true` | 183 | 1,080 | 0 s | no error |

All 19 mutants in `formal/murphi/mutants.py` failed their named property, for example:

```
loss_releases_sram: 53 states, 129 rules fired, 0 s wall, exit 1, caught: invariant "SRAM written only by its owner" failed
sram_kept_at_close: 1319580 states, 8356119 rules fired, 110 s wall, exit 1, caught: liveness property "idle reached after an admitted sequence start" violated:
sram_returned_at_gather_end_deeper: 3810 states, 43664 rules fired, 0 s wall, exit 1, caught: Assertion failed: ...: pixel written into the buffer being pushed
core_side_not_held_at_far_reset: 69 states, 237 rules fired, 0 s wall, exit 1, caught: Assertion failed: ...: read of a stale or empty slot
```

## Message model: size

The first complete model sent every core-domain event as a message with its own in-flight state, and used a counter modulus of 8, four frame windows and frame numbers modulo 4. It ran out of time at 300 s with 326 million states explored and the queue still growing. Rotating counters, windows, numbers, configurations and buffer names to a fixed origin after every rule brought a run to its first (spurious) error at 40.9 million states. Further cuts each still timed out (114, 111 and 66 million states).

We then measured the factors on cut-down copies. Link loss multiplied the space by 60 (74,758 states without loss, 4,441,577 with it), because after a loss the open frame kept comparing against a counter that could restart anywhere. Closing the open frame at a loss, which is also decision 1 of `doc/handoff.rst`, brought that factor down to 13. With the moduli cut to the smallest that the rules cannot alias, the model passed at 11.5 million states in 288 s, of which 250 s was the liveness pass. Merging the two liveness properties into one gave 6.9 million states in 184 s (258 s under load). Splitting the run into invariants with commits and liveness without them gives two runs of about 30 s each. The split is exact, because no rule guard and no term of the liveness property reads commit or configuration state.

| Message model | States | Wall | Result |
|---|---|---|---|
| first complete model | > 326 M | 300 s | time-out |
| canonical form, moduli 6/3/4 | > 114 M | 300 s | time-out |
| events taken at once | > 66 M | 300 s | time-out |
| loss closes the frame | > 62 M | 300 s | time-out |
| moduli 4/2/2, two liveness properties | 11.5 M | 288 s | no error |
| one liveness property | 6.9 M | 184 s | no error |
| split: invariants / liveness | 6.9 M / 1.3 M | 20 s / 30 s | no error |

## Model artefacts

Three errors came from the model, not the design. With frame numbers modulo 4, the host's repeat check compared numbers four frames apart (`host sees a frame twice without a reset`, after 40.9 million states). A one-bit push serial replaced it. The ghost drop count wrapped after four drops (`dropped flag wrong`, 23.2 million states), so it got a separate "any dropped" bit. In the pipeline model the push read reused the write stage's local variable (`pushed pixel differs from its frame`, 4,216 states), and the frame renaming read an undefined field. A planted bug (`host_reset_fakes_push_done`) first went uncaught, because a frame lost without a trace broke no property. The assertion that a push finishes only after the host took its last word was added for it.

## Specification as first written

The boundary rule as first written (a sequence start opens a frame only if its counter differs from `F0`, and a loss does not close the frame) fails, as shown by mutant `boundary_as_first_written`. Each half alone passes the invariants: the `F0` condition alone at 8,009,754 states and no close at loss alone at 20,256,738 states. Liveness was not run on these two.

Returning the SRAM when the last quad leaves the gather units fails in the pipeline model. The shortest trace ends at the one-deep close queue. Without that assertion, the next trace shows the next frame's pixels written into the buffer being pushed.

## Flush handshake

The first handshake let the far side learn of a core reset only through its request synchronizer. It failed in both directions (312 and 85 states, `read of a stale or empty slot`): for two far clocks the far side used the core pointer from before the reset. The same trace showed that a far reset alone has the mirror problem. We rewrote the handshake so that a reset of either domain holds both sides asynchronously, and did not run the intermediate version. Mutants `far_side_not_held_at_core_reset` and `core_side_not_held_at_far_reset` now show both failures.

## Not checked

- The RTL of `emission_ctrl` is not compared with the models by any run. It passed a throwaway Icarus smoke run of H1, R1 and H2-like sequences, which is not committed. Its testbench is written separately from the specification.
- No liveness run covers the two halves of the first-written boundary rule.
- The limits of each model are listed in `doc/handoff.rst`.

## Frame close at the request

The emission controller now takes a frame's number and status words when the
close of the frame is requested, as the specification says, instead of when
its records in flight have retired. The hand-off model follows, with a new
assertion at every record outcome that the close was requested, and the mutant
`close_requested_at_retire` puts the old rule back. `make model` on commit
fbae5bd with these files added, 8 minutes 48 seconds wall:

| Run | States | Rules fired | Wall | Result |
|---|---|---|---|---|
| `handoff.m`, `PROGRESS=false` | 6,738,126 | 50,308,066 | 15 s | no error |
| `handoff.m`, `COMMITS=false` (liveness) | 1,283,223 | 8,245,442 | 32 s | no error |

All 29 mutants failed their named property, the new one on its own assertion:

```
close_requested_at_retire: 114 states, 323 rules fired, 0 s wall, exit 1, caught: Assertion failed: ...: close not requested at the outcome of the last record
```

## Loss declared by a failed record

A landed record that fails its CRC may now declare the loss, and the loss
then follows before any other link event. The ghost status takes the loss
from the rules instead of copying the tracker's `next_loss`, which had let a
loss put on the wrong frame pass the status check. The runs were made on
the tree of 197c936 without the clock-stop hold (a branch from cc4aa92) with
`formal/murphi/check.py` copied outside the tree and
its thread count set to 4 (rumur `--threads 4`, also for `sram_kept_at_close`,
which the table runs on every thread), so the wall times are not comparable
with the runs above.

| Run | States before (cc4aa92) | States after | Wall after | Result |
|---|---|---|---|---|
| `handoff.m`, `PROGRESS=false` | 6,738,126 | 6,741,102 | 48 s | no error |
| `handoff.m`, `COMMITS=false` (liveness) | 1,283,223 | 1,284,711 | 34 s | no error |

All 51 mutants failed their named property, in 8 minutes 25 seconds. The two
new ones are the controller as it was and a flagged loss that flags the next
frame too:

```
declared_loss_to_next_frame: 118 states, 330 rules fired, 0 s wall, exit 1, caught: Assertion failed: ...: status flags differ from the link events
declared_loss_flags_next_frame: 34415 states, 137507 rules fired, 0 s wall, exit 1, caught: Assertion failed: ...: status flags differ from the link events
```

`accumulator.m`, `fifo_flush.m` and the models of the built crossings did not
change and were not run again.

`make model` was run whole on ebf884a, the tree with the declared-loss rule
and the clock-stop hold: every model and setting passes, and all 51 mutants
of the table are caught, in 20 minutes 28 seconds of wall time with rumur on
every thread.
