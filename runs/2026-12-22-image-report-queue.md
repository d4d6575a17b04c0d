# Whole image after the lane report queue

Two counter faults, neither in the link's handshakes. First, the merge of
the lanes' finished chunks into the dec counters and the error log kept one
report register per lane and passed one report a cycle, lowest lane first.
A lane that handed over its next chunk while its last report still waited
behind the lower lanes overwrote that report, so the chunk was neither
counted nor logged. It needs two lanes to hand over in one cycle and a third
hand-over a cycle or two later, which a run of `BAD_REQUEST` chunks gives.
Second, the dispatcher raised the epoch-change event in every cycle of
`EPOCH_DRAIN` with its read pipeline empty, and the drain can wait several
more cycles for the write delay line and the acknowledge, so counter 11
took one change per cycle of that wait.

At cf25f77 the lane numbers wait in a three-entry queue in the order of
their hand-overs, lowest lane first among those of one cycle, and a lane's
next hand-over waits while its last report does, at most three cycles. The
log order the interface document gives (by hand-over) now holds whatever
the overlap. A simulation check in the top level fails if the queue ever
holds a lane twice or differs from the pending reports. The dispatcher's
event is the same signal that moves the state from `EPOCH_DRAIN` to
`EPOCH_REQUEST`, so a change is counted once, where it is made.

## Layout

`make -k -j8 route-seeds SEEDS="1 2 3 4 5 6 7 8"` at cf25f77 with the
image's settings (`--placer static --router router1`), eight seeds side by
side with the tests, no allow-fail option. Fmax in MHz against dec 90, sys
and rx 150.01, emmc, ctrl and capture 50.

| Seed | capture | ctrl | dec | emmc | rx | sys |
|---|---|---|---|---|---|---|
| 1 | 159.59 | 124.25 | 96.22 | 88.08 | 170.94 | 172.59 |
| 2 | 176.12 | 125.31 | 92.36 | 109.47 | 165.73 | 146.89 (miss) |
| 3 | 174.16 | 124.94 | 95.43 | 112.25 | 154.58 | 151.58 |
| 4 | 181.75 | 128.35 | 89.55 (miss) | 94.89 | 166.97 | 144.24 (miss) |
| 5 | 172.71 | 123.75 | 99.35 | 109.11 | 168.44 | 171.47 |
| 6 | 181.49 | 123.69 | 97.01 | 110.30 | 161.47 | 149.48 (miss) |
| 7 | 165.81 | 117.91 | 88.94 (miss) | 108.41 | 174.67 | 140.39 (miss) |
| 8 | 173.52 | 122.58 | 96.78 | 97.86 | 161.66 | 160.05 |

Seeds 1, 3, 5 and 8 meet every clock. The committed seed stays 1, and of
the four seeds that `make route-seeds` runs by default seeds 1 and 3 meet.
The change is in dec alone and small, and none of the misses runs through
it. The sys misses are the paths named in the record *Whole image after the
handshake synchronizers lost their reset*: from the link control's clock
idle flag and state into its own state enable (seeds 2 and 7, 6.81 and
7.12 ns) and from its state into the reset of the transmitter's word count
(seeds 4 and 6, 6.93 and 6.69 ns). The dec misses of seeds 4 and 7 are in
the scheduler's read decision, from `storage_reset` and its busy flags to
`entry_last` (11.17 and 11.24 ns, 8.29 and 8.37 ns of it routing).

Packed: 51,409 of 83,640 logic cells (61.5%), 35,759 flip-flops, 155
DP16KD, against 51,368 and 35,751 before. `make bitstream SEED=1` gave
1,507,828 bytes. Worst sys path of seed 1, 5.79 ns in 5 logic steps, from
`link_unit.control.state` to the reset of `link_unit.transmitter.word_count`.

![placement of seed 1](2026-12-22-image-report-queue-seed1.png)

## Timing checks on seeds 1 and 3

`make timing-checks SEED=1` and `SEED=3` both passed.

| Check | Seed 1 | Seed 3 |
|---|---|---|
| Hold, worst fast / slow | 0.394 / 0.474 ns, no violation | 0.317 / 0.393 ns (dec), no violation |
| Crossings, largest bounded delay | 6.38 / 20 ns (resets, PLL locks and link state to ctrl; dec to emmc load commands 6.38 too), 35 rows within bound | 6.94 / 20 ns (resets, PLL locks and link state to ctrl), 35 rows within bound |
| Link transmit left (assumed 0.40 ns bridge skew) | 0.397 ns | 0.397 ns |
| Link receive left each side | 0.193 ns | 0.193 ns |
| eMMC inputs left each side | 0.230 ns | 0.230 ns |
| eMMC CMD setup / hold left | 2.280 / 7.273 ns | 2.069 / 7.580 ns |
| Quad-SPI input setup / hold left | 13.135 / 33.135 ns | 12.972 / 32.972 ns |
| Flash MOSI setup / hold, CS_N setup, MISO setup left | 16.673 / 29.713, 34.024, 33.865 ns | 16.696 / 29.661, 33.608, 33.861 ns |

The clocks specification's crossing figures, the Interface timing tables
and the floorplan chapter are now those of seed 1 (`make floorplan SEED=1`).

## Tests

TESTS

## Not run

The rate runs at the TX pins, the full test group, line coverage, the
gate-level tests and the Murphi models were not run on this RTL.
