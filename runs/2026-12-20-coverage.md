# Line coverage of the test group

The release needs 90% of the RTL's lines covered by the testbench. We ran
every Verilator test of `tb/tests.list` with line coverage on a clean
export of 83dadf1 (`git archive`), then `tools/coverage_report.py` of
f0c0a59 on the data. The tests ran under the runner of 83dadf1, which
writes the same data:

    python3 tb/run_tests.py --simulator verilator --coverage --jobs 3 --build build/gatecov/cov-83dadf1
    python3 tools/coverage_report.py --build build/gatecov/cov-83dadf1 --require 90

The run took 2,562 s for 59 tests (33 of the short group, 26 of the full
one). 54 passed and the five FIFO reset tests failed, as they do at 83dadf1
(*Dual-clock FIFO resets at any phase of the other clock*). A failing test
still writes its coverage data. The Icarus tests give no line coverage and
were not run. `make coverage` is the same run with `--jobs $(JOBS)`.

## Figures per unit

    Line coverage of the image from 59 tests

| Unit | Files | Lines | Covered | Coverage |
|---|---|---|---|---|
| top | 2 | 33 | 33 | 100.0% |
| lane | 10 | 1101 | 1088 | 98.8% |
| emmc | 7 | 1122 | 988 | 88.1% |
| sched | 2 | 202 | 202 | 100.0% |
| link | 6 | 736 | 680 | 92.4% |
| ctrl | 9 | 504 | 491 | 97.4% |
| common | 11 | 130 | 122 | 93.8% |
| total | 47 | 3828 | 3604 | 94.1% |

The image as a whole is above 90%. The eMMC side alone is below it, at
88.1%. The data of the 33 short tests alone give exactly the same 3,604
lines, so the 26 full-group tests reach no line that the short group
misses.

## Files without a line

The earlier report of the short group listed `rtl/emmc/storage.sv`,
`rtl/link/link.sv` and `rtl/top/clock_reset.sv` as not run. They are
compiled by every top-level bench (the dependency list
`Vtb_top__ver.d` of the `top_link` build names all three), but they hold only
instances and continuous assignments. Verilator's line coverage puts a
point on every process (`always`, `initial`) and on the branches inside
processes and functions, and none on a continuous assignment or an
instance. A three-module check (a leaf with `assign y = !a`, a wrapper with
an instance and an assignment, a top with an `initial`) got one point, in the
top. The same holds for `rtl/emmc/emmc_pkg.sv`, whose functions have no
branch. The report now says "no lines to cover" for such a file, and "not
compiled" or "compiled, no instance reached" only where a file has a
process but no point, which fails the figure as incomplete.

## Failing inputs

