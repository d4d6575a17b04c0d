# Whole image timing, five-stream lanes

We routed the whole image of the five-stream lanes merged with main (commit 6e9921e) and then fixed the worst path of each failing clock, one round after another. Every run used the project flow in an export of the sources, with Yosys 0.69 `synth_ecp5` and nextpnr-ecp5 0.11.1 (`--85k --package CABGA381 --speed 8 --placer static --router router2`, no allow-fail option), seeds side by side:

    make route-seeds SEEDS="1 2 3 4" BUILD=<build>

Seed 1 is the committed seed. nextpnr prints one worst path per clock, so each round fixed what those paths showed and the next round showed the paths behind them.

## Runs

| Run | Sources | Change | Seeds |
|---|---|---|---|
| base | 6e9921e | none | 1, 2, 3 (4 stopped in the router) |
| v1 | 9da7558 and the transmitter reset register of d6533bb | dispatcher window registers and room register, FIFO full flag, transmitter head registers, transmitter reset register | 2 (1 stopped in the router) |
| v2 | 62bc735 and the same register | v1 and the reset copies in the top level | 1, 2, 3 |
| v4 | d6533bb | v2, the receiver's entry loads, the dispatcher's order head register, the scheduler's spare entry registers and the frame FIFO read reset register | 1, 2, 3, 4 |
| v5 | 789d72d without the decoder loop merge 7f9ead6 (0ee4bfe and the four v5 commits) | v4, the frame FIFO's spare output register, the link control's reset copy, the receiver's ack register, the hosts' emmc reset copies and the parser's next word index register | 2, 3 (1 and 4 stopped in the router) |

A run v3 (v2 with the receiver change alone) was stopped during placement to free the cores for v4.

Fmax in MHz per clock and seed (targets dec 90, sys 150, rx 150, emmc, ctrl and capture 50):

| Run | Seed | dec | sys | rx | emmc | ctrl | capture |
|---|---|---|---|---|---|---|---|
| base | 1 | 47.91 | 77.92 | 116.47 | 96.56 | 110.69 | 117.94 |
| base | 2 | 58.18 | 79.57 | 107.97 | 67.94 | 107.43 | 119.67 |
| base | 3 | 51.75 | 77.65 | 104.74 | 78.08 | 94.62 | 114.60 |
| v1 | 2 | 74.42 | 83.29 | 98.67 | 85.98 | 108.47 | 117.47 |
| v2 | 1 | 83.48 | 98.38 | 134.08 | 65.51 | 97.54 | 148.72 |
| v2 | 2 | 75.32 | 82.11 | 118.09 | 83.44 | 98.58 | 156.57 |
| v2 | 3 | 81.23 | 83.94 | 136.54 | 80.59 | 101.93 | 131.11 |
| v4 | 1 | 69.25 | 96.40 | 132.49 | 87.67 | 103.67 | 130.01 |
| v4 | 2 | 81.92 | 117.36 | 126.42 | 51.16 | 103.17 | 167.20 |
| v4 | 3 | 90.03 | 116.71 | 128.60 | 97.18 | 105.59 | 172.38 |
| v4 | 4 | 77.59 | 122.80 | 132.71 | 66.86 | 97.89 | 170.04 |
| v5 | 2 | 79.88 | 130.29 | 123.46 | 91.52 | 104.69 | 139.37 |
| v5 | 3 | 82.24 | 97.49 | 122.62 | 91.38 | 105.98 | 151.86 |

No run listed a hold violation. Before and after, as the range over the routed seeds:

| Clock | Target | base (seeds 1 to 3) | v4 (seeds 1 to 4) | Met in v4 |
|---|---|---|---|---|
| dec | 90 | 47.91 to 58.18 | 69.25 to 90.03 | seed 3 only |
| sys | 150 | 77.65 to 79.57 | 96.40 to 122.80 | no |
| rx | 150 | 104.74 to 116.47 | 126.42 to 132.71 | no |
| emmc | 50 | 67.94 to 96.56 | 51.16 to 97.18 | all |
| ctrl | 50 | 94.62 to 110.69 | 97.89 to 105.59 | all |
| capture | 50 | 114.60 to 119.67 | 130.01 to 172.38 | all |

