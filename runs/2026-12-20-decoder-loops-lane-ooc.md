# Decoder loops in the lane out of context

The lane missed 120 MHz out of context with every worst path inside a decoder's lookup loop (run record *Decode lane with five streams out of context*, run f). We shortened the loops and timed the lane and the three forms again with Yosys 0.69 `synth_ecp5` and nextpnr-ecp5 0.11.1 (`--85k --package CABGA381 --speed 8 --out-of-context`, stock settings unless given), seeds 1, 2 and 3 side by side:

    syn/ooc/ooc.sh -t decode_lane -f rtl/lane/decode_lane.files -c clk -m 120 -s "1 2 3" -o <out>
    syn/ooc/ooc.sh -t <form>_decoder -f rtl/lane/<form>_decoder.files -c clk -m 120 -s "1 2 3" -o <out>

With the stock settings the lane still misses 120 MHz. The forms alone gained margin, but in the lane the loops stay stretched between the block RAM row and the fetcher, and the worst seed moved from 109.13 to 112.98 MHz only. With the static placer and router1 the lane meets 120 MHz on two seeds of three (section Full-image settings).

## Cause

Run f failed on paths from a loop's head through the limit compare into the next head, with 6 to 7.3 ns of routing on 1.9 to 2.5 ns of logic. ABC had mapped the head select of the old form (the binary length, then a shift by 0, 4 or 8 and one by the length modulo 4) to six LUT levels behind the carry chains of the compare, and the granule shift and queue pop hung off the same thermometer. Each loop compared with the table's limit registers, which sit in the builder beside the symbol RAM, so 77 nets pulled the compare towards the RAM while the window and queue were pulled towards the fetcher. In seed 1 of run d below the compare sat at column 30 and the head select at column 58, 2.30 ns apart on one net.

```
Info:    routing  2.30  4.87 Net offset_decoder.lookup.issue_below_LUT4_Z_3_D (30,23) -> (58,14)
```

The lane's 47 DP16KD fill most of the block RAM row at Y 22 from column 4 to 89, so a lane is spread over about 85 columns whatever the logic does. With the stock HeAP placer the decoders span 16 to 38 columns in run f (10th to 90th percentile of their cells) and 39 to 63 in run g. A run of run g's sources with one limit register instead of two (not committed) spread them over 37 to 59 columns and gave 118.16, 111.69 and 117.72 MHz at 11,069 cells, so the second register is not why they spread further, and we did not find what is.

## Fixes

* Every code length from 0 to 11 gives a candidate from registers alone (next head, offset plus length, and the granule shift), and the thermometer picks one in two 4:1 select levels. Only the last level sees `consume`. The compare is followed by two LUT levels to the head instead of six.
* The offset sum of each candidate is written in gates. As an adder it became twelve short carry chains, and as a table indexed by the offset Yosys took it for a ROM and moved its output register behind the loop.
* `keep` attributes on the candidates and the first select level of the one-stream forms stop ABC from folding the window and both levels into one cone (seven to eight levels). The shift decision and the queue's pop and advance are kept nets in every form.
* The granule queue is read and written through pointers, so the shift moves only a read pointer and no granule register waits for it. The flag for an offset below 5, which gates the issue, is registered with the offset.
* Each loop compares with its own copy of the limits, two registers behind the table's.
* Every form has the length stage in front of the rank. The offset decoder's rank stage, from the thermometer through the binary length and the base select into the add, was the worst path of runs b and d once the loop was shorter.

The length stage adds a cycle of latency to the literal and offset decoders. The decoder testbench measures 1.989 literal symbols a cycle (1.990 before) and 0.997 offsets a cycle (0.998), and the rate suite of the lane 8,220, 8,219 and 5,076 decode cycles for its three 16 KB chunks (8,219, 8,219 and 5,076 before).

## Lane runs