The report fails when it has nothing sound to count. On an empty data
folder, and on a copy of `top_pins.dat` with one bad record appended (which
`verilator_coverage` alone skips without a word), it printed:

    FAIL coverage (no coverage data (*.dat) in /tmp/gatecov_empty/coverage)
    FAIL coverage (.../cov0bad/coverage/top_pins.dat:3855: unparsed line 'C 'garbage')

and exited with 1. Run on older data against a newer `rtl/link/link.sv`
that has gained a process, it failed with "files with code that no test
elaborated, so the figure is incomplete: rtl/link/link.sv".

## Uncovered lines by cause

The cause is read from the source around each line (the enclosing
condition, case item, function or `ifdef SYNTHESIS` branch), so it is a
guide and not a proof.

| Cause | top | lane | emmc | sched | link | ctrl | common | total |
|---|---|---|---|---|---|---|---|---|
| simulation models of hard primitives | 0 | 0 | 0 | 0 | 0 | 0 | 8 | 8 |
| reset branches | 0 | 0 | 0 | 0 | 0 | 1 | 0 | 1 |
| error, timeout and recovery paths | 0 | 3 | 59 | 0 | 4 | 6 | 0 | 72 |
| default arms of case statements | 0 | 4 | 12 | 0 | 0 | 0 | 0 | 16 |
| functions that run only at elaboration, or never | 0 | 0 | 2 | 0 | 28 | 0 | 0 | 30 |
| debug and unused outputs | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| functional lines no test reaches | 0 | 6 | 61 | 0 | 24 | 6 | 0 | 97 |

Most of the eMMC default arms are not dead: the host's bring-up sequence
handles its last step, the switch check, in the `default` arm of a case.

## Largest uncovered blocks and the tests that would reach them

| Lines | Where | What it is | Test that would cover it |
|---|---|---|---|
| 28 | `link_pkg.sv` 36-41, 56-81 | `crc32_serial` and `crc32_masks`, evaluated only for the CRC parameter masks at elaboration | none at run time; the transmitter quick check compares the frame CRCs |
| 17, 4 | `emmc_phase_calibrator.sv` 480-499, 551-554 | dropping the weakest device when the common capture window is too narrow, and the no-window result | storage test with one device's board delay far from the others, so that the window fails with all four |
| 10, 6, 5, 4 | `emmc_host.sv` 534-544, 781-786, 771-775, 513-516 | calibration failing at bring-up, at the status check after it and at a parked recalibration | storage test with a device that dies in mid-traffic (the model's new `fail_block`) and one with no passing phase |
| 16 | `emmc_host.sv` 446-449, 457-460, 473-476, 489-492 | bring-up failures: byte-addressing OCR, CMD1 never ready, a failed CMD2, CMD3, CMD7 or SWITCH, a switch that does not reach the transfer state | storage or top-level bring-up test with a device model that answers each of these wrongly once |
| 10 | `emmc_host.sv` 822-834 | a failed device answering every load with an error status | the same, with loads sent to the failed device |
| 10 | `emmc_host.sv` 741-751 | recovery exhausted after two attempts, device brought up again | device that stops answering twice in a row during a read |
| 9 | `emmc_host.sv` 759-761, 792-794, 807-809 | dec reset (abort) while parked or while a stream is open at the finish | dec reset during a stream and during a parked recalibration |
| 9 | `emmc_command.sv` 193-195, 214-224, 252-254 | response timeout, bad R2 or R3 header, busy timeout | device model that skips a response, sends a bad R2/R3 header, holds busy too long |
| 8 | `link_dispatcher.sv` 635-642 | the dispatcher's `flush` input | none in the image: the top level ties `flush` to 0 and a flush goes through the dec reset; only the link loopback quick check (`+flush`) drives it |
| 7, 6 | `link_receiver.sv` 254-260, 209-214 | training restarts: marker confirmation failing, a pair with no passing tap on the sweep | link training with a damaged or drifting inbound pair during the sweep |
| 6 | `chunk_parser.sv` 159-160, 189-190, 302-303; `match_copier.sv` 304-305 | chunk length outside 38 to 16384, a descriptor past the compressed size, a match overrun found at the check | corrupt cases of exactly these kinds in the generator's corrupt set |
| 5 | `control.sv` 163-164, 306, 309-311 | reads of the 0x0110 register group, writes of LOSS_INTERVAL and CALIBRATE | register test that writes every setting and reads every group |
| 3 | `error_log.sv` 93-96 | dropped-record count and its clear | log overflow test (more errors than records), then a clear |
| 4 | `flash_engine.sv` 390-391, 400-401 | status poll timeout, protection still wrong after the fix | flash model that stays busy, and one whose status register write does not hold |
| 8 | `core_pll.sv`, `link_pll.sv`, `ddr_in_delay.sv` | simulation models of the PLLs and the delay line (phase step back, tap decrement) | not design logic; a capture phase step in the other direction would reach them |

## Weaknesses

- Line coverage counts processes and branches only. A continuous
  assignment or an expression term is never counted, so 94.1% is an upper
  bound on what "every line" would give.
- A test that times out is killed before Verilator writes its data, so it
  adds nothing. All 59 tests of this run ended and wrote their files.
- The 28 elaboration-time lines in `link_pkg.sv` and the 8 lines of
  primitive models count as missed. Without them the figure would be 3,604 of
  3,792 (95.0%).
- The top-level tests for resets, storage faults, flash update and counters
  that are being added to the list were not in 83dadf1 and are not in these
  figures.
