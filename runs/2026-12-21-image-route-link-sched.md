# Whole image on four seeds after the link and scheduler timing work

`make -j4 route-seeds BUILD=../b SEEDS="1 2 3 4"` in a clone of 85827ed
(Yosys 0.69 `synth_ecp5`, nextpnr-ecp5 0.11.1 `--85k --package CABGA381
--speed 8 --placer static --router router1`, no allow-fail option).
85827ed holds, against 91dd41b: the link control's drop from a registered
decision, the receiver's plain input register and its verdict a cycle after
the slot end, the frame FIFO's gray fetch pointer register and flush-only
read valid, the transmitter's FIFO ready without valid and its sent-again
compare in two stages, the scheduler's length check in the queue entry, its
list write a cycle later and its registered number compare, the copier's
offset pair flag and the bit buffer's window per stream. Synthesis took
10 minutes and the four seeds routed side by side in 25 to 30 minutes.

| Seed | dec (90) | sys (150) | rx (150) | emmc (50) | ctrl (50) | capture (50) |
|---|---|---|---|---|---|---|
| 1 (committed) | **104.53** | 127.84 | **161.06** | 107.45 | 133.64 | 179.79 |
| 2 | **95.97** | 127.58 | **152.51** | 103.38 | 121.27 | 170.04 |
| 3 | **99.50** | 118.30 | 128.14 | 104.35 | 117.59 | 149.88 |
| 4 | 89.57 | 126.14 | 148.13 | 106.34 | 129.32 | 171.56 |

dec and rx are now met on the committed seed and on seed 2, and dec on seed
3 too. sys is met on no seed and is lower than at 91dd41b on seed 3
(148.70 then). No seed printed a hold violation.

```
  TRELLIS_COMB     49823 /   83640   59.6%  LUT4 and carry halves
  TRELLIS_FF       34861 /   83640   41.7%  flip-flops
  DP16KD             154 /     208   74.0%  block RAMs
```

## Worst paths

```
seed 1 sys: link_unit.transmitter.send_state -> frame_fifo.spare_word CE, 7.82 ns, 8 logic steps, 5.99 ns routing
seed 2 sys: link_unit.frame_fifo.write_gray_in_read -> frame_fifo.memory CEB, 7.84 ns, 6 logic steps
seed 3 sys: link_unit.transmitter.send_state -> frame_fifo.read_data CE, 8.45 ns, 9 logic steps
seed 4 sys: link_unit.transmitter.send_state -> frame_fifo.read_data CE, 7.93 ns, 9 logic steps
seed 1 rx:  link_unit.receiver.best_length -> center_moves CE, 6.21 ns, 7 logic steps
seed 2 rx:  link_unit.receiver.best_length -> center_moves CE, 6.56 ns, 7 logic steps
seed 3 rx:  link_unit.receiver.sample -> pattern_so_far LSR, 7.80 ns, 7 logic steps (1.90 ns last hop)
seed 4 rx:  link_unit.receiver.best_length -> best_length CE, 6.75 ns, 7 logic steps
seed 4 dec: link_unit.dispatcher.frame_words -> rewind arithmetic -> issue_read, 11.16 ns
```

Three of the four sys paths run from the transmitter's state through its
FIFO ready into the enables of the frame FIFO's 72-bit output and spare
registers, which sit next to the block RAM, far from the transmitter (the
last hop of seed 1 is 1.39 ns). The fourth runs from the FIFO's write
pointer synchronizer through the empty compare into the block RAM's read
enable. The rx paths of three seeds are the centring step's compares into
the delay move enables.

## What followed

The frame FIFO's read side was changed so that the consumer's ready reaches
no word enable (two output slots read in turn) and the empty compare became
a register, and the receiver's centring moves on registered compares. Those
are the next run (record *Whole image on four seeds with the frame FIFO's
slot output*).