```
Info: 	        TRELLIS_COMB:   48446/  83640    57%
ERROR: Max frequency for clock                  '$glbnet$sys_clk': 116.71 MHz (FAIL at 150.01 MHz)
ERROR: Max frequency for clock '$glbnet$rx_clock_p$TRELLIS_IO_IN': 128.60 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock                  '$glbnet$dec_clk': 90.03 MHz (PASS at 90.00 MHz)
```

The picture is the placement of v4 seed 3, the best run: lane 0 blue, lane 1 red, lane 2 green, storage orange, link purple, control cyan, scheduler magenta, top level yellow.

![v4 seed 3](2026-12-20-image-timing-placement.png)

The base image packs into 47,669 of 83,640 `TRELLIS_COMB` (57.0%) and 32,106 flip-flops, with 154 DP16KD. The v4 image packs into 48,446 (57.9%) and 32,688 flip-flops, with the same block RAMs. Most of the growth is the dispatcher's delay registers and the scheduler's spare entries.

## Causes and fixes

**Reset nets.** In the base run the dec and sys worst paths both started at a reset synchronizer in `clock_reset`, whose net crossed the die before it reached any logic:

```
Info:   clk-to-q  0.40  0.40 Source clocks.dec_reset.sync_reset_TRELLIS_FF_Q.Q
Info:    routing 11.64 12.04 Net dec_rst (118,28) -> (19,65)
Info:   clk-to-q  0.40  0.40 Source clocks.sys_reset.sync_reset_TRELLIS_FF_Q.Q
Info:    routing  5.41  5.80 Net sys_rst (106,33) -> (15,63)
```

Each lane, the scheduler, the storage's dec side and the link now take the reset through a register of their own in the top level, and the frame FIFO's read side and the transmitter take the link's sys reset through one more. Synthesis would merge registers with the same input, so each copy is a `(* keep *)` process. The copies cost seven flip-flops in the top level and two in the link.

**Frame start to the lanes' windows (dec).** Behind the reset, the dec path ran from the frame FIFO's level through the room compare, the frame start and `issue_read` to the window block RAM enables of a lane on the far side of the die, with up to 3.85 ns in one net:

```
Info:    routing  3.85 18.39 Net link_unit.dispatcher.issue_read (25,69) -> (114,69)
Info:      setup  0.26 19.32 Source lanes[1].decoder.window.halves[1].lanes[5].lane_ram.unchecked_memory.memory.0.0.CEB
```

The read enable, half and address now pass a register in the dispatcher and a register per lane, the returned data lands in a register before the mask, and the other frame FIFO entries are delayed by three cycles so their order is kept. The room is a register taken from the level with a margin of ten entries. The lane's window port is unchanged.

**Dual-clock FIFO write side (rx, capture).** In the base run the rx worst path ran from the notice and request FIFOs' read pointer synchronizers through the gray decode, the level and `write_ready` into their block RAM write ports (8.6 to 9.6 ns), and the capture worst path did the same into the data FIFOs' LUT RAM. The full flag is now a register worked out for both outcomes of the write, and the decoded read pointer is a register.

**Receiver (rx).** With the FIFOs fixed, the rx path ran from the input pins through the last nibble's CRC compare into the enables of the request and notice entry registers, which sit by the FIFOs' block RAMs (v1 and v2). The entries now load at every slot end and only their write enables wait for the CRC.

**Scheduler and dispatcher handshakes (dec).** With the reset copies in place, the dec paths of v2 crossed a unit boundary through a ready signal into the producer's FIFO output register: the scheduler's match and lane grant into `read_ready` of a storage port's entry FIFO (seeds 1 and 2, 9.7 and 11.0 ns of routing), and the dispatcher's table lookup into `order_ready` of the scheduler's sequence FIFO (seed 3):

