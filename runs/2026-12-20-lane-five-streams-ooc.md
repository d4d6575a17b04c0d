# Decode lane with five streams out of context

The lane was reworked to three decoders on five streams, a fetcher that hands each stream 16-bit granules and a parser that walks the header once. We timed it out of context at 120 MHz after each fix, with Yosys 0.69 `synth_ecp5` and nextpnr-ecp5 0.11.1 (`--85k --package CABGA381 --speed 8 --out-of-context`, stock settings), seeds 1, 2 and 3 side by side:

    syn/ooc/ooc.sh -t decode_lane -f rtl/lane/decode_lane.files -c clk -m 120 -s "1 2 3" -o <out>

The per-module breakdown is from `read_slang --keep-hierarchy` and `synth_ecp5 -noflatten`, then `stat`. Its cell column is LUT4 plus two per CCU2C plus six per DPR16X4, so it is a guide only. The packed `TRELLIS_COMB` of the whole lane comes from nextpnr.

## Breakdown

Before is a4f31c3, the four-decoder lane of the run record *Decode lane timing with the real decoders, 2026-12-20* (the lane sources are those of its run f). After is d6264e1.

| Part | LUT4 before | CCU2C before | Cells before | LUT4 after | CCU2C after | Cells after |
|---|---|---|---|---|---|---|
| control, slices, packers | 482 | 32 | 546 | 366 | 20 | 406 |
| fetcher | 2,753 | 360 | 3,485 | 1,318 | 40 | 1,398 |
| parser | 632 | 71 | 792 | 655 | 24 | 703 |
| four FIFOs | 103 | 51 | 229 | 103 | 51 | 229 |
| copier | 2,532 | 292 | 3,116 | 1,675 | 193 | 2,109 |
| window | 324 | 0 | 324 | 352 | 0 | 352 |
| rest of lane | 6,826 | 806 | 8,492 | 4,469 | 328 | 5,197 |
| decoders | 11,029 | 1,751 | 15,119 | 4,565 | 496 | 6,145 |
| lane | 17,855 | 2,557 | 23,611 | 9,034 | 824 | 11,342 |

Flattened as `ooc.sh` synthesizes it, the lane went from 16,878 LUT4, 2,486 CCU2C and 24,934 `TRELLIS_COMB` to 7,853 LUT4, 817 CCU2C and 10,805 `TRELLIS_COMB`, against the 15,500 planned. Both hold 47 DP16KD. The rest of the lane is about 5,200 cells against the aim of about 5,000.

The fetcher lost its 128-bit rotator, its byte shifter, the address and length counters of nine requesters and the round-robin mask. Each requester now reads whole aligned words into a back row of eight granules indexed by column, the front row is read through a one-hot pointer, and unread slots capture zero so the three slots merge with an OR. The copier's shifting 15-byte history (about 1,300 LUT4 of the 2,912 the copier took alone) became a 16-byte ring in four banks by position, with its selects made a stage ahead, and the data stage works in bank order so the window write needs no rotation. Narrow and constant compares are written as LUT logic, the window lane addresses share one incrementer, and the budget counts down from the take.

## Runs

| Run | Commit | Change | LUT4 | CCU2C | Cells | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|---|---|---|---|
| a | 3a22a39 | first five-stream lane | 8,002 | 873 | 11,062 | 88.98 | 91.92 | 89.96 | parser byte select through the descriptor checks into the build enables |
| b | afd40c2 | parser checks on latched fields | 8,445 | 872 | 11,507 | 105.84 | 111.52 | 109.45 | copier offset compare into the token count (1, 3), offset decoder loop (2) |
| c | 8a1ff5a | bad-offset match cancelled from a register | 7,795 | 873 | 10,855 | 113.69 | 118.74 | 112.04 | literal decoder loop (1), parser descriptor checks into the build start (2, 3) |
| d | bda96a9 | descriptor checks registered | 7,955 | 872 | 11,005 | 115.45 | 114.85 | 109.94 | literal decoder loop and check stage |
| s | 3e349cd | d, stand-in decoders | 4,529 | 321 | 5,393 | 126.79 | 132.98 | 114.30 | parser fit check into the fetcher's back row (3) |
| e | 7378b93 | fit check off the parser's ready | 7,847 | 824 | 10,769 | 117.12 | 121.05 | 117.80 | literal decoder loop (1, 3), literal rank stage (2) |
| e2 | 7378b93 | e with `--placer static --router router2` | 7,847 | 824 | 10,769 | 98.09 | 103.81 | 106.48 | token-and-length loop (1), literal loop (2, 3) |
| f | d6264e1 | copier selects for Icarus | 7,853 | 817 | 10,805 | 117.72 | 109.13 | 118.75 | offset decoder loop (1, 2), literal decoder loop (3) |

