# Storage recovery tests

The eMMC side stood at 88.3% of its lines in the short group (records
*Line coverage of the test group* and *Rates and long top-level tests after
the image timing work*), below the 90% that the release needs. Almost all of
its misses were failure paths of the host and the calibrator that no device
model could provoke: bring-up errors, a calibration with no window or too
narrow a window, a device lost at a parked recalibration, recovery by a new
bring-up, dec resets in those states and a few response faults of the
command engine.

We gave the device model fault options, each off by default (commit
e222da7), and added fourteen tests to the storage bench (commit 03e3b3f).
The RTL was not changed, and no test found an RTL fault.

## Device model faults

| Option | Effect |
|---|---|
| `set_fault("kind,command,skip,count")` | after `skip` good commands with index `command`, the next `count` get a damaged answer: `timeout` (none), `crc` (CRC7 bit flipped), `frame` (transmission bit, or a bit of the 111111 field of R2 and R3), `end` (end bit 0), `status` (ERROR bit 19), `switch` (SWITCH_ERROR), `state` (stand-by instead of the real state), `busy` (DAT0 held for 2^20 clocks) |
| `byte_addressing` | `CMD1` answers ready with OCR bits 30:29 at 00 |
| `never_ready` | `CMD1` never answers ready |
| `late_ps`, `spread_ps` | extra output delay of DAT and CMD, and a longer invalid stretch after every change |

