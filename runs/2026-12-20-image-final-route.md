# Whole image on four seeds with router1

`make -j4 route-seeds SEEDS="1 2 3 4"` in an export of 91dd41b, which holds
the five-stream lanes with the decoder loop rework, the image timing work
and the flow's switch to router1 (Yosys 0.69 `synth_ecp5`, nextpnr-ecp5
0.11.1 `--85k --package CABGA381 --speed 8 --placer static --router
router1`, no allow-fail option). Synthesis took about 9 minutes and each
seed routed in 393 to 723 s side by side.

| Seed | dec (90) | sys (150) | rx (150) | emmc (50) | ctrl (50) | capture (50) |
|---|---|---|---|---|---|---|
| 1 (committed) | **94.06** | 128.97 | 134.52 | 104.38 | 113.58 | 168.38 |
| 2 | 84.13 | 129.92 | 149.10 | 104.96 | 121.29 | 178.73 |
| 3 | **95.76** | 148.70 | 136.78 | 105.92 | 126.52 | 192.42 |
| 4 | 88.59 | 128.40 | 146.52 | 101.55 | 126.61 | 169.72 |

dec, emmc, ctrl and capture are met on the committed seed and on another
one. sys and rx are met on no seed: the best figures are 148.70 MHz (seed
3) and 149.10 MHz (seed 2), within 1% of 150 MHz. No seed printed a hold
violation (record *Hold check* on what that absence is worth).

```
  TRELLIS_COMB     49932 /   83640   59.7%  LUT4 and carry halves
  TRELLIS_FF       34718 /   83640   41.5%  flip-flops
  DP16KD             154 /     208   74.0%  block RAMs
```

## Worst paths

```
seed 1 sys: link_unit.control.message_lost -> link_unit.control.rx_reset (LSR), 7.75 ns, 4 logic steps
seed 1 rx:  rx_data_p[1] IOL.RXDATA0 -> link_unit.receiver.ack_take (LSR), 7.43 ns, 5 logic steps
seed 2 sys: link_unit.frame_fifo.handshake_in_read -> frame_fifo.read_data CE, 7.70 ns, 7 logic steps
seed 2 dec: lanes[0] token_length_decoder.turn -> streams[1] head_bits, 2.25 ns logic, 9.64 ns routing
seed 3 sys: link_unit.frame_fifo.fetch_binary -> frame_fifo.fetch CE, 6.73 ns, 8 logic steps
seed 4 sys: link_unit.transmitter.high_frame -> high_valid CE, 7.79 ns, 14 logic steps
seed 4 dec: scheduler.request_queue.read_data -> scheduler.device_write[1], 1.49 ns logic, 9.80 ns routing
```

The sys paths are the link control's drop into the receiver reset, the frame
FIFO's read handshake and fetch, and the transmitter's frame compare. The rx
paths start at the receiver's input registers and end in its own resets and
alignment logic next to the pins. The dec misses on seeds 2 and 4 are mostly
routing (9.6 to 9.8 ns of 11.1 to 11.9 ns).

## Bitstream

nextpnr exits with an error when a clock fails, so `make bitstream` has no
routed netlist to pack. `ecppack --compress` on the text configuration that
seed 1 wrote before it exited packed without error into a 1,473,072-byte
bitstream. That shows the routed image packs. It is not a release
bitstream, because sys and rx miss their clocks.

![Placement of seed 1](2026-12-20-image-final-route-seed1.png)

Colours as in the earlier placement pictures (the legend is printed by
`syn/placement_png.py`): lanes red, green and blue, storage orange, link
purple, top level cyan, scheduler magenta, control yellow-green.
