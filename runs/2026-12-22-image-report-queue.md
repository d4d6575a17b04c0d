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

Two short tests of the top-level bench, each after power-up and training
with the link up. `top_report_overlap` sends 300 requests whose lengths lie
outside 38 to 16,384 bytes, with 8% of the frames and 4% of the headers
taken as damaged and NAKed, and the SoC's acknowledgement moving on only
every six slots so that the lanes restart together. It counts the
hand-overs made as a waiting report leaves and fails without one, checks
each lane's counters 0 to 5 against the hand-overs it saw, counters 6 to 9
against the plan, and the 256 records the log holds against the hand-over
order. Without the acknowledgement steps the overlap was rare and the
older RTL lost no chunk in six runs of 300 and of 3,000 requests, so the
test has them. `top_nak_epoch_count` sends 360 such requests and requires
counter 11 to grow exactly as counter 10 and as the NAKs sent, with at
least one rewind and `SYS_COUNTER[2]` unchanged. At 120 requests the older
RTL over-counted on 7 of 12 seeds only, hence 360.

| Test | c656676 | cf25f77 with the tests |
|---|---|---|
| `top_report_overlap` | fails: 18 cycles with two or three hand-overs, 4 overlaps; counters 0 to 5 read 105 100 93 105 100 93 (sums 298), counter 7 298, for 300 chunks handed over; log record 26 is chunk 27 of lane 0 where chunk 29 of lane 2 was handed over first | passes: 4 overlaps; counters 105 100 95 105 100 95 (sums 300); the log held 256 records in hand-over order and dropped 44 at full; 84 s of simulation |
| `top_nak_epoch_count` | fails: counter 10 from 0 to 61, counter 11 from 1 to 68, `SYS_COUNTER[2]` 0 to 0, 61 NAKs | passes: counter 10 0 to 61, counter 11 1 to 62, 61 NAKs; 10 s |

Over other seeds the mended RTL passed `report_overlap` on seeds 1 to 6
and 42 (2 to 12 overlaps) and `nak_epoch_count` on seeds 1 to 7 and 43,
where the older RTL failed 6 of 7 and 7 of 8. The bench's own checks were
seen to fail on bad input: the overlap gate with the acknowledgement
steps off, the rewind gate with no damage, and the drop and count checks
with a forced drop and a spoiled NAK (temporary edits). The top level's
check of the report queue stopped `top_report_overlap` at 242.5 us on a
copy of the RTL whose queue did not move on when its head was reported
("report queue lanes 001 differ from the pending reports 010").

On a copy without the hand-over wait (the lanes' `done_valid` and
`done_ready` passed straight through) `top_report_overlap` still passed,
with the same 4 overlaps and the same counters. In that test the queue
alone reports every chunk before its lane hands over the next, so the
wait, which covers a lane handing over again while two reports are ahead
of its own, is not reached by any test.

The short top-level group and the SoC model's self-checks, 18 tests, pass
with the new tests; `top_malformed`, `top_control_counters`,
`top_bad_request_length`, `top_nak_abort_window`, `top_last_frame_lost`,
`top_chunks`, `top_dec_reset`, `top_domain_resets`, `top_reset_icarus`,
`top_board_reset_purge`, `top_inbound_corrupt` and the unit checks pass at
cf25f77 before the tests were added.

The log holds 256 records, so only the first 256 of the 300 error records
are checked for order, the rest by count. `top_report_overlap` checks the
counters and the log with the bench's existing dec counter check and log
model, which require `DEC_COUNTER[15]` at 0, so no record may be dropped
at the crossing. With those, it still fails on c656676 (lane 2 counted 93
of 95, the log holding chunk 27 where chunk 29 was handed over first) and
passes on cf25f77. The counter checks read absolute values and hold only
for a scenario that runs first after power-up, as the test list has it.

`bash .ci/run` in a clean clone of 04cfb25 with an empty HOME printed
`147 passed, 0 failed` in 1,554 s, the short group 104 tests in 1,554 s at
six jobs and the planted faults in 935 s. After the bench's report checks
were folded into its existing ones, a clean clone of 408306e printed
`147 passed, 0 failed` in 1,410 s (planted faults 892 s).

## Not run

The rate runs at the TX pins, the full test group, line coverage, the
gate-level tests and the Murphi models were not run on this RTL.
