# Whole image after the link mends

The link mends (ec06ae0, 3a0c559) changed the link control, the transmitter,
the dispatcher and the receiver, so the image was laid out again. Each round
is `make -k -j8 route-seeds SEEDS="1 2 3 4 5 6 7 8"` with the image's
settings (`--placer static --router router1`), eight seeds side by side,
with no allow-fail option. Figures are Fmax in MHz against dec 90, sys and
rx 150.01, emmc, ctrl and capture 50.

## 3a0c559, the mends alone

Seed 7 met every clock, and of seeds 9 to 12, run after it, seed 11. sys
missed on six of the first eight seeds on two kinds of path: the frame
FIFO's block RAM output (4.26 ns clock-to-output) routed 2.8 to 3.3 ns to
the output slots (seeds 1, 4, 5), and nine levels from the transmitter's
state through the FIFO read decision to its head decode (seeds 2, 3, 6). rx
missed on seeds 4 and 8 on seven levels from the receiver's input register
through the marker compare into the training state.

| Seed | capture | ctrl | dec | emmc | rx | sys |
|---|---|---|---|---|---|---|
| 1 | 181.62 | 126.90 | 94.38 | 86.93 | 179.50 | 133.10 (miss) |
| 2 | 170.15 | 119.77 | 84.93 (miss) | 112.68 | 162.52 | 142.55 (miss) |
| 3 | 167.08 | 127.83 | 98.42 | 105.54 | 157.28 | 129.02 (miss) |
| 4 | 182.62 | 121.73 | 90.46 | 99.74 | 146.24 (miss) | 141.20 (miss) |
| 5 | 160.57 | 125.23 | 93.96 | 112.79 | 155.33 | 141.24 (miss) |
| 6 | 174.03 | 125.61 | 84.40 (miss) | 104.14 | 161.52 | 143.14 (miss) |
| 7 | 173.19 | 121.89 | 99.64 | 104.91 | 160.18 | 160.75 |
| 8 | 181.52 | 124.95 | 93.01 | 112.22 | 143.62 (miss) | 161.13 |
| 9 | 189.57 | 122.43 | 87.44 (miss) | 104.96 | 164.74 | 152.93 |
| 10 | 179.02 | 121.97 | 91.70 | 100.84 | 162.31 | 146.31 (miss) |
| 11 | 176.24 | 114.84 | 94.22 | 105.22 | 178.67 | 157.95 |
| 12 | 166.94 | 124.02 | 91.39 | 109.46 | 181.42 | 141.06 (miss) |

## c969ad0, the committed image

The marker compare runs a cycle ahead from the pins' word, the payload's
last-word compare is a register, and a landing register sits behind the
frame FIFO's block RAM. rx met on every seed (156.37 to 183.39). Seeds 2
and 6 met every clock; seeds 1, 4, 5, 7 and 8 missed sys and seeds 3 and 7
missed dec by 0.2 to 1.1 MHz. The sys misses left were one loop: the frame
FIFO's block RAMs were placed 40 to 100 columns from the transmitter, and
the slot flags beside the transmitter reached the landing register's
enable and the RAM's fetch beside the RAM in one cycle, 2.1 to 2.6 ns of
routing each way. The dec misses run from the scheduler's synchronized
`storage_reset` into the enables of its entry registers (11.25 ns, 2.71 ns
of logic).

| Seed | capture | ctrl | dec | emmc | rx | sys |
|---|---|---|---|---|---|---|
| 1 | 192.90 | 117.04 | 101.19 | 100.32 | 181.92 | 131.11 (miss) |
| 2 | 175.65 | 120.22 | 102.66 | 97.02 | 170.62 | 160.62 |
| 3 | 182.02 | 118.39 | 88.86 (miss) | 106.86 | 156.37 | 158.25 |
| 4 | 200.96 | 111.15 | 90.13 | 110.38 | 183.39 | 136.15 (miss) |
| 5 | 178.57 | 126.44 | 95.11 | 108.64 | 168.49 | 138.50 (miss) |
| 6 | 184.40 | 129.22 | 95.50 | 106.68 | 165.51 | 155.26 |
| 7 | 174.34 | 111.32 | 89.77 (miss) | 105.91 | 174.86 | 146.54 (miss) |
| 8 | 171.70 | 126.79 | 91.92 | 98.96 | 156.54 | 143.20 (miss) |

Seed 2 is the committed seed. Of the four seeds that `make route-seeds`
runs by default (1 to 4) only seed 2 meets every clock; seed 6 is the
other seed that does. Packed: 51,394 of 83,640 logic cells (61.4%), 35,752
flip-flops, 155 DP16KD. `make bitstream SEED=2` gave 1,502,551 bytes.
Worst sys path of seed 2, 6.23 ns:

    clk-to-q  0.40  0.40 Source link_unit.control.state_TRELLIS_FF_Q.Q
    setup  0.29  6.23 Source link_unit.transmitter.word_count_TRELLIS_FF_Q.LSR
    1.58 ns logic, 4.64 ns routing

![placement of seed 2](2026-12-22-image-link-mends-seed2.png)

## 52663b5, the fetch side's own slot count (taken back)

The fetch side counted the output slots from its own fills and the
registered takes, so that no consumer flag reached the RAM side in one
cycle. Only seed 1 met every clock: sys 153.42, 139.74, 136.80, 139.76,
147.12, 140.61, 143.95 and 144.99 on seeds 1 to 8, dec 86.70 on seed 6.
The fill decision, now made beside the RAM, had to reach the 144 slot
registers beside the transmitter across the die instead. It was taken back
at 8c504d2, whose RTL is that of c969ad0 with a lint fix in a simulation
check.

## Timing checks on seeds 2 and 6 (c969ad0)

`make timing-checks SEED=2` and `SEED=6`: hold, crossings and interfaces
passed on both.

| Check | Seed 2 | Seed 6 |
|---|---|---|
| hold, worst fast / slow (dec) | 0.317 / 0.393 ns, no violation | 0.317 / 0.393 ns, no violation |
| crossings | 35 rows within bound, largest 6.24 / 20.00 ns | passed |
| link transmit, left | 0.397 ns (A) | 0.397 ns (A) |
| link receive, each side | 0.193 ns (A) | not taken down |
| eMMC inputs, each side | 0.230 ns | not taken down |
| eMMC CMD setup / hold | 2.467 / 7.169 ns | 2.561 / 7.607 ns |
| quad-SPI input setup / hold | 13.492 / 33.492 ns | 13.436 / 33.436 ns |
| flash MOSI setup / hold, CS_N setup | 16.238 / 30.363, 33.932 ns | 16.209 / 30.269, 33.946 ns |

The crossing table of the clocks specification and the tables of Interface
timing are those of seed 2.

## Not run on this image

The rate runs at the TX pins, the full test group, coverage, the
gate-level tests and the Murphi models were not run on c969ad0. The short
test group passed on c969ad0 (100 tests) and the planted faults on 8c504d2
(`make mutants`, 8 passed).