```
Info:    routing  1.41  9.98 Net scheduler.device_read[2]_TRELLIS_FF_Q_CE_LUT4_D_Z[3] (68,32) -> (79,28)
Info:      setup  0.00 11.98 Source storage_side.host_slice[2].load_port.entry_fifo.read_data_TRELLIS_FF_Q_16.CE
Info:    routing  2.44 12.31 Net scheduler.order_fifo.fetch (35,44) -> (50,44)
```

The scheduler now has a spare entry register per device, so `read_ready` is a flop and a device still crosses one entry a cycle. The dispatcher takes the sequence FIFO's head into a register of its own first.

**Transmitter (sys).** The transmitter's FIFO read was decided from the kind, type and epoch of the FIFO's output register. It now takes them from registers loaded while an entry waits at the head, so an entry is taken at the earliest in its second cycle at the head, which the payload (one entry every two cycles) never notices.

## What still fails

emmc, ctrl and capture meet on every seed. dec meets on seed 3 only and not on the committed seed, and sys and rx meet on none. The v4 worst paths are these:

- dec, seed 1 (69.25 MHz): inside lane 0's parser, from the word index through the field select into the CRC register, 12.47 ns of its 14.44 ns in routing. Seed 2 (81.92 MHz) runs inside the scheduler, from an entry number through the load match into the slot write data. Seed 4 (77.59 MHz) runs inside lane 2's literal decoder loop, the path the lane's own timing work already named as its limit out of context. These are inside units and spread by the placement, not between units.
- sys (96.40 to 122.80 MHz): from the frame FIFO's read reset register through the read side's fetch and advance into its 72-bit output register, with the transmitter's read on the way (6.7 to 8.7 ns of routing, the FIFO's block RAMs placed up to 24 columns from its logic). On seed 4 it is the link's reset copy, placed 98 columns away from the link, into the credit FIFO and the link control. The fix would be an output stage in the FIFO whose block RAM fetch depends on registers only, and a second reset copy for the credit FIFO and the link control.
- rx (126.42 to 132.71 MHz): the receiver's own logic near the pins, from the input registers through the CRC compare into `last_ack` (seeds 1 and 4), the alignment search (seed 2) and the training pattern compare (seed 3), 5.9 to 6.3 ns of routing each.
- emmc passes, but on seed 2 only by 0.45 ns, on a path from the emmc reset synchronizer with 13.72 ns of routing to a host's ring RAM. The emmc reset wants the same copies as dec and sys.

## Round v5

The fifth round took the v4 paths listed above. We routed 0ee4bfe with the four v5 changes, exported at the time the route started, so the decoder loop rework that was merged into the branch during the run (7f9ead6) is not in these images. Apart from that merge, the routed sources differ from 789d72d only in a lint waiver comment in the storage unit.

| Clock | v4 path | v5 change |
|---|---|---|
| sys | read reset through the frame FIFO's fetch and advance into its 72-bit output register | `async_fifo` gets a `SPARE` option, set only for the frame FIFO. A word that leaves the block RAM while the output register is held waits in a spare register, so fetch and advance depend on registers only. |
| sys | seed 4, the link's reset copy 98 columns away, into the credit FIFO and the link control | the link control and the credit FIFO's read side take a reset copy of their own |
| rx | last nibble's CRC compare into the enables of the 16 `last_ack` registers | the slot's ack loads at every slot end and `last_ack` takes it a cycle later under one flag |
| emmc | `emmc_rst` with 13.72 ns of routing to a host's ring RAM (seed 2) | each host, its load port and its capture's emmc side take a reset copy of their own |
| dec | lane 0's parser, word index through an adder and the field select into `crc_low` (seed 1) | `next_index` is a register kept alongside `word_index` |

The image grows to 48,579 `TRELLIS_COMB` (58.1%) and 33,053 flip-flops, with the same 154 DP16KD. The spare, the slot ack, the reset copies and the parser registers account for about 100 of the 365 new flip-flops. We did not look into the rest.

