# Loss declared by a frame's last record

The runs were made on a branch from cc4aa92 that held only this change, whose
commits are 8313fd5 (new testbench, controller of cc4aa92), 289b1b7 (the
mend), 197c936 (hand-off model) and 4ad971a (documents) in the history. There
the trees also carry the clock-stop hold (f5fdd84), which the runs below did
not have. The failing run of the emission testbench was made on the first of
them, the emission and link runs on the second, repeated on the fourth with
the same results, and the top-level, reset, four-state and model runs on the
third. The RTL is the same in the last three.

## Cause

The receiver sends a loss declared by a failed record (the second CRC failure
in a row, or a cut by a header pattern as the second failure) in that record's
end entry. The bridge ends the record and declares the loss one clock later.
When the record was its frame's last, its CRC failure requested the frame's
close at the landing, so the controller found no open frame at the loss and
set the link-loss flag of the next frame opened. With three sources per frame
and records 1 and 2 of frame 1 failing, the new unit case reported:

```
ERROR cycle 17851, loss declared by a failed record: status number 1 mask 0001 flags 000010 ..., expected number 1 mask 0001 flags 000110 ...
ERROR cycle 17904, loss declared by a failed record: status number 2 mask 0000 flags 010101 ..., expected number 2 mask 0000 flags 010001 ...
```

## Fix

The bridge reports with `record_done` whether the end entry declared the loss
(`record_loss`). The controller takes it with the landing: a failed admitted
record that declared the loss sets the CRC and link-loss flags of its frame
before the close test and marks the loss that follows as flagged. That loss
closes the frame only if it is still open and never sets the flag of the next
frame. A refused last record that declares a loss is unchanged, because its
frame's close was requested at the refusal and `landed_valid` is raised only
for admitted records. `loss_taken`, the loss event, `LINK_LOSSES` and the
flush are as before.

## Results

| Run | Before | After |
|---|---|---|
| `make test-emission` (seed 1, 6,000 random headers) | 15 errors in 2 cases: the new case (frames 1 and 2) and 11 frames of the random run | pass, 870,755 clocks, 1,075 pushes |
| emission testbench, seeds 2 to 9, 20,000 random headers each | | all pass, 46 to 68 declared losses by a last record per seed |
| `make emission-planted` | | 19 of 19 caught, two of them new (3 min 25 s) |
| `make test-link` | | 789 checks, 0 errors |
| `make link-planted` | | 16 of 16 caught, one of them new (10 min) |
| `make lint`, `lint-link`, `lint-emission`, `test-link-x` | | pass |
| `make test-top-cases` | | 21 of 21 pass (2 min 20 s, four cases at a time) |
| `make test-top` | port digest 4e4ad4e7b14f343b on cc4aa92 | both seeds pass, 268 checks, the same digest |
| `make reset-check` | 1,756 registers with a reset | 1,758, none sampling an asynchronous clear, 3 lines waived |
| `make fourstate` | | pass, 8 checks, both planted unknowns caught |
| `handoff.m` and mutants | | see `runs/murphi.md` |

Every run used at most four cores (`taskset`), and the top-level cases ran
four at a time with `TOP_CASES` set.

## Not run or not covered

- No top-level case has a frame whose last record declares the loss, and the
  top-level model still gives that loss to the next frame. `test-top-cases`
  passes because no case reaches it.
- `make test`, `make model` as a whole, `make coverage`, `make test-top-skew`,
  `make link-timing` and the full-size runs were not run. The new register in
  the bridge and the new field in the controller have no timing figures.
- The interface row on a loss and a landing in the same clock was checked
  against the bridge RTL by reading only. No test places a loss in the clock
  in which the bridge would read a record's end entry.