Fmax in MHz, LUT4 and CCU2C from Yosys, cells as `TRELLIS_COMB` from nextpnr. Run s replaced the decoders with registered stand-ins (not committed) to time the lane's own logic. Run e2 used the settings of the full-image flow.

```
Info: 	        TRELLIS_COMB:   10805/  83640    12%
ERROR: Max frequency for clock 'clk': 117.72 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 109.13 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 118.75 MHz (FAIL at 120.00 MHz)
```

## Causes and fixes

Run a failed everywhere on the parser, whose byte select at the cursor fed the fixed-header and descriptor checks and through them the build enables, ten levels with ABC duplicating the select into each check. The bytes are now only latched and checked a cycle later, and the descriptor result is registered once more before it starts a build (run d). In run b the copier's 16-bit compare of the offset against the output position sat in front of the match issue and the token prefetch. A match with a bad offset is now issued like a good one and cancelled from a register before it leaves the staging register. The stand-in run s then showed the descriptor fit check reaching the fetcher through the parser's ready, so a descriptor that does not fit now still moves the cursor.

From run d on, every worst path of the real lane is inside a decoder's own lookup loop, from the head through the limit compare into the next head, with 6 to 7.3 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source offset_decoder.stream_buffer.streams[0].used.head_bits_TRELLIS_FF_Q_8.Q
Info:    routing  1.10  1.50 Net offset_decoder.head[8] (38,13) -> (38,7)
...
Info:      setup  0.00  9.16 Source offset_decoder.stream_buffer.streams[0].used.head_bits_TRELLIS_FF_Q_6.M
Info: 1.86 ns logic, 7.30 ns routing
```

The decoders meet 120 MHz alone with as little as 0.03 ns of slack (run record *Decoder forms out of context*). In the lane the placer spreads each decoder over 30 to 40 columns along the RAM row, between the fetcher and its own symbol RAMs, and the loops lose 5 to 10%. The full-image settings were worse (run e2).

## Rates

`make rate-16k rate-2k4k rate-1k rate-packages` at d6264e1 (Verilator 5.046 at -O3) passed every run. Three lanes with slots filled by the bench gave 466.7 MB/s for 16 KB chunks, 522.3 MB/s for 2 to 4 KB chunks, 510.6 MB/s for 1,000-byte chunks and 470.1 MB/s for the packages set. With the storage unit and four eMMC models they gave 513.1, 466.2, 354.9 (storage-bound at 390.6 MB/s, no target) and 415.0 MB/s. The flipped expect byte of `rate-2k4k` failed as it must.

The rate suite of `make -C tb/unit/lane check DECODER=real` gave 8,219, 8,219 and 5,076 decode cycles for the three 16 KB chunks (8,221, 8,227 and 5,084 before), and 574 to 584 cycles for a header with four Huffman tables (674 before). A copy of its bench (not committed) timed the parser's transfers at 17 to 27 cycles after the take for the first and 168 cycles later for the last.

## Checks run

At d6264e1: `python3 tb/run_tests.py 'lane_*' --jobs 3` passes 16 tests with `lane_smoke_icarus` as its listed miss. Icarus 13 now builds the lane, and the test stops in the bench at `tb/lane/tb_decode_lane.sv:621` (`$display does not support argument type`), so the miss's written reason is out of date. The 14 suites of `make -C tb/unit/lane check DECODER=real` pass, and the full-image `make lint` is clean. The DR-25 chunks of the corrupt set (`token-bad-code-length-live`, `length-bad-code-copier-waits`, `two-faults-token-before-length`) are required and pass in `lane_corrupt` and `lane_corrupt_stalls`.

## Not met or not checked

The lane does not meet 120 MHz on two of three seeds. Its best run passed one seed (run e, 121.05 MHz), and the last one reaches 117.72, 109.13 and 118.75 MHz. The cause is in the decoders' loops, whose margin alone is too small for the lane's placement. The lane's own logic was last timed alone at 3e349cd (run s), before the fit-check fix, and the worst path of runs e and f does not show how much slack it has now. Ports are unconstrained and no floorplan was used. The picture `2026-12-20-lane-five-streams-placement.png` is seed 2 of run e (DP16KD red, logic blue, flip-flops green).