Before and after on the seeds that routed:

| Clock | Target | v4 seed 2 | v5 seed 2 | v4 seed 3 | v5 seed 3 |
|---|---|---|---|---|---|
| dec | 90 | 81.92 | 79.88 | 90.03 | 82.24 |
| sys | 150 | 117.36 | 130.29 | 116.71 | 97.49 |
| rx | 150 | 126.42 | 123.46 | 128.60 | 122.62 |
| emmc | 50 | 51.16 | 91.52 | 97.18 | 91.38 |
| ctrl | 50 | 103.17 | 104.69 | 105.59 | 105.98 |
| capture | 50 | 167.20 | 139.37 | 172.38 | 151.86 |

No v5 run listed a hold violation.

```
ERROR: Max frequency for clock                  '$glbnet$sys_clk': 130.29 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock                 '$glbnet$emmc_clk': 91.52 MHz (PASS at 50.00 MHz)
```

Seeds 2 and 3 routed (seed 2 in 55 router iterations). Seeds 1 and 4 did not: their overuse fell to 35 and 9 wires (iterations 122 and 115) and then grew again, to 323 and 989 wires after 295 and 319 iterations, and we stopped them so the record could be written in time. nextpnr's estimates after placement, before routing, cover all four seeds (MHz, dec / sys / rx / emmc):

| Seed | v4 placed | v5 placed |
|---|---|---|
| 1 | 59.34 / 97.05 / 114.47 / 85.01 | 79.57 / 119.10 / 115.55 / 80.77 |
| 2 | 79.53 / 94.22 / 112.87 / 86.71 | 81.07 / 130.07 / 110.79 / 90.66 |
| 3 | 79.64 / 92.59 / 120.45 / 88.02 | 74.57 / 81.57 / 112.33 / 87.19 |
| 4 | 76.33 / 86.30 / 112.87 / 89.06 | 63.49 / 102.33 / 118.58 / 84.90 |

These are not routed figures. On seeds 2 and 3 the routed dec, sys, rx and emmc figures differ from the estimates by -1.19 to +15.92 MHz.

### What the v5 paths show

The changed paths left the worst-path lists of seeds 2 and 3. Neither has a sys path through the frame FIFO's fetch, an rx path into `last_ack`, an emmc path from the reset synchronizer or a dec path in the parser. The parser path was the worst of seed 1, which did not route, so its fix is shown only by seed 1's placer estimate for dec (59.34 to 79.57 MHz). The emmc reset copies fixed the seed 2 margin (51.16 to 91.52 MHz). Otherwise the round moved the limit to the next path without raising it. Seed 3 lost on dec, sys and rx, so the spread from one placement to the next is as large as what these changes gained.

- sys, seed 2 (130.29 MHz): inside the transmitter, from `sent_frame` through the `frame_behind` compare (`sent_frame <= high_frame` with the chunk distance) into the enables of `high_frame`, 10 logic steps in 7.68 ns. A registered compare would fix it.
- sys, seed 3 (97.49 MHz): from the link control's state through `link_running` and `drop_cause` into `rx_reset`, with the control's logic spread over three places (2.04, 2.74 and 1.87 ns nets between (19,59), (24,33), (4,57) and (16,38)). `drop_cause` is a wide combinational term and wants a register.
- rx (122.62 to 123.46 MHz): from the input registers through `complete` and the training compare into `center_moves` and the delay move of the alignment search, 6.7 ns of routing. The alignment logic needs the same treatment as the entries, a register between the pins' word and the decisions.
- dec (79.88 and 82.24 MHz): the scheduler's match, from `pending_number` through the entry match into the enables of `entry_number` and `entry_last`, 10.3 and 9.9 ns of routing over nine LUT levels. This path was not changed in v5.
- emmc (91.38 to 91.52 MHz): inside host 3 and the calibrator's member select, 9 ns of routing, with 41 MHz of margin.

