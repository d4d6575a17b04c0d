# Router choice for the whole image

The flow used router2 because router1 had most arcs still to route after
twenty minutes on the image at 83% of the logic cells. The out-of-context
runs of the decode lane then showed router2 ending below the placer's own
estimate where router1 gained 17 to 23 MHz (record *Decoder loops in the
lane out of context*). With the image at 58% we routed one netlist both
ways.

The netlist is commit 7f9ead6 of the image timing work (`make synth` in an
export, Yosys 0.69), placed with `--placer static` and routed by
nextpnr-ecp5 0.11.1 with `--router router1` (seeds 1 and 2) and
`--router router2` (seed 1), side by side.

| Router | Seed | Route time | dec (90) | sys (150) | rx (150) | emmc | ctrl | capture |
|---|---|---|---|---|---|---|---|---|
| router2 | 1 | about 10 min | 72.49 | 112.88 | 123.14 | 92.39 | 89.50 | 115.82 |
| router1 | 1 | 657 s | 89.51 | 135.69 | 137.06 | 103.09 | 130.17 | 150.49 |
| router1 | 2 | 541 s | 94.07 | 120.16 | 140.08 | 111.74 | 124.91 | 178.67 |

Router1 finished in about the same time as router2 and gave 17 to 22 MHz
more on dec and 13 to 23 MHz more on sys and rx. The remaining worst paths
are mostly routing:

```
router1 seed 2  dec: scheduler.entry_valid -> scheduler.entry_number   2.41 ns logic, 8.22 ns routing
router1 seed 2  sys: transmitter.sent_frame -> transmitter.high_frame   2.21 ns logic, 6.11 ns routing
router1 seed 2  rx:  rx_data_p[0] -> receiver.peer_agreed               1.58 ns logic, 5.56 ns routing
router2 seed 1  dec: lanes[1].lane_rst -> lanes[1].decoder.fetcher      1.48 ns logic, 12.32 ns routing
```

The flow now uses router1. Neither router met sys and rx at 150 MHz, and
dec passed on one seed of two. No run printed a hold violation (see the
record *Hold check* on what that absence means).

![Placement, router1, seed 2](2026-12-20-router1-seed2.png)
