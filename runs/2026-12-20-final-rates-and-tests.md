# Rates and long top-level tests after the image timing work

The image timing work added register stages to the scheduler, the storage
side and the dispatcher, so the rate runs and the long top-level tests were
repeated on an export of 91dd41b (Verilator 5.046).

## Rates

`make rate-2k4k`, `make rate-packages` and `make rate-16k`, one after the
other. Every run passed, and the flipped expect byte of `rate-2k4k` failed
as it must (`chunk 33 byte 1230: window 55, model aa`).

| Set | Lanes alone | With storage | Storage side |
|---|---|---|---|
| 16 KB chunks | 466.7 MB/s | 513.0 MB/s | 475.1 MB/s |
| 2 to 4 KB chunks | 522.0 MB/s | 472.4 MB/s | 462.6 MB/s |
| mixed packages | 469.9 MB/s | 415.0 MB/s | 407.9 MB/s |
| slow chunk among fast ones | passes, never stops | passes, never stops | |

```
RATE aggregate 5.249 bytes/cycle, 472.4 MB/s at 90 MHz, target 4.44 bytes/cycle (400 MB/s), 118.1 % of target
RATE storage side: 5.140 bytes/cycle, 462.6 MB/s from load issue to the next load issue of each device
RESULT PASS checks=467348
```

The figures match those of d6264e1 and d7cc519 within 1.5%. `make rate-1k`
was still running when this record was written.

## Long top-level tests

`python3 tb/run_tests.py top_control_counters top_flash_power_erase
top_storage_faults top_loss_interval top_release_at_chunk_end
top_emmc_reset_read top_board_reset top_emmc_reset --jobs 4`: 8 passed,
0 failed. The rest of the full group was not run on this commit.

## Line coverage

`python3 tb/run_tests.py --short --simulator verilator --coverage --jobs 12`
and `python3 tools/coverage_report.py --require 90` on the same export: the
42 Verilator tests of the short group passed and cover 94.4% of the image's
lines (the full group added no line at 83dadf1, record *Line coverage of
the test group*, and was not run here).

| Unit | Lines | Covered | Coverage |
|---|---|---|---|
| top | 44 | 44 | 100.0% |
| lane | 1,133 | 1,114 | 98.3% |
| emmc | 1,141 | 1,007 | 88.3% |
| sched | 220 | 219 | 99.5% |
| link | 853 | 797 | 93.4% |
| ctrl | 516 | 503 | 97.5% |
| common | 205 | 197 | 96.1% |
| total | 4,112 | 3,881 | 94.4% |

The eMMC side stays below 90%, with its misses in bring-up, calibration and
recovery failures, as in the earlier record.
