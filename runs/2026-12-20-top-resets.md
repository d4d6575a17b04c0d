# Domain resets and storage faults at the top level

The top-level bench (`tb/top/tb_top.sv`) now takes the scenarios of
`tb/top/scenarios_resets.svh`: each domain reset alone in mid-traffic with
an access in the first cycle after it ends, the storage faults, and a
request of an older session after the dec reset's retrain. The table of
resets, accesses and tests is in the clocks and resets specification,
section Testing a domain reset. All runs are Verilator 5.046 through
`tb/run_tests.py`, 2 or 3 jobs, on a clean export of the named commit (with
the new bench files laid over it before they were committed), because other
work had uncommitted edits in the tree. The first runs used the RTL of
0162ccf, which is that of 6b424d4. The tests whose outcome could depend on
the counter wiring of 4ef5104 and the reset change of 76378a4 were run again
on those.

## Results

| Test | Scenarios | Simulated | Wall time | Result |
|---|---|---|---|---|
| `top_domain_resets` (short) | storage_states, dec_reset_read, sys_reset_read, rx_reset_read, ctrl_reset_mid_traffic | 11 ms | 408 s, 523 s at 4ef5104 | pass, pass |
| `top_dec_reset` (short, with the first-cycle and old-session accesses) | as before | 12.2 ms | 566 s at 4ef5104 | pass, and as the planted-fault baseline at 6b424d4 and 76378a4 |
| `top_storage_faults` | device 3 fails bring-up; CRC twice and a lost CMD18; device 1 dies in mid-traffic | 17 ms | 555 s, 680 s at 4ef5104 | pass, pass |
| `top_storage_data_timeout` | plain, then one stalled read on device 2 | 109 ms | 2,740 s | pass |
| `top_board_reset` | board reset after two chunks | 18 ms | 679 s | pass |
| `top_emmc_reset_read` | held emmc reset with loads in flight | 18 ms | 559 s, 668 s, 716 s at 4ef5104, 679 s at 76378a4 | **fail** three times, pass at 76378a4, see below |
| `top_emmc_reset`, `top_rx_reset` | existing scenarios with the new first-cycle checks | 9 ms each | 411 s, 419 s | pass |
| `top_reset_icarus` | the bench with the new file under Icarus | 0.05 ms | 48 s | pass |

Some lines of these runs:

    top: dec_reset_read: reset from 9283.795 us, 2.465 us long, snapshot 10.5 ns after it ended, status 01 data 00000000
    top: sys_reset_read: reset from 9738.395 us, 2.474 us long, snapshot 0.5 ns after it ended, status 01 data 00000000
    top: ctrl_reset_mid_traffic: write in the first ctrl cycle ignored
    top: board_reset_mid_traffic: 10 chunks in 18025.0 us, 1 retrains, 0 NAKs, 0 drops in the image, 0 protocol errors, ...
    top: storage_retries: device states (error, state) 77 06 16 1f, phase word 872b0d2b
    top: storage_data_timeout: device states (error, state) 06 06 67 06, phase word 8f090e09
    top: device_fails_mid_traffic: 4 chunks ended with STORAGE
    top: device_fails_mid_traffic: device states (error, state) 76 df 16 1f, phase word 85070e07

Every read timed on a release came back `STALE`, because the ctrl domain
still sees the domain in reset through its synchronizer. Every quad-SPI
transaction whose CS_N fell 5 ns after the ctrl reset ended was ignored
whole. After device 1 died at the first block of its second chunk, that
chunk and the next of device 1 ended with `STORAGE` in request order, as did
both chunks of device 3, which had failed bring-up with `RESPONSE_TIMEOUT`.
Device 1 left the calibration with `CALIBRATION` and the phase word shows
devices 0 and 2 only. Every other chunk matched the model byte for byte.

## A load port transfer during the emmc reset

`top_emmc_reset_read` holds the emmc reset while every device has a load in
flight. It fails on the port monitor:

    ERROR 9061841556 ps storage read: transfer at 9061841556 while the logic behind it is in reset
    ERROR 9061852668 ps storage read: transfer at 9061852668 while the logic behind it is in reset

