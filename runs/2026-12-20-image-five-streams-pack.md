# Whole image with five-stream lanes: packing and first routes

## Packing at 02f73a2

`make pack` in an export of 02f73a2 (Yosys 0.69 `synth_ecp5`, nextpnr-ecp5
0.11.1 `--pack-only`), which holds the lanes with three decoders and five
streams, the carry cuts outside the lanes, the wired counters and the
dual-clock FIFO rework.

```
Info: 	              DP16KD:     154/    208    74%
Info: 	          TRELLIS_FF:   32377/  83640    38%
Info: 	        TRELLIS_COMB:   48059/  83640    57%
```

| | 97% image (32223e8) | 02f73a2 | Target |
|---|---|---|---|
| TRELLIS_COMB | 81,527 (97%) | 48,059 (57%) | 66,900 (80%) |
| LUT4 (Yosys) | 51,075 | 34,191 | |
| CCU2C (Yosys) | 9,111 | 3,651 | 6,074 (a third less) |
| TRELLIS_DPR16X4 | 590 | 606 | |
| DP16KD | 154 | 154 | 208 |

The lanes account for most of the drop: 24,934 cells a lane out of context
before and 10,805 after (record *Decode lane with five streams out of
context*).

## First routes of the five-stream image

Before the merge, the lane worktree (its commit 7943329, with the copier
edits of the time not yet committed, so the run cannot be repeated exactly)
was synthesized with and without `-nowidelut` and packed: 48,257 and 48,174
TRELLIS_COMB, so the wide-LUT setting of the flow stays. Seeds 1 and 2 were
placed and routed with the flow's settings (`--placer static --router
router2`) side by side, about 18 minutes each.

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| dec | 90 | 65.81 | 69.19 |
| sys | 150 | 112.80 | 91.79 |
| rx | 150 | 121.64 | 109.19 |
| emmc | 50 | 82.77 | 79.18 |
| ctrl | 50 | 102.59 | 112.99 |
| capture | 50 | 126.44 | 113.15 |

The worst dec path on both seeds ran from the dispatcher's frame FIFO room
check through its read issue, then 81 tiles across the die to a window RAM
enable of lane 0:

```
     logic  0.18  9.96 Source link_unit.dispatcher.issue_read…
   routing  3.60  13.56 Net link_unit.dispatcher.issue_read (24,69) -> (105,69)
     setup  0.26  14.45 Source lanes[0].decoder.window.halves[1].lanes[5].lane_ram…CEB
3.62 ns logic, 10.83 ns routing
```

The worst sys path went from the frame FIFO's output register back to its
own enable (10.9 ns), and a second one from the sys reset synchronizer to
the transmitter's resets (8.9 ns). The worst rx path ran from the notice
FIFO's write handshake to its RAM address (8.2 to 9.2 ns). These paths
cross units or fan out across the die, which the out-of-context runs of the
units do not see. They are the first work of the image timing.

![Placement of the first five-stream route, seed 1](2026-12-20-image-five-streams-first-route.png)

Colours as in the earlier placement pictures: lane 0 red, lane 1 green,
lane 2 blue, storage side orange, link unit purple, top level cyan,
scheduler magenta, control unit yellow-green.
