# Line coverage of the full group on the final image

`make coverage BUILD=../cov JOBS=5` in a clone of e48acb2, whose RTL is the
final image's (record *Full test group, rates, gate-level smoke test and
protocol models on the final image*). It runs every Verilator test of the
list with line coverage (95 tests; the eleven Icarus tests are not
instrumented) and reports per unit. It took 101 min 21 s beside place and
route and the rate runs.

    FAIL top_loss_interval (... link dropped 3004 sys cycles after the last message, expected 3000 + 3 ...)
    94 passed, 1 failed
    PASS coverage (97.2% of 4176 lines)

`top_loss_interval` failed on the expectation that was one cycle short at
that commit and was corrected in the next commits; its lines were counted
all the same, as the run reached its end. The target exits non-zero because
of that test, not because of the figure.

| Unit | Files | Lines | Covered | Coverage |
|---|---|---|---|---|
| top | 2 | 44 | 44 | 100.0% |
| lane | 16 | 1,135 | 1,116 | 98.3% |
| emmc | 7 | 1,149 | 1,124 | 97.8% |
| sched | 2 | 240 | 240 | 100.0% |
| link | 6 | 877 | 821 | 93.6% |
| ctrl | 9 | 516 | 509 | 98.6% |
| common | 11 | 215 | 207 | 96.3% |
| total | 53 | 4,176 | 4,061 | 97.2% |

Against the short group at 91dd41b (94.4%, eMMC 88.3%, record *Rates and
long top-level tests after the image timing work*) the eMMC side gained
the storage bench's fourteen recovery tests and `storage_probe_stall`.

## Uncovered lines by cause

| Cause | top | lane | emmc | sched | link | ctrl | common | total |
|---|---|---|---|---|---|---|---|---|
| simulation models of hard primitives | 0 | 0 | 0 | 0 | 0 | 0 | 8 | 8 |
| reset branches | 0 | 0 | 0 | 0 | 0 | 1 | 0 | 1 |
| error, timeout and recovery paths | 0 | 5 | 11 | 0 | 4 | 3 | 0 | 23 |
| default arms of case statements | 0 | 4 | 11 | 0 | 0 | 0 | 0 | 15 |
| functions that run only at elaboration, or never | 0 | 0 | 2 | 0 | 28 | 0 | 0 | 30 |
| functional lines no test reaches | 0 | 10 | 1 | 0 | 24 | 3 | 0 | 38 |

The largest functional blocks no test reaches:

```
8  rtl/link/link_dispatcher.sv:731-738  if (flush)             the flush input is tied low at the top level
7  rtl/link/link_receiver.sv:290-296    TRAIN_CONFIRM failure   a marker that does not hold through the slot
6  rtl/link/link_receiver.sv:244-249    if (best_empty)         centring with no passing tap on a pair
4  rtl/lane/chunk_parser.sv:297-300     DESCRIPTOR_HEAD
3  rtl/ctrl/control.sv:309-311          ADDRESS_CALIBRATE
```

The receiver's two training retries need a line model that breaks the
marker or leaves a pair with no passing tap, which the SoC link model does
not do. Verilator counts no continuous assignment, so each figure is an
upper bound on the lines that ran; the five lines of the eMMC host's
`result_error` are counted as missed although the storage tests return
each of its codes (record *Storage recovery tests*).
