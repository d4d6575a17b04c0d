# Whole image on four seeds with the frame FIFO's slot output

`make -j4 route-seeds BUILD=../b SEEDS="1 2 3 4"` in a clone of 4078ba8,
then `make route bitstream SEED=3` and `make route SEED=4` on the routed
results (Yosys 0.69 `synth_ecp5`, nextpnr-ecp5 0.11.1 `--85k --package
CABGA381 --speed 8 --placer static --router router1`, no allow-fail
option). Against 85827ed (record *Whole image on four seeds after the link
and scheduler timing work*), the frame FIFO reads from two output slots in
turn, its empty compare is a register, and the receiver's centring moves on
registered compares. Synthesis took 11 minutes; the seeds finished 28 to
33 minutes after it, side by side with a test run.

| Seed | dec (90) | sys (150) | rx (150) | emmc (50) | ctrl (50) | capture (50) |
|---|---|---|---|---|---|---|
| 1 | **97.46** | 147.08 | **153.42** | 103.73 | 132.07 | 158.98 |
| 2 | **103.06** | 141.12 | **150.99** | 99.03 | 119.39 | 167.50 |
| 3 | **92.29** | **163.16** | **159.49** | 98.59 | 120.66 | 162.65 |
| 4 | **109.76** | **150.78** | **161.58** | 97.19 | 126.15 | 195.69 |

Every clock is met on seeds 3 and 4. Seeds 1 and 2 miss sys by 2.0% and
5.9%. No seed printed a hold violation (the record *Hold check* says what
that absence is worth).

```
  TRELLIS_COMB     49885 /   83640   59.6%  LUT4 and carry halves
  TRELLIS_FF       34868 /   83640   41.7%  flip-flops
  TRELLIS_RAMW       606 /   10455    5.8%  LUT RAM write ports
  DP16KD             154 /     208   74.0%  block RAMs
```

## Worst paths

```
seed 1 sys: link_unit.transmitter.send_state -> frame_fifo.read_binary CE, 6.80 ns, 8 logic steps, 4.96 ns routing
seed 2 sys: link_unit.transmitter.send_state -> frame_fifo.read_gray CE, 7.09 ns, 8 logic steps, 5.25 ns routing
seed 3 sys: link_unit.transmitter.send_state -> transmitter.request_limit CE, 6.13 ns, 7 logic steps
seed 4 sys: link_unit.transmitter.send_state -> frame_fifo.read_gray CE, 6.63 ns, 8 logic steps
seed 1 rx:  link_unit.receiver.sample -> pattern_so_far LSR, 6.52 ns, 8 logic steps
seed 2 rx:  link_unit.receiver.slot_crc_good -> peer_agreed CE, 6.62 ns, 3 logic steps (2.97 ns last hop)
```

The slot output took the consumer's ready off the FIFO's word enables, and
the sys paths now end at the read pointer, which a take still advances in
its own cycle. Five of the eight levels are the transmitter's own head
decode and state.

## Bitstream

`make bitstream SEED=3` packed the routed configuration of seed 3 with
`ecppack --compress` into a 1,482,316-byte bitstream.

![Placement of seed 3](2026-12-21-image-slot-fifo-seed3.png)

The legend that `syn/placement_png.py` printed for this picture: lanes 0, 1
and 2 green, red and blue, storage orange, link purple, control cyan,
scheduler magenta, top level yellow-green.

## What followed

The read pointer now counts a take a cycle later (2fe0902), so the
transmitter's ready reaches only the slot flags, the head select and one
flag. That is the next run.

## Again at e48acb2

`make -j2 route-seeds SEEDS='3 4'` and `make route bitstream` (seed 3, the
committed seed from e48acb2 on) in a clone of e48acb2, whose RTL is that of
4078ba8: the synthesized netlist had the same md5 as that of 4078ba8, both
seeds gave the figures above to the last digit, and the bitstream of seed 3
is byte for byte the one above.