| Run | Commit | Change | LUT4 | CCU2C | Cells | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|---|---|---|---|
| f | 6e9921e | before | 7,853 | 817 | 10,805 | 117.72 | 109.13 | 118.75 | offset loop (1, 2), literal loop (3) |
| a | tree | candidates picked by the thermometer, limit copy | 8,008 | 877 | 11,172 | 97.32 | 103.03 | 102.81 | copier token stage |
| b | tree | a, queue by pointers, registered flag, kept candidates | 8,240 | 824 | 11,210 | 121.26 | 114.85 | 116.20 | token-and-length window (1), offset rank stage (2, 3) |
| c | tree | b, rank by thermometer picks | 8,081 | 818 | 11,027 | 115.01 | 105.23 | 115.78 | token-and-length window (1, 3), literal queue (2) |
| d | tree | b, kept shift, queue pop and advance | 8,191 | 824 | 11,161 | 110.19 | 107.12 | 108.11 | offset queue (1), ready into the fetcher (2), offset rank stage (3) |
| e | tree | d, length stage everywhere, limits in two stages | 8,176 | 825 | 11,148 | 114.16 | 106.37 | 121.12 | literal queue (1), copier token stage (2), token-and-length window (3) |
| g | d7cc519 | e, keeps in the one-stream forms only | 8,117 | 827 | 11,093 | 117.44 | 115.30 | 112.98 | literal queue (1, 2), offset ready (3) |

Fmax in MHz, LUT4 and CCU2C from Yosys, cells as `TRELLIS_COMB` from nextpnr. "Tree" runs were made on uncommitted sources between 6e9921e and d7cc519. Run c's picks cost about 400 LUT4 in the offset decoder alone and were dropped. Run f is run f of the earlier record, reproduced on the same sources, and run g is the committed state.

```
Info: 	        TRELLIS_COMB:   11093/  83640    13%
ERROR: Max frequency for clock 'clk': 117.44 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 115.30 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 112.98 MHz (FAIL at 120.00 MHz)
```

The worst paths of run g are the loops' queue control, from the head through the compare, the first select level and the shift decision into the queue's read pointer or `granule_ready`. These paths have 2.3 to 2.6 ns of logic and 6 to 7 ns of routing.

The seeds scatter by up to 12 MHz on the same netlist, so the runs above say little about changes worth a few hundred picoseconds. The lane's own logic was timed with the registered decoder stand-ins of `tb/unit/lane/decode_lane_stub.files` at 6e9921e: 135.28, 141.40 and 133.58 MHz, all on the copier's token stage (eleven levels from the literal and output counts into the staging register). In runs a and e the same copier path fails at 97 to 106 MHz once the placement is stretched, so it is the next limit after the loops.

## Forms alone

| Form | Commit | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| literal, before | 0589537 | 1,461 | 188 | 834 | 130.53 | 120.88 | 120.76 |
| offset, before | 49983c1 | 804 | 115 | 635 | 124.41 | 132.35 | 131.93 |
| token and length, before | 49983c1 | 1,755 | 193 | 1,418 | 124.22 | 120.48 | 127.11 |
| literal, after | d7cc519 | 2,122 | 190 | 1,120 | 131.23 | 122.93 | 129.25 |
| offset, after | d7cc519 | 1,291 | 115 | 898 | 138.70 | 138.87 | 132.73 |
| token and length, after | d7cc519 | 1,743 | 193 | 1,424 | 125.87 | 135.35 | 130.14 |

Every form meets 120 MHz on all three seeds, and the least margin went from 0.03 ns (token and length, seed 2) to 0.20 ns (literal, seed 2). The worst paths alone are the literal loop's head select and queue control, the offset decoder's builder counters and loop, and the token-and-length decoder's window. Alone, the forms take 2,836, 1,775 and 2,595 `TRELLIS_COMB` (2,171, 1,288 and 2,607 before), so the literal and offset decoders are above their aims of 2,600 and 1,500 cells. In the lane the same sources cost 288 cells more than before, and most of the growth alone is in how ABC maps a form on its own (in Yosys runs without place and route, adding only the length stage took the offset decoder alone from 902 to 1,157 LUT4).

