# Two faults found at the top level

Two faults that the top-level testbench had found are fixed, the storage
read port taking entries during an emmc reset and the dispatcher losing the
writer's step to the next chunk. The tests ran with
`python3 tb/run_tests.py` and Verilator 5.046. The runs before the fixes took the RTL of 61e9aa4
through `--rtl-root`, with the testbench of this commit.

## Storage read port during an emmc reset

The scheduler's `read_ready` followed `rst` but not `storage_reset`. The
storage FIFO's read side stops offering entries when its own synchronizer
sees the write side's flush, and that synchronizer is not the one that makes
`storage_reset`. Both are two dec flip-flops behind `emmc_rst`, so since
76378a4 they agree in simulation and `top_emmc_reset_read` passes on
61e9aa4. On the board one of them can resolve a cycle later, and the clocks
and resets specification allows the FIFO a third edge. In that cycle the
scheduler took an entry of a dropped load while `storage_reset` was high.
The entry was then dropped by its load number, so no chunk suffered, but the
port took a transfer while the logic behind it was in reset.

To show it, both RTL trees were run once more with `storage_reset` taken
from the first flip-flop of its chain instead of the second, which is the
FIFO's synchronizer resolving one edge later than `storage_reset`'s. The
change was made in a copy of `clock_reset.sv` only and is not committed.

    ERROR 9061852668 ps storage read: transfer at 9061852668 while the logic behind it is in reset
    RESULT FAIL errors=1 checks=20318 first: storage read: transfer at 9061852668 while the logic behind it is in reset

`read_ready` is now low while `storage_reset` is high. An entry already in
the scheduler's entry register is still dropped in that time.

## Release in the cycle in which the writer ends a chunk

An acknowledgement releases one half a cycle, and each release moves the
writer's index back by one. A frame that had started before the release
still runs to its end, and when it was the chunk's last frame, the writer's
`write_index + 1` and the release's `write_index - 1` were both assigned in
that cycle. The release's assignment came later in the block and won, so
the index ended one short and the chunk was written again from frame 0,
with no NAK asking for it. The SoC discards such a copy, so no chunk reached
the host twice, but the whole chunk took line time a second time. The
release now moves the index by `chunk_written - 1`, so the two steps
cancel. `top_release_at_chunk_end` places many releases against STATUS
frames of one frame each under credit holds, and its `+resend_check` lets
a frame be sent again only in a run that starts at a frame a NAK named.

    ERROR 9248923582 ps frame 0 of chunk 44 sent again without a NAK
    ERROR 10428012686 ps frame 0 of chunk 300 sent again without a NAK
    ERROR 10665980270 ps frame 0 of chunk 361 sent again without a NAK
    RESULT FAIL errors=3 checks=25031 first: frame 0 of chunk 44 sent again without a NAK

The dispatcher model already let an acknowledgement and the writer's last
frame fall in one dec cycle, but it applied the release before the writer's
step, as the corrected RTL does, and its SoC accepted a chunk sent again
without comment. So the model could not have shown the fault. Its SoC now
fails on a frame of a chunk it already holds whole, and the planted change
`step-lost-in-release` drops the step in a cycle with a release and is
caught after 347,372 states. The model still releases at once where the
RTL releases one half a cycle, so the several release cycles of one
acknowledgement are not covered by it.

The release's assignment to `write_index` also comes after the one that a
finished drop makes (`write_index` to 0 at the end of the epoch change).
A release still running then would leave the writer one chunk short of its
old place instead of at 0. We take this to be out of reach, because no
release starts once the drop is seen and one ends within seven dec cycles,
while the epoch acknowledge needs the transmitter's purge of at least five
sys cycles and both crossings. That is a matter of timing, not of the
logic, and no test or model covers it.

    caught step-lost-in-release: chunk sent again without a NAK
    dispatcher 1014672 states, 2510820 rules fired in 23s.

## Checks after the fixes

`python3 tools/unit_checks.py scheduler link` passed (scheduler 24 s, link
10 s), and so did `make model` with one thread (messages 3,397,204 states
in 85 s, dispatcher as above, 126 s in all) and `make -C model/murphi
planted` with one thread caught 15 of its 16 rows. The 16th,
`no-session-echo` in the unchanged message model, ran into the 300 s limit
on one thread and was caught on two threads after 13,874,034 states in
272 s, so it is close to the limit. `make lint` passed. The short top tests
touching the two units ran on the final RTL.

## Results

| Run | 61e9aa4 | fixed RTL |
|---|---|---|
| `top_release_at_chunk_end` | FAIL, 3 errors, 25,031 checks | PASS, 25,025 checks |
| `top_emmc_reset_read` | PASS, 20,317 checks | PASS, 20,317 checks |
| `top_emmc_reset_read`, `storage_reset` a flop early | FAIL, 1 error, 20,318 checks | PASS, 20,317 checks |
| `top_pins` | not run | PASS, 8 checks |
| `top_chunks` | not run | PASS, 139,861 checks |
| `top_dec_reset` | not run | PASS, 158,783 checks |
| `top_emmc_reset` | not run | PASS, 20,311 checks |
| `top_inbound_corrupt` | not run | PASS, 110,055 checks |
| dispatcher model | 1,014,672 states, no error | 1,014,672 states, no error |

The RTL under "fixed RTL" is be771e5 and a92db6e. The runner reported
`top_release_at_chunk_end` as a failure in that run only because it was
still listed as a known miss. Not run: the other top tests, the Icarus
tests, synthesis and timing of the changed units. The dispatcher's
new `chunk_written` term adds logic in front of `write_index`, whose
out-of-context timing was not run again.
