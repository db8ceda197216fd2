# Line coverage of the RTL

`make coverage` builds every CI testbench that Verilator compiles with
`--coverage-line`, runs the CI tests as they are, merges the coverage files of
every run with `verilator_coverage` and counts the lines of `rtl/slice`,
`rtl/wrappers` and `fpga`. `scripts/coverage_verilator.sh` stands in for
`verilator` on `PATH` during the tests, and `scripts/coverage_report.py`
makes the report. The run below is on a clean export of commit 6727116 with
the release files added (12 CI tests, 20 testbenches, 159 runs), and took
12 minutes with one test at a time.

```
159 runs, 154 coverage files merged
Total                                2878   2970   96.9%
PASS, total 96.9% against the goal of 90%
```

The goal is 90 % of the lines, and the total is 96.9 %. No line is excluded.
An earlier run on e87f283 with the uncommitted edits then in the checkout gave
97.0 % (2,931 of 3,023).

## Files below the goal

| File | Lines hit | Share | Reason |
|---|---|---|---|
| `rtl/slice/sched_engine.sv` | 212 of 259 | 81.9 % | The 47 lines never hit are the `return` lines of the two microcode functions. |
| `rtl/slice/emission_ctrl.sv` | 130 of 150 | 86.7 % | The 20 lines are in branches of the controller functions that end with `return`. |

Verilator 5.046 does not count a line that returns from a function. A small
test module showed its `return` lines at zero while they ran, and in
`emission_ctrl.sv` the lines ahead of such a `return` in the same branch read
zero as well. The microcode lines run in
every line setup, which `test-sched` checks against the model, and the
`crc_ok` branch of `take_landed` starts every emission. Whether the rarer
branches of `request_close` run cannot be read from this report.

## Other lines never hit

- Default branches of state machines whose every state is listed: `cdc_fifo.sv`
  99 to 102, `host_bridge.sv` 184, 392 and 484, `plane_acc.sv` 258 and 259,
  `sched_preset.sv` 101, `sdram_ctrl.sv` 631 and `speed_bridge.sv` 250. They
  cannot run from reset, but they stay counted.
- The host bridge ends a frame packet when the frame FIFO is flushed during
  its status words or header (`host_bridge.sv` 335, 336, 343 and 344), and
  issues a request from the command state (159, 160). No CI test flushes the
  frame FIFO in those states.
- The link receiver leaves `CONFIRM` on a bad period (`link_rx.sv` 136 to 138),
  the speed bridge discards a record word seen while idle and refuses a record
  of the wrong length after the wait (`speed_bridge.sv` 189 and 194).
- A ring capture wraps the SDRAM (`trace_cap.sv` 250) only in `trace-full`.
- A domain reset request from the host (`clk_rst.sv` 141) is not made in the
  top-level CI test at this commit.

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
