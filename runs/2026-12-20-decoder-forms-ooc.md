# Decoder forms out of context

The lane now has three decoders on five granule-fed streams in place of four array decoders on eight word-fed streams. We timed each form alone with Yosys 0.69 `synth_ecp5` and nextpnr-ecp5 0.11.1 (`--85k --package CABGA381 --speed 8 --out-of-context`, stock settings), the clock at 120 MHz, seeds 1, 2 and 3 side by side:

    syn/ooc/ooc.sh -t literal_decoder -f rtl/lane/literal_decoder.files -c clk -m 120 -s "1 2 3" -o <out>
    syn/ooc/ooc.sh -t offset_decoder -f rtl/lane/offset_decoder.files -c clk -m 120 -s "1 2 3" -o <out>
    syn/ooc/ooc.sh -t token_length_decoder -f rtl/lane/token_length_decoder.files -c clk -m 120 -s "1 2 3" -o <out>

## Results

The literal decoder was run at 0589537, the other two at 49983c1. Their sources did not change between the two commits.

| Form | LUT4 | CCU2C | FF | DP16KD | DPR16X4 | Cells | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|---|
| literal | 1,461 | 188 | 834 | 2 | 26 | 2,171 | 130.53 | 120.88 | 120.76 |
| offset | 804 | 115 | 635 | 1 | 24 | 1,288 | 124.41 | 132.35 | 131.93 |
| token and length | 1,755 | 193 | 1,418 | 2 | 48 | 2,607 | 124.22 | 120.48 | 127.11 |

Fmax in MHz. LUT4, CCU2C, FF and DPR16X4 are Yosys counts, Cells is `TRELLIS_COMB` after packing. Counted as LUT4 plus two per CCU2C plus the six LUTs of each DPR16X4 (four RAM, two write), the forms take 1,993, 1,178 and 2,429 cells against the aims of 2,600, 1,500 and 2,600.

    Info: Max frequency for clock 'clk': 120.76 MHz (PASS at 120.00 MHz)    literal seed 3
    Info: Max frequency for clock 'clk': 120.48 MHz (PASS at 120.00 MHz)    token and length seed 2
    Info:         logic LUTs:   1755/83640     2%
    Info:         carry LUTs:    386/83640     0%
    Info:           RAM LUTs:    192/10455     1%
    Info:          RAMW LUTs:     96/20910     0%

Every form meets 120 MHz on all three seeds, two of them by little. The literal decoder's worst path on seed 3 is its rank stage, from the registered thermometer through the code length, the base select and the add into the rank (2.55 ns logic, 5.73 ns routing). The token-and-length decoder's worst path on seed 2 runs from a stream's offset through the stream select, the shared window and the head select into the head (2.23 ns logic, 6.07 ns routing).

## Against the array decoders

The array decoders were last timed in the run record *Array decoder timing in the lane's form, 2026-12-20*. A lane had one two-loop and three one-loop decoders.

| Per lane | LUT4 | CCU2C | Cells | DP16KD |
|---|---|---|---|---|
| array decoders, 0f7d6b6 | 10,506 | 1,757 | 16,576 | 5 |
| three forms | 4,020 | 496 | 6,066 | 5 |

The cut comes mostly from the bit buffer. The 128-bit word registers are gone, and the window is taken from two granules and the queue front at an offset of 0 to 15, so its select has 16 cases where the 48-bit register had 27. Written in two steps of four, the window select mapped to 144 LUT4 against 242 for one indexed part-select and 483 for the 27-case select, each synthesized alone. The head select in two steps (shift by 0, 4 or 8, then by the length modulo 4) mapped to 104 LUT4 against 176 for the twelve-way pick. The carry chains fell with the per-length fill arithmetic, and the raw table costs only register sets and resets on swap.

## Steps

| Run | Commit | Form | Change | LUT4 | Cells | Seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|
| a | 4751611 | literal | first form, 48-bit register, 27-case window | 2,168 | 2,882 | 104.26, 102.79, 104.31 |
| b | tree after 4751611 | literal | 16-case window, twelve-way pick | 1,987 | 2,701 | 113.65, 118.01, 121.39 |
| c | tree before 60559b3 | literal | window and head select in two steps | 1,297 | 1,991 | 126.66, 122.80, 122.84 |
| d | 60559b3 | offset | | 799 | 1,283 | 131.58, 133.35, 134.37 |
| e | 60559b3, ready change | token and length | | 1,546 | 2,396 | 123.26, 130.29, 117.04 |
| f | tree before 83ab217 | token and length | length stage | 1,857 | 2,709 | 134.12, 141.42, 130.53 |
| g | 6953c7b | literal | one-stream form without the length stage | 1,520 | 2,230 | 119.70, 123.14, 119.45 |
| g | 6953c7b | token and length | shared window | 1,737 | 2,589 | 121.89, 121.73, 126.86 |
| g | 6953c7b | offset | | 819 | 1,303 | 126.79, 134.26, 132.59 |

Run a failed on the fill arithmetic of the old buffer, from the compare through the binary length and the index subtraction into the refill flags. Run b failed from the offset through the window and the twelve-way pick into the head. Run e failed on seed 3 in the rank stage, where the stream's base select sat in front of the add. The token-and-length form got a stage for the binary code length and picks its stream's bases a stage early (run f). That stage made the literal decoder's mapped netlist larger (1,783 LUT4 with it against 1,501 without, Yosys alone on the tree of 83ab217), so the one-stream forms leave it out. At 6953c7b the literal decoder failed two seeds (run g) on the path from the compare through the shift decision into the queue enables. The issue signal now gates the buffer's results last instead of the thermometer first, and the queue's back entry loads whenever it is empty, which gave the results above.

Yosys maps the same RTL to quite different LUT counts after small changes elsewhere in the design, by up to 300 LUT4 for the literal decoder, so the figures of one run say little about a change of a few dozen LUTs.

## Checks run

At 8a1ff5a, with the decoder sources of 0589537, the decoder testbench (`make -C tb/unit/decoder run`) passes 335 cases for the literal form, 334 for the offset form and 354 for the token-and-length form. It measured 427 cycles from the first length transfer to `build_done` and 523 cycles from the first transfer of the literal array to the last table of the chunk (limit 700), 1.990 literal symbols a cycle with Huffman codes and 1.993 raw, 0.998 offsets a cycle, and 0.499 tokens and 0.499 length bytes a cycle. On the tree of 0589537 the 14 lane suites of `make -C tb/unit/lane check DECODER=real` pass and the full-image `make lint` is clean. All three forms compile under Icarus 13, but were not simulated there. The placement picture `2026-12-20-decoder-forms-placement.png` is the token-and-length decoder, seed 1 of the run at 49983c1.

## Not checked

The forms were timed alone, with unconstrained ports. The literal decoder has 0.05 and 0.06 ns of slack on seeds 3 and 2 and the token-and-length decoder 0.03 ns on seed 2, so the literal rank stage and the shared window are the first places to look if the lane misses the dec clock. No rate run was made with the new decoders.
