# Asset decompressor image

This is the FPGA image of the asset-storage board of the console development
kit. Four eMMC devices in DDR52 mode hold game packages in the team's
chunked, Huffman-coded format. The image reads the chunks, decompresses them
in three decode lanes and streams them in request order to the console SoC
over eight 600 Mb/s LVDS pairs, with a target of 400 MB/s sustained.
Registers, counters, an error log and a safe configuration-flash update sit
behind a quad-SPI target. The device is an LFE5U-85F in the CABGA381
package, speed grade 8.

The design is described in the specification, the ports and registers as
seen from outside in the interface document, and the review findings with
their covers in the design review table, all three in `doc/`.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table |
| `rtl/` | SystemVerilog of the image, by unit (`top`, `lane`, `emmc`, `sched`, `link`, `ctrl`, `common`) |
| `constr/` | the LPF, arranged by clock and interface |
| `syn/` | synthesis, packing, place and route, pin check, reports, out-of-context flow |
| `model/` | bit-exact C++ model, encoder, corruptor, packer and test-set generator; `model/murphi/` holds the link protocol models |
| `tb/` | testbenches, bus-functional models, the test list and runner, rate benches |
| `tests/cases/` | test sets written by the project's generator |
| `tools/` | CI driver, document check, planted-fault runner |
| `runs/` | records of the runs that decided something |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It renders the documents, builds and runs the model's unit tests, checks
that the committed test sets regenerate byte for byte, lints the whole image
with Verilator, checks the pins against the package database, runs the
short testbench group, synthesizes the image with Yosys, packs it with
nextpnr for the LFE5U-85F, CABGA381, speed 8, and runs the planted-fault
table. It ends with one `N passed, N failed` line. At 23f8ee3, `bash .ci/run` in a
clean clone with an empty HOME printed `73 passed, 0 failed` in 23 min 50 s,
of which synthesis took about 9 minutes and the short testbench group 9. The tools it uses are
Yosys 0.69 (with `read_slang`), nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus
Verilog 13, g++ 12 and Python 3 with docutils.

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make model` | runs both Murphi models of the link protocol (installs rumur from Debian if missing) |
| `make tb-full` | every testbench, long runs included |
| `make route SEED=n`, `make route-seeds` | full place and route, one seed or four side by side |
| `make bitstream` | packs the routed image with ecppack |
| `make rate-16k`, `make rate-2k4k`, `make rate-packages` | full-length Verilator rate runs |
| `make cases` | regenerates the committed test sets |

Results go to `build/`, which may be a link to a cache folder. Each flow
stage reruns when the content of its inputs changes.

## Status

Figures name the run record in `runs/` that made them and the commit it
ran on. The commit of this README's figures is given with each row.

| Item | State | Figure and record |
|---|---|---|
| Chunk format, statuses and check order | specified | specification, section Chunk format |
| Bit-exact model, encoder, corruptor, packer, generator | built, 16 unit tests pass | ratios: text 2.28, tables 2.56, runs 13.7, match-heavy 2.61, all-literal 1.505, incompressible 0.986 (*Model: compression ratios of the generated sets and unit tests*, e23f99c and 7368b0a) |
| Link protocol models (Murphi) | both run to completion | messages 3,397,204 states in 61 s, dispatcher 1,014,672 states in 13 s, no error, 15 planted bugs (*Link protocol models in Murphi*) |
| Array decoder at 120 MHz out of context | met | two-loop 121.3 to 123.2 MHz, 2,697 LUT4; one-loop 133.7 to 136.9 MHz, 2,535 LUT4 (*Array decoder out of context*, 496a34d) |
| Decode lane at 120 MHz out of context | not met | 114.6, 115.3 and 119.2 MHz with the real decoders, 24,934 cells (*Decode lane timing with the real decoders*, 0f7d6b6) |
| Top-level testbench at the pins | short group passes | chunks of the smoke and corrupt sets end to end at 600 Mb/s with credit holds, NAKs, drops, clock stops, and the review cases (spoiled inbound messages, console reset, dec reset) (*Chunks end to end through the whole image*) |
| Full testbench group (`make tb-full`) | run once | at 7558655, 64 tests: all pass except `storage_smoke_icarus` (known miss), `top_rx_reset` (fixed at 5c0e41a and passing since) and `top_chunks_icarus`, which had not finished after 40 minutes of Icarus time and has no result |
| Four-state run (Icarus) | passes | `top_reset_icarus`: whole image, no unknown control output after reset |
| Other units out of context | met | scheduler 130.6 to 137.1 MHz at 120; storage emmc 98.7 to 104.8 MHz at 67; control all five clocks; link dispatcher 123 to 131 MHz at 120, transmitter 212 to 221 at 200, receiver 197.6 to 206.7 at 200 (misses 200 on two seeds, meets its 150 MHz) |
| Lanes' own rate (rate runs, lanes alone) | met | 16 KB chunks 466.8 MB/s, 2 to 4 KB 522.0 MB/s, mixed packages 469.3 MB/s against 400 (*Rate of 16 KB chunks at 1.5:1*, *Rate of 2 to 4 KB chunks at 1.5:1*, *Rates of mixed packages and of a slow chunk*, ebb51b1) |
| Storage, scheduler and lanes together | met | with streaming reads: 16 KB chunks 482.0 MB/s on the storage side (434.9 MB/s over the whole set, first loads included), 2 to 4 KB 467.7 MB/s, mixed packages 434.6 MB/s against 400; slow chunk among fast ones never stops the output (*Storage side rates with back-to-back loads and streaming reads*, 125fa8e and c547ebf; the earlier misses are in *Rate of 16 KB chunks at 1.5:1* and its companions, ebb51b1) |
| Whole image placed and routed | routed once, timing not met | run D at 300b154: 69,429 cells (83%), 154 DP16KD; dec 61.66 MHz, sys 72.28, rx 94.40 against 90, 150, 150 (*Top level: synthesis, pins, packing and first routes*). At c5e956d the image fills 96% and does not route (*Whole image, place and route at commit c5e956d*) |
| Pins against the package | checked in CI | 82 pins, bank and pair rules, clock frequencies (`syn/check_pins.py`) |
| eMMC capture window over PVT | closes on paper | worst case 0.23 to 0.72 ns to spare with per-device input delays (specification, section Storage side; *Storage out of context with the input-delay trim*) |


## Known issues

Each entry is a miss, a failing test, a part not built or a weakness found
by a review or a probe, with its reason.

1. **Timing of the whole image is not met.** The only routed run (run D,
   300b154) reached dec 61.66 MHz, sys 72.28 MHz and rx 94.40 MHz against
   90, 150 and 150 MHz. Its worst dec and sys paths ran from a dual-clock
   FIFO's RAM output back into its own read enable; the FIFO now presents
   its data from a fabric register, which has not been routed yet. The lane
   with its real decoders reaches 114.6 to 119.2 MHz out of context against
   120 (*Decode lane timing with the real decoders*, 0f7d6b6), with 6 to
   7.5 ns of each 8.3 ns worst path in routing. Three different attempts at
   the lane's worst paths (register slices and precomputed compares,
   a granule queue between the word side and the loop, narrower checks and
   a prefix mask) each gained a few MHz and none reached 120 MHz on two
   seeds.
2. **The image is too large to route.** After packing at 32223e8 it fills
   97% of the logic cells (81,527 of 83,640 TRELLIS_COMB, 51,075 LUT4 and
   9,111 CCU2C from Yosys). At c5e956d, at 96%, router2 diverged on two
   seeds (*Whole image, place and route at commit c5e956d*). The three lanes
   take about 25,000 cells each out of context against a plan of about
   11,200 LUTs, mostly in the 24 stream bit buffers with their 128-bit word
   staging and the realignment multiplexers. The plan's LUT figures are
   estimates; the device is the external limit. Narrowing the stream port
   to 16-bit granules is the next step.
3. **The storage rates rest on the eMMC device model.** They hold with
   streaming reads, which pay the assumed 33.9 us access time once per
   device and stream, and with a clock stop between blocks placed 9 cycles
   after the last word. That delay relies on the model's assumed gap of 8
   clocks between blocks; a stop that lands inside a block costs a re-read,
   not data. A read can run past the last block of a device, so the packer
   never uses a device's last block. The streaming change has not had an
   independent review yet.
6. **Hold timing is not analysed**, because nextpnr-ecp5 0.11 reports no
   hold figures. The routed delays of the clock crossings and the skew of
   the eight transmit pairs are not reported yet, and the SoC receiver
   window they are budgeted against is an assumed figure.
7. **`top_chunks_icarus` has no result.** The whole image under Icarus had
   not finished after 40 minutes at 7558655. `storage_smoke_icarus`, listed
   here before, failed because Icarus 13 ignores a `break` out of a loop
   whose body declares a variable, and the eMMC device model's read loop
   declared one, so a single-block read never stopped. The declaration moved
   out of the loop and the test passes (129 s).
8. **Not run yet:** line coverage of the whole image, the gate-level smoke
   test of the synthesized netlist, routed runs on four seeds and a
   bitstream of the whole image.
9. **A calibration probe that never gets its data costs 100 ms a probe.**
   A probe that ends by the data timeout is not followed by `CMD12`, so the
   device stays in the data state and ignores the next `CMD17`, and every
   later probe of that device waits the full data limit while the sweep
   holds all four hosts. It was seen once, with a stalled read planted
   during the bring-up sweep (run record *Domain resets and storage faults
   at the top level*), and not traced cycle by cycle.
10. **The storage read port relies on two synchronizers agreeing.** The
    entry FIFO's flush and `storage_reset` carry the same emmc reset into dec
    through separate two-flop synchronizers. In simulation they resolve on
    the same edge, but on the board one may be a cycle late, and the
    scheduler, whose `read_ready` ignores `storage_reset`, can then take an
    entry of a dropped load while `storage_reset` is asserted. The entry is
    discarded by its load number. Before 76378a4, which moved
    `storage_reset` onto dec edges, `top_emmc_reset_read` failed on exactly
    this.

