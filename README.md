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
| `syn/` | synthesis, packing, place and route, pin check, reports, out-of-context flow, timing checks in OpenSTA (`syn/sta/`) |
| `model/` | bit-exact C++ model, encoder, corruptor, packer and test-set generator; `model/murphi/` holds the link protocol models |
| `tb/` | testbenches, bus-functional models, the test list and runner, rate benches |
| `tests/cases/` | test sets written by the project's generator |
| `tools/` | CI driver, full-size run driver, document check, planted-fault runner |
| `runs/` | records of the runs that decided something |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It renders the documents, builds and runs the model's unit tests, checks
that the committed test sets regenerate byte for byte, lints the whole image
with Verilator, checks the pins against the package database, runs the
short testbench group, synthesizes the image with Yosys, packs it with
nextpnr for the LFE5U-85F, CABGA381, speed 8, and runs the planted-fault
table. It ends with one `N passed, N failed` line. Three lanes run side by
side: the unit checks, documents, model, lint, pins, synthesis and packing;
the short testbench group; and the planted faults. At 408306e,
`bash .ci/run` in a clean clone with an empty HOME printed `147 passed,
0 failed` in 23 min 30 s on an otherwise idle machine. The longest step is
the short testbench group (104 tests, 23.5 minutes at six jobs), which grew
by the slot-word, scheduler, eMMC, link reset and counter tests; the
planted faults take 14.9 minutes. The tools it
uses are Yosys 0.69 (with `read_slang`), nextpnr-ecp5 0.11.1, Verilator
5.046, Icarus Verilog 13, OpenSTA 3.1.0 for the planted hold case, g++ 12
and Python 3 with docutils.

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make full` | every result from committed files, side by side under a core budget (`tools/full.py`): the CI checks, every testbench, coverage, the rate runs of the core and of the whole image, the gate-level tests, the Murphi models, four seeds, the committed seed's route and bitstream, and the timing checks on the committed seed and on another seed that met every clock; each step's result and duration are printed, and the target fails if any step failed |
| `make model` | runs both Murphi models of the link protocol (installs rumur from Debian if missing) |
| `make tb-full` | every testbench, long runs included |
| `make coverage` | every Verilator test with line coverage, reported per unit, failing under 90% |
| `make route SEED=n`, `make route-seeds` | full place and route, one seed (1 unless given) or four side by side |
| `make bitstream` | packs the routed image with ecppack |
| `make hold SEED=n` | hold of a routed seed in OpenSTA (3.1.0) from nextpnr's SDF, both delay corners |
| `make crossings SEED=n` | routed delay of every clock crossing against the bound in the clocks specification |
| `make interfaces SEED=n` | the interface budgets of the specification from a routed seed |
| `make timing-checks SEED=n` | the three above, each run even when one before it fails |
| `make floorplan SEED=n` | units, logic cells by region of the die and block RAM columns of a routed seed (`syn/floorplan.py`) |
| `make hold-case` | the planted hold case through nextpnr, the SDF script and OpenSTA; CI runs it among the unit checks (7 s) |
| `make breakdown` | per-module table of cells from synthesis with the hierarchy kept |
| `make gate-smoke`, `make gate-chunks` | top-level tests on the synthesized netlist |
| `make rate-16k`, `make rate-2k4k`, `make rate-1k`, `make rate-packages` | full-length Verilator rate runs of the storage side and lanes |
| `make rate-image` | full-length rate runs of the whole image at its pins, every set at 70% and at the device model's own figure, `RATE_JOBS` at a time, and one run that must fail on an inverted expect byte; `make rate-image-16k` (also `-2k4k`, `-1k`, `-packages`, `-alternate`) runs one set, at the settings in `RATE_DEVICE` (`70 own` unless given) |
| `make cases` | regenerates the committed test sets |

Results go to `build/`, which may be a link to a cache folder. Each flow
stage reruns when the content of its inputs changes.

The gate-level test simulates the flattened netlist that `synth_ecp5`
writes, with every LUT, carry, flip-flop, LUT RAM and block RAM, in
Verilator. The PLLs, the edge clock and its divider, the DDR registers, the
input delays and USRMCLK stay black boxes and run as their RTL models,
because Yosys has no simulation model of those primitives, so their
settings are not checked by it. Nor are timing, pins or I/O cells. The
block RAMs run on the project's DP16KD model in `tb/gate/`, which `make
gate-ram-check` compares with the RTL of the image's RAM shapes. The nets
that the top-level bench reads inside the image are kept in synthesis,
which adds about 1% LUTs. Synthesis takes about 7 minutes and the
Verilator build about 25, then `top_pins` runs in 11 s. A scenario of the
bench that forces a net inside the image stops on the netlist, because the
force would not reach it.

## Status

Figures name the run record in `runs/` that made them and the commit it
ran on. The image's RTL last changed at cf25f77, where the lanes' chunk
reports got a queue in hand-over order and the dispatcher's epoch-change
event a single cycle. The layout rows come from that commit. Rate runs,
the full test group, coverage, gate-level tests and the Murphi models were
not run on this RTL, so their rows give older commits.

| Item | State | Figure and record |
|---|---|---|
| Chunk format, statuses and check order | specified | five streams a chunk, packed on the devices on 16-byte slot words, with chunks of 16 blocks or more moved to a block boundary where they would touch one block more (specification, section Chunk format) |
| Bit-exact model, encoder, corruptor, packer, generator | built, 19 unit tests and 25 planted faults pass | at b19a6a7 (`make -C model test`, `make -C model planted`); every committed set regenerated with slot-word placement and checked by `chunkmodel check`, statuses and expected bytes unchanged |
| Link protocol models (Murphi) | both run to completion, not run on this RTL | messages 3,397,204 states in 72 s, dispatcher 1,014,672 states in 18 s, no error, at e48acb2 (*Full test group, rates, gate-level smoke test and protocol models on the final image*); the messages have not changed since, but the models hold no toggle value through a reset, so they cannot show the mends of the epoch handshake at ec06ae0, 3a0c559 and 1f462b4 |
| Decoder forms at 120 MHz out of context | met on every seed | literal 131.23 / 122.93 / 129.25 MHz, offset 138.70 / 138.87 / 132.73, token and length 125.87 / 135.35 / 130.14 (*Decoder loops in the lane out of context*, d7cc519); the lane's build bound is 584 cycles and sets the smallest chunk, 864 bytes (specification, section Smallest chunk for 400 MB/s) |
| Decode lane at 120 MHz out of context | met with the image's placer, not with the stock flow | 11,093 cells against a plan of 15,500; 123.84 / 124.55 / 119.77 MHz with `--placer static` and router1, 117.44 / 115.30 / 112.98 with the stock settings (*Decoder loops in the lane out of context*, d7cc519) |
| Storage unit with slot-word loads out of context | timing met, over its cell budget | emmc 118.27 / 121.48 MHz against about 67, 10,413 cells against 9,500 (*Storage out of context after the change to slot-word loads*) |
| Scheduler with slot-word loads out of context | met | 130.23 / 124.69 MHz against 120 MHz, 1,986 LUT4 at a783123 (*Scheduler out of context with slot-word loads*) |
| Packed image | met | 51,409 of 83,640 logic cells (61.5%), 35,759 flip-flops and 155 of 208 DP16KD at cf25f77 (*Whole image after the lane report queue*), against 80% |
| Whole image placed and routed | met on the committed seed 1 and on seeds 3, 5 and 8; of seeds 1 to 4 on seeds 1 and 3 | eight seeds at cf25f77 with router1: dec 96.22 / 92.36 / 95.43 / 89.55 / 99.35 / 97.01 / 88.94 / 96.78 MHz, sys 172.59 / 146.89 / 151.58 / 144.24 / 171.47 / 149.48 / 140.39 / 160.05, rx 154.58 to 174.67 on all; `make bitstream SEED=1` gave 1,507,828 bytes (*Whole image after the lane report queue*) |
| Rates at the TX pins (full-length Verilator, whole image) | met for three of the four sets at 70%, missed for the mixed packages | at b94c27d, at 70% and at the device model's own gap: 414.3 / 427.6 MB/s (16 KB), 409.2 / 476.5 (2 to 4 KB), 406.0 / 465.0 (1,000 bytes), 360.5 / 451.0 (mixed packages), 337.8 / 394.2 (two packages alternating, derived 333.8 / 407.0), every chunk matching the model (*Rate at the TX pins of the whole image*; specification, section Storage) |
| Rates of the storage side and lanes with an ideal dispatcher | met | at 028f788, lanes alone and with storage at the device model's own gap: 466.7 / 579.6 MB/s (16 KB), 522.0 / 491.1 (2 to 4 KB), 510.6 / 469.3 (1,000 bytes), 469.9 / 431.6 (committed packages set); the slow chunk among fast ones never stops the output; `make -j2 rate-16k rate-2k4k rate-1k rate-packages`, 365 s (no record of its own; the earlier figures are in *Full test group, rates, gate-level smoke test and protocol models on the final image*) |
| eMMC device model at the requirements' 70% | set by `+emmc_gap=92` | 64 blocks streamed at 69.944 MB/s, and at 90.781 MB/s with the model's own gap (*eMMC device model at 70% of its raw rate*) |
| Testbenches | full group passes but for one known miss | 137 tests at ddada02: 133 passed, three failed on bench expectations written for whole-block loads, which were corrected and pass again, and `top_chunks_icarus` is the known miss (*Full test group on the slot-word image*). The tests of the review findings DR-27 to DR-31 are named in the review table |
| Four-state run (Icarus) | passes | `top_reset_icarus` and `clock_reset_icarus` in CI: no unknown control output after reset |
| Line coverage | not measured on this RTL | 97.2% of 4,176 lines at e48acb2 (*Line coverage of the full group on the final image*); the storage side, scheduler and link changed since, and coverage was not run again |
| Gate-level smoke test | not run on this RTL | passed on the synthesized netlist of 4078ba8 (*Full test group, rates, gate-level smoke test and protocol models on the final image*); not run again since |
| Hold (OpenSTA on the routed SDF) | met on seeds 1 and 3 | worst slack 0.394 ns fast and 0.474 ns slow on seed 1, 0.317 ns and 0.393 ns (dec) on seed 3, no violation, at cf25f77 (*Whole image after the lane report queue*); the method and its planted case in *Hold check of the routed image in OpenSTA* |
| Clock crossings in the routed delays | within bound on seeds 1 and 3 | 35 rows; largest bounded delay 6.38 ns against 20 ns on seed 1 and 6.94 ns on seed 3 at cf25f77 (clocks specification, section Clock-domain crossings; *Whole image after the lane report queue*) |
| Interface budgets | close on seeds 1 and 3, the link and eMMC inputs on assumed figures only | least margins of seed 1 at cf25f77: link transmit 0.40 ns with an assumed 0.40 ns bridge skew from bank 6 to bank 7, receive 0.19 ns each side, eMMC inputs 0.23 ns each side, eMMC CMD setup 2.28 ns, quad-SPI input setup 13.14 ns, flash MOSI setup 16.67 ns (*Whole image after the lane report queue*; method in *Interface budgets on the edge-clock bridge, the quad-SPI table and the flash's first bit*) |
| Pins against the package | checked in CI | 82 pins, bank and pair rules, clock frequencies (`syn/check_pins.py`) |
| eMMC capture window over PVT | closes on paper | worst case 0.23 to 0.72 ns to spare with per-device input delays (specification, section Storage side; *Storage out of context with the input-delay trim*) |

## Known issues

Each entry is a miss, a failing test, a part not built or a weakness found
by a review or a probe, with its reason.

1. **Every clock is met on four of eight seeds.** At cf25f77 seeds 1
   (committed), 3, 5 and 8 meet every clock, which meets the requirements'
   committed seed and one of three others, but seeds 2, 4, 6 and 7 miss
   sys (140.39 to 149.48 MHz) and seeds 4 and 7 miss dec (89.55, 88.94).
   The sys misses run from the link control's clock idle flag and state
   into its own state enable and into the reset of the transmitter's word
   count, which the placer puts far apart. The dec misses are in the
   scheduler's read decision (*Whole image after the lane report queue*).
2. **The decode lane misses 120 MHz out of context with the stock flow.**
   It meets it on two seeds of three with the image's static placer and
   router1. The remaining paths are each loop's queue control and the
   token-and-length window, about 8 LUT levels (*Decoder loops in the lane
   out of context*).
3. **The mixed packages miss 400 MB/s at 70%, and the rates rest on the
   eMMC device model.** At the TX pins with the devices at 70% the mixed
   packages give 360.5 MB/s. Sixteen of their 175 chunks are package tails
   of text compressed 1.03:1 to 1.3:1, mostly under the smallest chunk of
   864 bytes, and while they hold slots the devices wait, busy only 83 to
   89% of the window (*Rate at the TX pins of the whole image*). Two
   packages requested alternately give 394.2 MB/s at the model's own gap
   against a derived 407.0, with the devices idle 3 to 9% for a reason not
   traced, and 337.8 MB/s at 70%, where no target applies. The access time
   of 33.9 us and the gaps between blocks are assumed figures of the model.
4. **Hold and interface timing rest on what nextpnr's SDF models.**
   nextpnr-ecp5 0.11.1 gets hold wrong between a clock and a copy of it made
   through logic (*Hold check*), so hold is checked in OpenSTA on the
   routed SDF (`make hold`). The SDF gives every global and edge clock
   branch zero delay and the dedicated pad connections fixed delays, so
   neither tool sees the skew of the clock networks, and the transmit,
   receive and eMMC input budgets rest on assumed figures only, the SoC
   receiver window among them (*Clock crossings and interface budgets in
   the routed delays*). The transmit clock pair is in bank 7 and its data
   pairs in bank 6, behind the edge-clock bridge, and no data sheet figure
   was found for that skew. The budget assumes 0.40 ns, leaves 0.40 ns and
   holds for a bridge skew under 0.80 ns, so the margin must be confirmed
   before the pinout is relied on (*Interface budgets on the edge-clock
   bridge, the quad-SPI table and the flash's first bit*). Hold was checked
   in OpenSTA on seeds 1 and 3 of the layout at cf25f77.
5. **`top_chunks_icarus` has no result.** The whole image runs too slowly
   under Icarus for the chunk run and times out after 3,600 s.
6. **Weaknesses found by reading, not fixed.**
   - The Murphi planted bug `no-session-echo` is caught only near the
     five-minute limit (272 s on two threads).
   - The `storage` bench and the eMMC host repeat small blocks per device
     and per command state (device-indexed `case` statements, the command
     issue steps), found by the duplicate report and left as they are.
   - The receiver status snapshot copies the sys-domain session in rx
     without synchronization, so an `RX_STATUS` read taken in the rx cycle
     in which a link drop changes the session can show a mix of old and new
     session bits (*Clock crossings and interface budgets in the routed
     delays*).
   - Verilator counts no continuous assignment, so line coverage is an
     upper bound.
   - With slot-word loads a host can hold up to six loads without a status,
     and `host_idle` falls and rises with the first status. The scheduler
     reissues loads on the emmc reset itself, not on `host_idle`, so this is
     harmless today, but the storage chapter's rule about `host_idle` would
     misfire with loads queued ahead.
   - The host's held error status is matched to its load by number. Two
     loads in a row with one number are told apart only by position, and no
     test covers that case.
   - A lane's hand-over waits while its last chunk report is pending, so
     a report cannot be overwritten however close the hand-overs come. No
     test reaches that wait: `top_report_overlap` passes with it removed,
     because the report queue alone keeps up there (*Whole image after the
     lane report queue*).
   - The lanes, the link and the dec side of the storage unit still sample
     the asynchronously asserted `dec_rst` through one register. The reset
     lasts three cycles or more, so we judge it harmless, but it is not
     proven.
7. **The storage unit is over its cell budget out of context.** With loads
   of slot words it takes 10,413 placed cells out of context against the
   9,500 that the design overview gives the four hosts, up from 9,344
   (*Storage out of context after the change to slot-word loads*), mainly
   for the 32-bit block registers and adders of the follow-on test and the
   descriptor queue. The packed image is 61.5%.
8. **The release run is not made.** `make full` (tools/full.py, every step
   side by side under a core budget) was run only for its model step, and
   not from a clean checkout with build/ empty. Line coverage, the
   gate-level tests and the Murphi models were not run on the final RTL,
   and `VERSION` is not set.
9. **Planted-fault rows 8, 10 and 11 are placed by hand**, on the session
   check of inbound requests, the scheduler's list write and the word
   count of a finished load, not drawn by the script.
10. **CI takes 24 to 26 minutes, above the 20-minute aim.** The short testbench
    group grew by about 30 tests of the slot-word loads, the scheduler and
    the eMMC command path, and by the link reset and counter tests, and sets
    the length of the run.
