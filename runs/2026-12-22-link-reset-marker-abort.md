# Link: sys reset with the dispatcher idle, failed marker search, frames cut in their header

Three link defects, each with a test written from the link specification
that fails on 7a22019, and the mends of ec06ae0 and 3a0c559.

## Causes

- **sys reset with the dispatcher idle.** The link control reset
  `drop_toggle` to 0. After an odd number of drops that reset value was a
  toggle to dec, so the dispatcher made the drop's epoch change while the
  transmitter was still in reset. The transmitter then copied the
  synchronized request into its acknowledge, never purged, and kept
  waiting for an epoch, so the link trained with a transmitter that sent
  training blocks only.
- **Marker search.** Noise on one pair in the first sweep cut its passing
  run, its delay was set a whole cycle away from the other pair's, and the
  marker search, which had no exit, waited for a marker that never came.
- **Frames cut in their header.** The transmitter set `aborting` at an
  epoch change or a drop only in the payload. A change during the three
  header words or in the start cycle let the purge discard the frame's
  entries, and the first payload cycle put a later word of the chunk on
  the line. A STATUS frame in that window went out whole.

## Mends

- `drop_toggle` (link control) and `epoch_acknowledge` (transmitter) keep
  their values through a sys reset, and the transmitter purges for any
  request unequal to its acknowledge once its synchronizer has settled.
- The first form of this (ec06ae0) broke `top_board_reset`: the board
  reset set the dispatcher's request to 0 while the kept acknowledge was
  1, the transmitter purged for that spurious change while the dispatcher
  raised the drop's change, and the dispatcher took the old acknowledge as
  the answer and wrote its TRAIN descriptor into the purge (2 of 10 chunks
  in 30 ms, no retrain). At 3a0c559 the dispatcher keeps its epoch and
  request through a dec reset too, and its drain step waits until request
  and acknowledge agree before it moves the epoch. No reset value on
  either side is then a request or an acknowledge.
- The marker search gives up after four slots (bit 7 of the check count)
  and restarts training from the sweep.
- An epoch change or a drop aborts any DATA or STATUS frame from its start
  cycle to its last payload word.

## Tests

| Test | 7a22019 | 3a0c559 |
|---|---|---|
| `top_sys_reset_idle` | FAIL at reset 2, drop toggle 1: 1,875 training blocks and no TRAIN frame in 200 us | PASS |
| `top_train_noise_split` | FAIL: RX_STATUS 13206921, in the marker search from 236.6 us to the 2,000 us bound | PASS |
| `top_nak_abort_window` | FAIL, 16 errors: aborted DATA frame 14 of chunk 0 carries 20697571 in payload word 0 | PASS |
| `transmitter_abort_window` | FAIL, 14 errors: stray chunk word in DATA frames, STATUS frames sent whole | PASS |
| `top_board_reset` (full group) | PASS | PASS (FAIL at ec06ae0) |

The failures on 7a22019 are those of the bench commits (d30b083, 1b8966c,
37bde6e). At 3a0c559 the four new tests passed together with
`top_reset_icarus`, `top_train_no_tap` and `top_train_marker`, and
`top_board_reset`, `top_dec_reset`, `top_domain_resets`,
`top_console_reset`, `top_sys_reset_mid_frame`, `top_drop_mid_chunk`,
`top_chunks`, `top_pins`, `top_emmc_reset` and `top_rx_reset` passed;
the link unit benches (`tb/link/run.sh`) passed at ec06ae0 and at 3a0c559.

The Murphi models take the epoch handshake and the drop as atomic steps
and hold no toggle values, so they can show neither the first defect nor
its mend. They were not run again.

## What the tests do not show

- The check that the dispatcher writes no frame as a reset begins, and the
  check that a reset began with the drop toggle high, were not seen to
  fail on a bad input.
- At the top level the header window was hit 11 times, all in DATA
  headers; STATUS frames and drops in that window are driven only by the
  transmitter bench.
- The marker-search case rests on the input-delay model of the bench (25
  ps a tap) and where its passing region ends.
