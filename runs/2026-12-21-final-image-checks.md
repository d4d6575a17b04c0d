# Full test group, rates, gate-level smoke test and protocol models on the final image

The RTL of 4078ba8 is that of the final image: e48acb2 took back the one
RTL change made after it, and its synthesized netlist is byte for byte the
one of 4078ba8 (same md5 of `asset_decompressor_top.json`). The runs below
were made in clones of 4078ba8 and e48acb2 while place and route ran on the
same machine.

## Full test group

`make tb-full BUILD=../b JOBS=5` in a clone of 4078ba8 took 97 min 44 s:

    1 known misses, listed in the README's known issues
    104 passed, 1 failed

- `top_chunks_icarus` is the known miss: it timed out after 3,600 s.
- `top_loss_interval` failed: the link dropped 3,004, 204 and 68 sys cycles
  after the last message against an exact 3,003, 203 and 67. The link
  control's drop decision became a register in b0d9cd5 (the sys timing
  work), which adds one cycle. The link chapter and the test now give
  `LOSS_INTERVAL` + 3 sys cycles of the specification, that is a gap of
  the interval plus 4 in the bench. The fixed test, with
  `top_clock_stop_minimum` and `top_rx_reset`, passed on the final RTL
  (`python3 tb/run_tests.py top_loss_interval top_clock_stop_minimum
  top_rx_reset`, 3 passed, gaps 3,004, 204 and 68).
- `storage_smoke_icarus` passed. It had failed under Icarus only; the
  device model's fault parser now uses plain string compares, after an
  Icarus crash on a split string queue (record *Storage recovery tests*).
- The longest run was `top_storage_data_timeout`, 3,787 s of Verilator
  wall time.

## Rates

`make -j4 rate-16k rate-2k4k rate-packages rate-1k BUILD=../rate` in a clone
of e48acb2 took 4 min 49 s. Every run passed and the flipped expect byte of
`rate-2k4k` failed as it must (`chunk 33 byte 1230: window 55, model aa`).

| Set | Lanes alone | With storage |
|---|---|---|
| 16 KB chunks | 466.7 MB/s | 513.0 MB/s |
| 2 to 4 KB chunks | 522.0 MB/s | 472.4 MB/s |
| mixed packages | 469.9 MB/s | 415.0 MB/s |
| 1,000-byte chunks | 510.6 MB/s | 354.9 MB/s (no target, the format's storage limit) |
| slow chunk among fast ones | passes, never stops | passes, never stops |

The figures are those of 91dd41b (record *Rates and long top-level tests
after the image timing work*) to the last digit. The lanes-alone bench
does not use the scheduler, and the lane changes since then (bit buffer
window per stream, copier offset flag) keep every cycle.

## Gate-level smoke test

`make gate-smoke BUILD=../gate` in the clone of 4078ba8: the RAM model
check passed (`RESULT PASS checks=119970`), 97 testbench references were
resolved in the gate shell (9 of them forced), the Verilator build of the
netlist took 4,088 s on the loaded machine, and `top_pins` ran on the
netlist in 19.8 s:

    top: 1452 output samples, 0 with an unknown, outbound clock periods 6668 to 6668 ps, 0 zero-width pulses, drift now -160 ppm
    RESULT PASS checks=8

`make gate-chunks BUILD=../gate` on the same netlist and build then ran the
plain chunk scenario of `top_chunks` in 1,009.7 s:

    top: plain: 10 chunks in 8905.0 us, 0 retrains, 0 NAKs, 0 drops in the image, 0 protocol errors, 0 damaged frames, 0 replayed, 0 orphans
    top: 10 chunks, 20048 bytes compared, 0 NAKs, 1 retrains, 0 damaged frames, 0 orphans
    RESULT PASS checks=20390

## Link protocol models

`make model BUILD=../model` in the clone of e48acb2 (rumur from Debian):
messages 3,397,204 states in 72 s and dispatcher 1,014,672 states in 18 s,
both `No error found.` and exit 0.
