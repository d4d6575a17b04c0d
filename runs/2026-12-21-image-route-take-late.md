# Whole image on four seeds with the take counted late

`make -j4 route-seeds BUILD=../b SEEDS="1 2 3 4"` in a clone of 2fe0902,
with the flow of the record *Whole image on four seeds with the frame
FIFO's slot output*. 2fe0902 differs from 4078ba8 only in the frame FIFO,
whose read pointer counted a take a cycle later, so that the transmitter's
ready reached no pointer enable.

| Seed | dec (90) | sys (150) | rx (150) | emmc (50) | ctrl (50) | capture (50) |
|---|---|---|---|---|---|---|
| 1 | **96.17** | 144.86 | 141.92 | 107.33 | 131.68 | 167.20 |
| 2 | **100.66** | 147.25 | **161.66** | 108.94 | 123.67 | 190.95 |
| 3 | **107.01** | **155.57** | **161.32** | | | |
| 4 | **104.38** | **153.89** | 141.16 | 109.39 | 126.41 | 189.18 |

Seed 3 met every clock (its emmc, ctrl and capture figures were not
collected, as make stopped before its summary). The other three each miss
sys or rx. At 4078ba8 seeds 3 and 4 both met every clock.

```
seed 1 sys: link_unit.transmitter.send_state -> transmitter.await_epoch, 6.90 ns, 9 logic steps
seed 2 sys: link_unit.frame_fifo.memory DOB8 -> slot_output.slot_word[1], 6.79 ns, no logic
seed 4 sys: link_unit.transmitter.send_state -> transmitter.request_limit CE, 6.50 ns, 7 logic steps
seed 1 rx:  link_unit.receiver.sample -> pattern_so_far LSR, 7.05 ns, 7 logic steps
seed 4 rx:  link_unit.notice_fifo.read_gray_in_write -> write_full, 7.08 ns, 10 logic steps
```

The change did what it was for: no sys path ends at the frame FIFO's
pointers. The worst sys paths are now inside the transmitter, from its
state into its own head and limit registers, or the block RAM's output
into a slot, and the rx misses are the receiver's training compares and a
FIFO's full flag, which moved with placement. With one seed of four meeting
every clock against two, the change was taken back (e48acb2 holds the RTL
of 4078ba8 and makes seed 3 the committed seed).
