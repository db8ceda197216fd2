# Line coverage of the RTL

`make coverage` builds every CI testbench that Verilator compiles with
`--coverage-line`, runs the CI tests as they are, merges the coverage files of
every run with `verilator_coverage` and counts the lines of `rtl/slice`,
`rtl/wrappers` and `fpga`. `scripts/coverage_verilator.sh` stands in for
`verilator` on `PATH` during the tests, and `scripts/coverage_report.py`
makes the report. The run below is on a clean clone of commit fe01242 with the fix of the
`coverage-checks` path below (12 CI tests, 20 testbenches, 170 runs), and
took 6 minutes with three tests at a time.

```
170 runs, 165 coverage files merged
Total                                2878   2987   96.4%
PASS, total 96.4% against the goal of 90%
```

The goal is 90 % of the lines, and the total is 96.4 %. No line is excluded.
Earlier runs, before the area cuts and the bridge fixes, gave 97.0 % and
96.9 %.

## Files below the goal

| File | Lines hit | Share | Reason |
|---|---|---|---|
| `rtl/slice/line_setup.sv` | 101 of 129 | 78.3 % | The 28 lines never hit are the `return` lines of its microcode function. |
| `rtl/slice/sched_engine.sv` | 250 of 297 | 84.2 % | The 47 lines never hit are the `return` lines of its two microcode functions. |

Verilator 5.046 does not count a line that returns from a function. A small
test module showed its `return` lines at zero while they ran. The microcode
runs in every line setup, which `test-sched` checks against the model.

## Other lines never hit

- `return` lines of the emission controller's functions (`emission_ctrl.sv`
  146, 170 to 175, 184, 246, 269, 270 and 278), read as zero for the same
  reason. Whether the rarer branches behind them run cannot be read from the
  report.
- Default branches of state machines whose every state is listed:
  `cdc_fifo.sv` 100 to 103, `host_bridge.sv` 206, 414 and 508,
  `plane_acc.sv` 259 and 260, `sched_preset.sv` 102, `sdram_ctrl.sv` 632 and
  `speed_bridge.sv` 257. They cannot run from reset, but they stay counted.
- The host bridge ends a frame packet when the frame FIFO is flushed during
  its status words or header (`host_bridge.sv` 357, 358, 365 and 366), and
  issues a request from the command state (179, 180). No CI test flushes the
  frame FIFO in those states.
- The link receiver leaves `CONFIRM` on a bad period (`link_rx.sv` 137 to
  139), and the speed bridge discards a record word seen while idle
  (`speed_bridge.sv` 191).
- A ring capture wraps the SDRAM (`trace_cap.sv` 251) only in `trace-full`.

## Files without any coverage point

Verilator counts lines of procedural code in modules only, so four files
never have a point and are listed in `mk/release.mk`: `beamformer.sv` and
`fpga/top.sv` (instances, generate blocks and continuous assignments),
`fpga/link_phy.sv` (cells and continuous assignments) and `slice_pkg.sv`,
whose one function is not instrumented in a package. The report fails if a
listed file gains a point. Continuous assignments elsewhere are not counted
either, so the figure covers procedural lines only.

## Bad inputs

`coverage-checks` runs the report on three bad inputs, and each fails:

| Input | Message |
|---|---|
| Run list without the lane testbench | `no passing run with coverage of lane/obj/lane_tb` |
| Coverage files without `pixel_lane.sv` | `no coverage point in rtl/slice/pixel_lane.sv` |
| Line 100 of a top-level coverage file corrupted | `corrupt.dat:100: unparsed line` |

Runs that are meant to fail (the corrupted vectors of `test-delay-checks`)
exit through `$fatal` without writing coverage, and the report lists them.
A test that fails stops the target before the report.

The second check failed to fail at first: the run list names the coverage
files by their full path, which the check's edit did not match, so the
report read the original files and passed. The check now edits the resolved
path and requires the edited list to differ.

An earlier run of the target stopped with `Cannot fork`: `test-top` and
`test-top-cases` share one testbench build, and the second build call wrapped
the run script again, so it called itself. The wrapper now leaves an
existing run script alone.

## After the walker change

`make coverage` on 6798966, in its own build folder, 8 minutes 30 seconds:
96.4 % of 2,870 lines, the same share as before although the walkers, the
lanes and the delay generator's buffers were rewritten. The files below 90 %
are the same two, for the same reason.

```
Total                                2766   2870   96.4%
PASS, total 96.4% against the goal of 90%
```

## After the fault mends of the link, frame and reset paths

`make coverage` on c3bd507 ran every CI test with coverage and then stopped,
because two new testbench builds (`link/cells/link_cells_tb` and
`infra/handshake_drop/tb`) were not in the list of expected benches. With
both listed, the report of those same runs reads 96.4 % of 2,925 lines, and
the two files below 90 % are still `line_setup.sv` (79.1 %) and
`sched_engine.sv` (84.2 %), for the reason given above.

```
Total                                2820   2925   96.4%
PASS, total 96.4% against the goal of 90%
```

## After the declared-loss rule and the clock-stop hold

`make coverage` on ebf884a stopped: the coverage build of the link testbench
failed in the assembler (`symbol ... is already defined`), because the
transmitter model's tasks, inlined at every call, put about 90,000 branch
lambdas into the testbench's initial block. With the model left out of the
instrumentation (c34973c) the build holds 248 of them, every CI test with
coverage passes, including `test-link-return` and `test-top-return`, and
the report reads as before. The checks that a missing testbench, a missing
unit and a corrupted line fail the report passed. Wall time 8 minutes
51 seconds.

```
Total                                2825   2930   96.4%
PASS, total 96.4% against the goal of 90%
```

`make coverage` on 53ff125 (the registered full flag of the crossing FIFO
and the registered done events) gives the same total, with 2,947 lines
counted:

```
Total                                2842   2947   96.4%
PASS, total 96.4% against the goal of 90%
```
