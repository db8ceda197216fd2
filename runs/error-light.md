# Error light (LED 7)

LED 7 is lit for 2^23 core clocks (168 ms) after any refusal, CRC error, link
loss or dropped frame (`doc/interface.rst`, LED table). The runs below check
it at the ports on the RTL and on one planted fault: a copy of `slice_top`
whose countdown runs when the count is zero instead of when it is not (line
693, `!=` flipped to `==`), which lights LED 7 one clock after the core reset
and never lets it go dark.

The runs below were made on commit bf50548, whose RTL is that of f15f134, on
this machine, side by side with each other and, for part of the time, with
`make test`.

## Dark before the first error (`make test-top`, in CI)

The short scenario now requires LED 7 dark after its two clean frames, at
step 1014, under the mask of the end check (LEDs 0, 1, 2, 4, 5, 7). Both seeds
pass on the RTL (269 checks each). On a copy with the fault above both seeds
fail at that step and nowhere else:

```
ERROR 435.557 us: step 1014: leds 11000111, expected 00000111 under mask 10110111
top_tb: 269 checks, 1 errors, 10 frame packets checked, port digest d9ade44268d3173e
top_tb FAILED
```

The same fault is row 6 of `tests/cases/mutations.csv` (status `reported`),
so `test-planted` plants it on every CI run and requires `test-top` to fail.

## Lit for 2^23 core clocks (`make top-error-light`, outside CI)

The `error_light` scenario sends one clean frame, checks LED 7 dark, sends a
frame whose last record announces one sample more than the record length
register and is refused, checks LED 7 lit, then waits for it to go dark and
requires the time from its last rise to its fall to be 2^23 core clocks
(167,772,160 ns) to within half a clock (10 ns). It ends with LED 7 dark and
every counter read against the model. On the RTL:

```
168149.207 us: LED 7 lit from 376.640 us to 168148.800 us, 167772160.000 ns
168150.407 us: REFUSED = 1 (00000001)
168150.807 us: CRC_ERRORS = 0 (00000000)
168151.207 us: LINK_LOSSES = 0 (00000000)
168151.607 us: DROPPED = 0 (00000000)
top_tb: 185 checks, 0 errors, 2 frame packets checked, port digest ceaca6c3d58abdac
top_tb PASSED
- Verilator: $finish at 168ms; walltime 3323.623 s; speed 51.063 us/s
```

The counters show the refusal as the only event that lights LED 7, so the
lit time is the length of one light. The run took 55 minutes 48 seconds with
the build at Verilator's default level, which is why it is in `make full` and
not in CI.

Two bad inputs, each run once:

- The RTL copy with the fault above fails three checks: LED 7 lit before the
  first error (step 1007), never dark within the wait (step 1015), and lit at
  the end (step 1016).

  ```
  ERROR 335.717 us: step 1007: leds 11001111, expected 00000111 under mask 10110111
  ERROR 169189.207 us: step 1015: LED 7 lit at 5.320 us, dark at 0.000 us, lit now; expected dark within 168772 us and lit for 167772160 ns
  ERROR 169189.207 us: step 1016: leds 11000111, expected 00000111 under mask 10110111
  top_tb FAILED
  ```

  The "dark at 0.000 us" is the testbench's record of a fall at time zero,
  before the board reset; the light never went dark after it lit.

- A scratch copy of the stimulus expecting one core clock more
  (167,772,180 ns) on the RTL fails the length check alone:

  ```
  ERROR 168149.207 us: step 1015: LED 7 lit at 376.640 us, dark at 168148.800 us, dark now; expected dark within 168772 us and lit for 167772180 ns
  top_tb: 185 checks, 1 errors, 2 frame packets checked, port digest ceaca6c3d58abdac
  top_tb FAILED
  ```

## Not run

The length was measured after a refusal only. No run measures it after a
CRC error, a link loss or a dropped frame, or checks that a second event
while the light is lit starts the 2^23 clocks again. A core reset clears the
count; no check looks at LED 7 across a core reset.