## Full-image settings

The full-image flow places with `--placer static` and routes with `--router router2`. On the netlist of run g we ran nextpnr directly with each setting (the options of `ooc.sh` plus those given). The first column is nextpnr's estimate after placement.

| Placer, router | Commit | After placement | Seed 1 | Seed 2 | Seed 3 | Decoder span (columns) |
|---|---|---|---|---|---|---|
| HeAP, router1 (stock) | d7cc519 | 91.20, 94.30, 90.18 | 117.44 | 115.30 | 112.98 | 39 to 63 |
| static, router2 | d7cc519 | 101.32, 103.91, 102.64 | 94.95 | 109.59 | 97.75 | |
| static, router2 `--tmg-ripup` | d7cc519 | as above | stopped | 116.81 | stopped | |
| static, router1 | d7cc519 | as above | 123.84 | 124.55 | 119.77 | 13 to 28 |
| static, router1 | 6e9921e | 102.54, 103.96, 90.16 | 121.68 | 124.97 | 113.29 | |

The static placer is not the cause of the full-image settings' lower figures. Its placements are better than HeAP's by nextpnr's own estimate, and it keeps each decoder within 13 to 28 columns against 39 to 63. Router2 is the cause. It ends below the placement estimate on two seeds, with 7.1 to 8.6 ns of routing on 1.8 to 2.0 ns of logic, while router1 gains 17 to 23 MHz over the estimate on the same placements. With `--tmg-ripup`, router2 reached 116.81 MHz on seed 2 in 91 s and was still ripping up failing arcs after eight minutes on seeds 1 and 3, which we stopped.

With the static placer and router1 the lane meets 120 MHz on two seeds of three, both at d7cc519 and at 6e9921e, and the loop changes lifted the worst seed from 113.29 to 119.77 MHz. `syn/ooc/ooc.sh ... -x "--placer static"` at d7cc519 gives the same 123.84, 124.55 and 119.77 MHz. The settings of `ooc.sh` are unchanged.

## Region constraints

A `--pre-place` script (not committed) put each decoder in a rectangle of its own along the block RAM row (literal columns 2 to 22, token and length 23 to 42, offset 43 to 56, rows 6 to 38) on the netlist of run g. It gave 108.33, 123.72 and 118.75 MHz, every worst path in the token-and-length decoder's window, from the offset or the turn through the stream select, the window and the head select into the head (seven to eight LUT levels, 7.37 ns of routing on seed 1). A region therefore does not help while that path is this deep, and it was not pursued.

## Checks run

At d7cc519: `make -C tb/unit/decoder run` passes 335, 334 and 354 cases and measures 427 cycles from the first length transfer to `build_done` and 523 cycles for a chunk's tables (limit 700). `make -C tb/unit/decoder mutants` catches 9 of 9 planted bugs, with the head-ready bug moved to the registered flag. The 14 suites of `make -C tb/unit/lane check DECODER=real` pass, and `python3 tb/run_tests.py 'lane_*'` passes 17 tests. The three forms compile under Icarus 13, and the full-image `make lint` is clean. `make rate-16k` passes with 466.7 MB/s for the lanes alone and 513.0 MB/s with the storage unit (466.7 and 513.1 MB/s in the run record *Decode lane with five streams out of context*).

## Not met or not checked

With the stock settings the lane misses 120 MHz on all three seeds, and the token-and-length decoder's window and the loops' queue control are the open paths. `ooc.sh` and the full-image flow were not changed, so neither uses router1 or the static placer's result above. `make rate-2k4k`, `rate-1k` and `rate-packages` were not run after the change, and the full image was not placed. Only the lane out of context was timed with the full-image settings.