The bench takes `+faultD=`, `+byte_addressing=`, `+never_ready=`, `+dead=`
(every block bad from the first probe), `+fail_device` and `+fail_load`
(dead from the first block of that load), `+late_device`, `+retry_limit=`,
`+timeout_index=`, a dec reset when a host reaches a given state
(`+reset_device`, `+reset_state`), a dec stall on one device and a wait
after the last load (`+settle=`). Its ready limit went from 2,000,000 to
40,000 cycles (20 polls against the model's 3), so a never-ready device
fails after about 300,000 cycles instead of 15 million.

The expectations come from the storage chapter of the specification. For
each device a test names whether it must end `FAILED`, its last error code
and the first load that must end with an error status. The bench then
checks the error flag of every load in order, that a failed device's error
statuses carry no data, the number of failed loads per device, that every
injected fault was reached, the devices of the window, the phase valid flag
and the calibration count. Once any last error is named, every device
without one must be untouched: state `READY` or `LOAD`, last error `NONE`, no
retries, no CRC errors and no failed load. The existing check that the
block and failed-load pulses match the entries taken still applies without
a dec reset.

## Tests

| Test | Faults | Required outcome |
|---|---|---|
| `storage_bringup_ocr` | 0 byte addressing, 1 bad transmission bit on `CMD3`, 2 never ready | 0, 1, 2 `FAILED` with `BYTE_ADDRESSING`, `RESPONSE_FRAME`, `READY_TIMEOUT`, every load an error, window {3} |
| `storage_bringup_identify` | 0 `CMD3` CRC, 1 R2 header, 2 `CMD1` end bit once, 3 `CMD3` error status | 0, 1, 3 `FAILED` with `RESPONSE_CRC`, `RESPONSE_FRAME`, `DEVICE_STATUS`, device 2 untouched |
| `storage_bringup_select` | 0 endless busy after `CMD7`, 1 R2 CRC, 2 no `CMD2` response | `BUSY_TIMEOUT`, `RESPONSE_CRC`, `RESPONSE_TIMEOUT`, window {3} |
| `storage_bringup_switch` | 1 SWITCH_ERROR on `CMD6`, 2 error status on the `CMD13` after the sweep, 3 not in transfer at the switch check | `SWITCH`, `CALIBRATION`, `SWITCH`, window {0, 2} |
| `storage_fast_faults` | 50 MHz `CMD18` responses: 1 CRC, 2 transmission bit, 3 end bit | every load good after a retry, `RESPONSE_CRC`, `RESPONSE_TIMEOUT`, `RESPONSE_FRAME` |
| `storage_no_window` | all four dead from the first probe, then `setting_calibrate` | all `FAILED` with `CALIBRATION`, phase not valid, window empty, 2 calibrations |
| `storage_narrow_window` | device 3 6.0 ns late with 1.5 ns more spread | device 3 left out with `CALIBRATION`, window {0, 1, 2} |
| `storage_parked_fails` | device 1 dead from load 1 | the host parks in load 1 and the recalibration leaves it out, `CALIBRATION`, loads 1 and 2 end with errors, 2 calibrations |
| `storage_parked_dec_reset` | two CRC failures on device 2, dec reset while it is parked | reissued load good, `DATA_CRC`, 2 calibrations |
| `storage_recovery` | a CRC failure on device 3, then three `CMD13` with no answer | new bring-up, load continues and is good, `RECOVERY` |
| `storage_recovery_gives_up` | the same with a retry limit of 0 | the load ends with an error after the new bring-up, `RECOVERY` |
| `storage_recovery_dec_reset` | the same, dec reset during the new bring-up | abort at the state check, reissued load good |
| `storage_recovery_fails_dec_reset` | the same, a bad R2 header in the new bring-up and a dec reset during it | `FAILED` with `RESPONSE_FRAME`, load 1 and later end with errors and no data |
| `storage_stop_overflow` | device 0 ignores its first `CMD12`, dec stops reading device 2 for 2,500 cycles in a 32-block load | `RESPONSE_TIMEOUT` and read 0 still open after the pause, `OVERFLOW` and the load good on device 2 |

All fourteen are in the short group. With coverage each took 8 to 22 s on a
quiet machine and 13 to 32 s on a loaded one.

## Coverage

The storage tests were run with line coverage on the working tree of 03e3b3f,
whose RTL is that of c783131:

    python3 tb/run_tests.py --simulator verilator --coverage --build build/storage-tests/cov2 'storage_*' --jobs 2
    23 passed, 0 failed
    PASS coverage (96.3% of 1292 lines, 39 files of the image not compiled)

The baseline is the same command on the nine storage tests of c783131
(`--build build/storage-tests/base --jobs 3`, 9 passed). For the whole image we
copied the full-group data of an export of c783131 (build/cov-c783131) into
one folder with the dependency lists of its builds, added our 23 files with
their source paths moved to that export (the RTL of both trees is identical,
`diff -r` of rtl/ is empty), and ran

    python3 tools/coverage_report.py --build build/storage-tests/union --root build/cov-c783131/src --partial
    PASS coverage (97.1% of 4112 lines)

and the same on the full-group data alone (`build/storage-tests/before`, 95.0%).
That data held 60 of the 77 Verilator tests, because the full-group run was
still going. The 17 missing are long top-level tests, among them
`top_storage_data_timeout`.

| File | Storage tests before | Storage tests after | Full group | Full group and ours |
|---|---|---|---|---|
| `emmc_capture.sv` | 98/101 | 98/101 | 98/101 | 98/101 |
| `emmc_command.sv` | 124/140 | 138/140 | 127/140 | 138/140 |
| `emmc_host.sv` | 471/557 | 541/557 | 489/557 | 541/557 |
| `emmc_load_port.sv` | 25/27 | 25/27 | 27/27 | 27/27 |
| `emmc_phase_calibrator.sv` | 285/314 | 310/314 | 285/314 | 310/314 |
| `storage.sv` | 2/2 | 2/2 | 2/2 | 2/2 |
| eMMC side | 1005/1141, 88.1% | 1114/1141, 97.6% | 1028/1141, 90.1% | 1116/1141, 97.8% |
| image | | | 3906/4112, 95.0% | 3994/4112, 97.1% |

The 25 eMMC lines still missed in the union:

    5  emmc_host.sv:270-274  function result_error
    3  emmc_host.sv:809-811  if (stream_open && block_end && !stream_lost), at finish_done
    3  emmc_host.sv:824-826  the same, while the status waits
    2  emmc_host.sv:175-176  function longest, elaboration only
   10  default arms of five case statements (host, command engine, capture, calibrator twice)
    1  emmc_capture.sv:195   capture FIFO full
    1  emmc_host.sv:406      clock hold released after 32 cycles in a block

The five lines of `result_error` are counted as missed although the tests
return every one of its codes. `storage_bringup_select` records 1, 2 and 5
through it and shows zero on lines 270 to 274 of its own data, so Verilator
does not count the branches of this function. The stream-lost branches need
the next load's block to end while the previous status still waits, which
takes two loads in flight on one device. The storage bench keeps one.

## Checks seen failing

Planted faults in copies of rtl/ (`--rtl-root build/storage-tests/plant/pN`), run
with the bench of the working copy just before 03e3b3f, which differed only
in a check we then removed because no run could make it fail (that a
requested calibration keeps its devices):

| Plant | Test | First failure |
|---|---|---|
| byte addressing reported as `READY_TIMEOUT` | `storage_bringup_ocr` | `device 0 last error a, expected b` |
| failed device answers with a good status (in `H_FAILED`, and the `if (dead)` of `H_FINISH` removed) | `storage_bringup_ocr` | `device 1 load 0: error 0, expected 1` |
| recovery after four `CMD13` instead of three | `storage_recovery` | `device 3 last error 7, expected e` |
| second sweep never drops the weakest device | `storage_narrow_window` | `device 0 load 0: error 1, expected 0` |
| no `FAILED` after a parked recalibration leaves the device out | `storage_parked_fails` | `device 1 in host state 6, expected failed` |
| R2 and R3 header check of the index field removed | `storage_bringup_identify` | `device 1 load 0: error 0, expected 1` |
| `setting_calibrate` ignored | `storage_no_window` | `no calibration after setting_calibrate` |

The first try at the second plant changed only the status in `H_FAILED`. It
passed, because `H_FINISH` sets the error again for a dead host, so that
plant is equivalent. Wrong expectations (a copy of the list under
build/storage-tests/wrong) failed every other new check:

    devices in the window 0111, expected 1111
    2 calibrations, expected 1
    device 2: 1 command faults never reached
    device 2 never reached host state 0
    phase valid 0, expected 1
    device 2 touched: state 7, last error 1, 1 retries, 0 CRC errors, 0 failed loads
    device 2 load 1: 384 words from a failed device
    device 0: read open 1 after the pause, expected 0
    device 2 never reached word 100000 of a load
    device 1: 2 loads ended with an error, expected 1
    emmc2: unknown fault kind 'bogus'

## Findings and what was not checked

- A 50 MHz response with its transmission bit set is dropped by the capture
  side as one of the host's own commands, so it ends as `RESPONSE_TIMEOUT`.
  The Errors table gives `RESPONSE_FRAME` for a bad transmission bit, which
  holds only at 400 kHz. At 50 MHz only a bad end bit gives
  `RESPONSE_FRAME`. The test expects the timeout.
- A bad R3 frame on `CMD1` counts as "not ready" and is polled again, with
  nothing in `status_last_error`. The bring-up table does not say which is
  meant. The test expects the device to come up untouched.
- A dec reset at `H_FINISH` was reached only with no read open. The same
  lines serve the open case, which no test drives.
- The ready limit is tested at 20 polls, not at the image's 1000.
- An Icarus build of the first model version crashed at once (`vvp`
  segfault, with the fault text split into a string queue), so the parser
  now uses `substr` and plain string compares. `storage_smoke_icarus` then
  passed on the new model and bench in 897 s. The fault options were tried
  once under Icarus by hand, where a bad kind and a short field were
  rejected. No fault test was run under Icarus.
- The fourteen tests add about 3.5 CPU minutes to the short group.
- The top-level benches use the same model and were not rerun. Its
  defaults give the same delays and answers as before.

## A stalled calibration probe (commit 85827ed)

A device that answers a probe's `CMD17` and never sends the block stayed in
the data state, and ignored every later `CMD17` of the calibration. The host
now follows a probe that ends by the data limit with `CMD12` and ignores its
outcome (storage chapter, calibration). The bench takes `+probe_stalls=N`,
which arms N data stalls on the timeout device before bring-up, so that they
fall on the first probes.

    python3 tb/run_tests.py storage_probe_stall --build build/tests
    storage: hosts idle after 375340 emmc cycles, phase 9, window 14
    storage: host states 7777, last errors 0000, phase valid 1 at 9, window 14, devices 1111, 1 calibrations
    PASS storage_probe_stall

The same test on the RTL of 4521a25, before the change
(`--rtl-root` on an export of that commit):

    storage: hosts idle after 3071328 emmc cycles, phase 10, window 16
    ERROR ... device 1 load 0: error 1, expected 0
    ERROR ... devices in the window 1101, expected 1111
    storage: host states 77f7, last errors 00d0, ...
    FAIL storage_probe_stall (errors=5 ...)

Device 1 failed its calibration (`CALIBRATION`), and bring-up took eight
times as long, every later probe of device 1 waiting out the data limit.
