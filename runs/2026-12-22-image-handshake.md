# Whole image after the handshake synchronizers lost their reset

A board reset inside the purge of an epoch change left the link training
with no TRAIN frame. The dispatcher keeps its epoch and request through a
dec reset, and the transmitter keeps its acknowledge through a sys reset,
but the dispatcher read that acknowledge through a synchronizer that reset
with dec. For two cycles after the reset it read 0, which matched its
request of 0, so it moved the epoch on while the transmitter was still
purging for the last change. The transmitter then acknowledged the new
request with the old epoch and discarded the new epoch's TRAIN descriptor
as stale.

At 1f462b4 every synchronizer of a value that its source keeps through its
own reset runs without a reset (`cdc_sync` with `RESET` off): the dec side
of the acknowledge, drop toggle and link state, the sys side of the epoch
request, and the receiver's five event toggles into the link control. The
link control's last seen toggles follow the synchronizer through a sys
reset, so the settle gate on the counted events went, and so did the
transmitter's settle wait. A dec reset now starts the drop's epoch change
in the dispatcher at once instead of through the drop toggle read at the
reset. The transmitter acknowledges the request whose epoch it took when
the purge began, so a request that arrives during a purge gets a purge of
its own.

## Layout

`make -k -j8 route-seeds SEEDS="1 2 3 4 5 6 7 8"` at 1f462b4 with the
image's settings (`--placer static --router router1`), eight seeds side by
side with the link and reset tests, no allow-fail option. Fmax in MHz
against dec 90, sys and rx 150.01, emmc, ctrl and capture 50.

| Seed | capture | ctrl | dec | emmc | rx | sys |
|---|---|---|---|---|---|---|
| 1 | 186.08 | 124.56 | 97.62 | 101.61 | 165.62 | 170.10 |
| 2 | 168.83 | 125.61 | 96.33 | 104.55 | 155.38 | 130.77 (miss) |
| 3 | 183.25 | 116.17 | 95.57 | 108.14 | 173.82 | 155.59 |
| 4 | 182.88 | 123.06 | 88.89 (miss) | 99.95 | 161.00 | 157.93 |
| 5 | 174.73 | 119.42 | 89.11 (miss) | 105.90 | 154.68 | 135.85 (miss) |
| 6 | 193.16 | 120.05 | 103.11 | 103.81 | 159.59 | 150.06 |
| 7 | 170.13 | 119.52 | 92.36 | 95.37 | 172.50 | 165.45 |
| 8 | 178.00 | 128.16 | 100.50 | 97.07 | 157.31 | 138.72 (miss) |

Seeds 1, 3, 6 and 7 meet every clock. Seed 2, committed until now, misses
sys, so the committed seed moves to 1 (`SEED ?= 1` in `syn/flow.mk` and the
default of `tools/full.py`), and of the four seeds that `make route-seeds`
runs by default seeds 1 and 3 meet. The sys misses of seeds 2 and 5 run from
the link control's state through `link_training`, the transmitter's
`block_due` and `link_up` into the reset of its word count, placed from
tile (16,41) to (2,72) (7.65 ns on seed 2, 5.89 ns of it routing). Seed 8
misses from the transmitter's head decode into the frame FIFO's fetch
enable, the loop named in the record *Whole image after the link mends*.
The dec misses of seeds 4 and 5 are in the scheduler, from its busy flags
and from `storage_reset` into its read decision (11.25 ns with 8.27 ns of
routing on seed 4).

Packed: 51,368 of 83,640 logic cells (61.4%), 35,751 flip-flops, 155
DP16KD. `make bitstream SEED=1` gave 1,496,757 bytes. Worst sys path of
seed 1, 5.88 ns:

    clk-to-q  0.40  0.40 Source link_unit.transmitter.send_state_TRELLIS_FF_Q_1.Q
    to link_unit.transmitter.head_stale_..._TRELLIS_FF_DI.DI, 9 logic steps

![placement of seed 1](2026-12-22-image-handshake-seed1.png)

## Timing checks on seeds 1 and 3

`make timing-checks SEED=1` and `SEED=3` both passed.

| Check | Seed 1 | Seed 3 |
|---|---|---|
| Hold, worst fast / slow (dec) | 0.317 / 0.393 ns, no violation | 0.317 / 0.393 ns, no violation |
| Crossings, largest bounded delay | 5.99 / 20 ns (dec to emmc, load commands), 35 rows within bound | 5.96 / 20 ns, 35 rows within bound |
| Link transmit left (assumed 0.40 ns bridge skew) | 0.397 ns | 0.397 ns |
| Link receive left each side | 0.193 ns | 0.193 ns |
| eMMC inputs left each side | 0.230 ns | 0.230 ns |
| eMMC CMD setup / hold left | 2.995 / 6.523 ns | 2.185 / 6.800 ns |
| Quad-SPI input setup / hold left | 13.445 / 33.445 ns | 13.453 / 33.453 ns |
| Flash MOSI setup / hold, CS_N setup, MISO setup left | 16.859 / 29.806, 34.476, 37.115 ns | 16.022 / 30.466, 34.116, 36.623 ns |

The crossing table matches the new synchronizer of the receiver's toggles
(`toggle_sync`) in the row *rx to sys, training and receiver events*. The
clocks specification's crossing figures, the Interface timing tables and
the floorplan chapter are now those of seed 1 (`make floorplan SEED=1`).

## Tests

`top_board_reset_purge` (short group) holds `board_reset_n` low for 0.2
to 2 us, 0 to 60 ns after the first header of a NAK's new epoch has left
the pins, while the transmitter discards STATUS frames queued behind a
30 us credit return, four times with the epoch request at 0, 1, 0 and 1.
`transmitter_request_in_purge` (short group) toggles the request a second
time during a purge in the transmitter's own bench.

| Test | 4e3dfc8 | 1f462b4 |
|---|---|---|
| `top_board_reset_purge` | fails at reset 1 (request 0): 1,874 training blocks and no TRAIN frame in 200 us | passes, each reset 0.7 us to the first TRAIN frame, link up 236 us later with FLUSHED, every request of a case answered once |
| `transmitter_request_in_purge` | fails: acknowledge toggled 0 times for two requests, IDLE frames carry epoch 2 after the second acknowledge | passes |

On 4e3dfc8 the request-at-1 resets pass, as the cause needs the request at
0. Eighteen link and reset tests (among them `top_board_reset`,
`top_sys_reset_idle`, `top_dec_reset`, `top_domain_resets`,
`top_train_noise_split`, `top_nak_abort_window`) and the link quick checks
(`tb/link/run.sh`) pass at 1f462b4, and the short group passed at 847a4a8
(100 tests, before the two new ones). `bash .ci/run` in a clean clone of
1cce805 with an empty HOME printed `145 passed, 0 failed` in 1,522 s, the
short group 102 tests in 1,521 s at six jobs.

## Not run

The rate runs at the TX pins, the full test group, line coverage, the
gate-level tests and the Murphi models were not run on this RTL.
