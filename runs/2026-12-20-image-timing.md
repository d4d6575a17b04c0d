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

## Checks

On d6533bb the link quick check (`bash tb/link/run.sh`, all 18 lines), the link and scheduler unit checks (`python3 tools/unit_checks.py link scheduler`) and the top tests top_pins, top_chunks and top_dec_reset (`python3 tb/run_tests.py ...`) passed. The Icarus four-state run top_reset_icarus passed on d6533bb too (952 output samples, 0 with an unknown), although tb/known_misses.txt still lists it. The storage, control and lane unit checks passed on the sources of v2 with the receiver change, and the eleven FIFO tests (`fifo_*`) after the FIFO change. The dispatcher bench now waits eight cycles instead of five before it looks for the TRAIN entries, and the loopback bench allows one frame with a bad CRC-32 with `+damage`, because the three extra cycles put a frame on the line when the NAK's epoch change aborts it, which the specification allows. A full flag that ignores the write fails fifo_write_fast, and a scheduler whose entry register never loads from the spare fails the scheduler unit check (181 errors). Taking the frame-ending low word only after a look is not told apart by any bench, because the entry is then discarded one cycle later with the same result on the line.

## Not checked

Seed 4 of the base run and seed 1 of v1 were stopped in the router (1,141 and 440 overused wires after 32 and 52 iterations), and v3 was stopped during placement. The rate benches, the full test group and the coverage run were not run on the changed sources. No region constraint was tried. The hold analysis is nextpnr's own; the SDF hold check of the project was not run on these images.