`storage_reset` rises at once, but the dec side of each host's entry FIFO
learns of the emmc reset only through the FIFO's flush handshake, two dec
cycles later. The scheduler's `read_ready` does not look at
`storage_reset`, so it takes the entries shown in those two cycles. They
carry the load number of the dropped load and are discarded, and all ten
chunks matched the model after the second bring-up. The test was a listed
miss until 76378a4, which asserts `storage_reset` on a dec edge two edges
after `emmc_rst`, together with the flush. It passes there. The scheduler's
`read_ready` still ignores `storage_reset`, so the port now relies on two
separate synchronizers of the same reset resolving on the same edge (README
known issues).

The existing `emmc_reset_mid_traffic` scenario of `top_emmc_reset` resets
after two chunks, when every load of the smoke set has already finished
(`loads in flight on devices 0000 at the reset`), so it never exercises the
reissue. `emmc_reset_read` waits for a load in flight and a block on the
pins first.

## The rx reset drops the link at once

With the rx reset held, on the RTL of 0162ccf, the link dropped 24 ns after
it began:

    dbg 9104.205 us rx_rst rise
    dbg 9104.229 us drop: clock 0 error 0 request 0 dec 0 pattern 1 lost 0

The receiver's training toggle returns to zero with its reset, and sys takes
the change as a training message while the link is up. The outcome is the
retrain the specification asks for, only sooner than the loss interval. It
means the SoC already sends the training pattern when the receiver leaves a
held reset, so a REQUEST on the pins in that cycle could not be arranged.
When the toggle was low (`top_rx_reset`, and `rx_reset_read` at 4ef5104) an
IDLE message, which carries the acknowledgement, was on the pins then.

## Request of an older session

The dispatcher planted with the session ignored in both request checks was
not caught before, because every old-session request reached dec before the
new agreement. `top_dec_reset` now places a request of the previous session,
numbered as the dispatcher expects next and with a bad length, on the
dispatcher's side of the request FIFO in the cycle after the retrain's
agreement.

| Fault | Test | First message |
|---|---|---|
| session ignored in `request_in_order` and `request_stale` (by hand) | `top_dec_reset` | dec_reset: request 2 of session 1 taken in session 2 |
| planted row 8, `||` to `&&` in `request_stale` (`tools/mutants.py run`, one-row table, at 6b424d4 and 76378a4) | `top_dec_reset` | dec_reset: 1 retrains, 1 with FLUSHED, 4 protocol errors |

The first also gives `soc: chunk 2 status 11, model 00`. Row 8 was placed by
hand on the line of the session check, not drawn.

The storage checks were run once on a copy of the RTL in which the
`STORAGE` event counts `TIMEOUT` chunks instead and the hosts never count a
retry. `top_storage_faults` then fails (652 s):

    ERROR 9142926167 ps storage_states: 0 chunks ended with STORAGE, 2 expected
    ERROR 12967726167 ps storage_retries: device 0 errors 00020000, before 00000000
    ERROR 12974126167 ps storage_retries: device 2 errors 00000000, before 00000000

## Data timeout

The first run of `top_storage_data_timeout` planted the stall while the
bring-up sweep was still running, so it hit a calibration probe. After
150 ms every host was still in `CALIBRATE`, and the devices had started 2,
2, 1 and 2 reads. A probe that ends by the data timeout sends no `CMD12`, so
the device stays in the data state and ignores the next `CMD17`, and each
later probe waits the full 100 ms data limit again while every host is held
by the sweep. This is read from the log and the host's probe states, not
traced cycle by cycle. The test now runs a plain scenario first and plants
the stall on the next load, which then times out after 100 ms, is read
again and matches the model (device 2 shows `DATA_TIMEOUT`).

## What failed or was not checked

- `top_emmc_reset_read` failed up to 4ef5104 as above.
- `top_storage_data_timeout` and `top_board_reset` were not run again after
  0162ccf.
- `phase_rst` is not tested, since the PLL models never lose lock. The
  capture domain has no reset of its own and is only reset with emmc.
- A REQUEST on the RX pins in the receiver's first cycle was not arranged.
- These checks have not been seen to fail yet: the used-up fault knobs, the
  calibration count, the first-cycle injection checks of the dec reset and
  the load-port checks in the first cycle after a dec or emmc reset.