```
Info:    routing  0.85  7.68 Net link_unit.transmitter.frame_behind_LUT4_D_Z (12,40) -> (11,40)
Info:      setup  0.00  7.68 Source link_unit.transmitter.high_frame_TRELLIS_FF_Q_5.CE
Info:    routing  2.74  7.93 Net link_unit.control.drop_cause (24,33) -> (4,57)
Info:    routing  1.52 12.52 Net scheduler.entry_valid_TRELLIS_FF_Q_3_CE_LUT4_D_Z (83,32) -> (77,30)
Info:      setup  0.00 12.52 Source scheduler.entry_number_TRELLIS_FF_Q_6.CE
```

### v5 checks

On the v5 sources the link quick check (`bash tb/link/run.sh`, all 18 lines pass), `python3 tools/unit_checks.py link scheduler storage lane` (4 pass, the lane check before the decoder merge) and `make lint` pass, as do the eleven FIFO tests (`python3 tb/run_tests.py 'fifo_*'`) with `SPARE` off and, from a copy of the FIFO bench with `SPARE` set, on. With a spare that loads the output register instead of the RAM word, that copy fails fifo_random (10,712 errors) and fifo_write_fast (3,077 errors). top_pins and top_chunks pass. top_pins and top_chunks pass (on the worktree with the decoder merge), and top_emmc_reset_read and top_release_at_chunk_end pass on an export of 789d72d. top_dec_reset and top_domain_resets fail on 789d72d, each on the bench's reset check at the start of a dec reset (`frame write: transfer at 9562159356 while the logic behind it is in reset`, and the same at 9282959244 ps). top_dec_reset also reports a `frame read` transfer at the start of a sys reset (10017218043 ps). The bench compares against `dec_rst` and `sys_rst`, while the link's dispatcher and frame FIFO take the link's reset copies a cycle or two later (since 62bc735), and v5 did not change the frame FIFO's write side or the dispatcher. Both tests fail the same way on 7f9ead6, the branch before the v5 changes (top_dec_reset with the same two errors at the same times, top_domain_resets at 9282937020 ps), so the failures come before v5. The bench change b0ced98, committed on the branch after these runs, checks each port against the reset copy of the unit behind it. We did not run the two tests after it.

### v5 not checked

The FIFO bench copy with `SPARE` set is not part of the test list. top_dec_reset and top_domain_resets fail before and after v5, so they do not show that v5 keeps the behaviour in those scenarios. The route of 789d72d with the decoder loop rework was not run. The SDF hold check, the rate benches and the full test group were not run.

## Checks

On d6533bb the link quick check (`bash tb/link/run.sh`, all 18 lines), the link and scheduler unit checks (`python3 tools/unit_checks.py link scheduler`) and the top tests top_pins, top_chunks and top_dec_reset (`python3 tb/run_tests.py ...`) passed. The Icarus four-state run top_reset_icarus passed on d6533bb too (952 output samples, 0 with an unknown), although tb/known_misses.txt still lists it. The storage, control and lane unit checks passed on the sources of v2 with the receiver change, and the eleven FIFO tests (`fifo_*`) after the FIFO change. The dispatcher bench now waits eight cycles instead of five before it looks for the TRAIN entries, and the loopback bench allows one frame with a bad CRC-32 with `+damage`, because the three extra cycles put a frame on the line when the NAK's epoch change aborts it, which the specification allows. A full flag that ignores the write fails fifo_write_fast, and a scheduler whose entry register never loads from the spare fails the scheduler unit check (181 errors). Taking the frame-ending low word only after a look is not told apart by any bench, because the entry is then discarded one cycle later with the same result on the line.

## Not checked

Seed 4 of the base run and seed 1 of v1 were stopped in the router (1,141 and 440 overused wires after 32 and 52 iterations), and v3 was stopped during placement. The rate benches, the full test group and the coverage run were not run on the changed sources. No region constraint was tried. The hold analysis is nextpnr's own; the SDF hold check of the project was not run on these images.
