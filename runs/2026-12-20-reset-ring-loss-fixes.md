# Fixes to resets, the eMMC ring drop and the loss interval

Four faults found by reading the RTL, each first shown by a test that
fails, then fixed in 443f014, 76378a4 and 8b56637. All runs used
`python3 tb/run_tests.py` with Verilator 5.046 and Icarus 13. The runs
before a fix took the older RTL through `--rtl-root`, with the testbench of
the fix. For the resets and the ring drop that was the RTL of a5638c3, whose
`reset_sync.sv`, `clock_reset.sv` and `emmc_host.sv` are the same at
d1943ed. For the loss interval it was d1943ed, because the test sets
changed format in between.

## storage_reset asserted between dec edges

`storage_reset` came from a reset synchronizer in dec fed by `emmc_rst`, so
it rose at once, wherever `emmc_rst` rose. The scheduler samples it as an
ordinary input and gates `load_valid` with it, so an edge inside the setup
window could split a load command between the scheduler's and the load
port's flip-flops. It is now `emmc_rst` through two dec flip-flops.

The new bench `tb/top/tb_clock_reset.sv` runs `clock_reset` with its PLL
models and 200 soft reset pulses at random times. `storage_reset` must equal
`emmc_rst` of two dec edges before and change only on a dec edge.

## Reset synchronizers that never reset under Icarus

sys starts only with the link PLL's lock, and in the top bench the board
reset ends before that. The sys reset synchronizer then saw no clock edge
while its input was high, and under Icarus its chain stayed unknown and
shifted out to 0, so sys never had a reset. The forwarded clock can start
after the board reset in the same way. The chains now power up asserted
(`initial chain = '1`). Yosys maps every flip-flop of `clock_reset` to
`TRELLIS_FF` with `REGSET "SET"` (20 of 20, synthesized alone), so the
device already powered up this way and only the simulation changes.

The same bench checks that every reset reads 1 at the first edge of its
clock. `top_reset_icarus` passes before and after the fix, because it
watches only the pins, and the link control gives the flip-flop behind
`rx_clock_active` a power-up value of its own.

| Test | a5638c3 | 76378a4 |
|---|---|---|
| `clock_reset` | FAIL, 470 errors, storage_reset changed between dec edges | PASS |
| `clock_reset_icarus` | FAIL, 520 errors, the same, and sys_rst and rx_rst `x` at their first edge | PASS |
| `clock_reset_late_board` | FAIL, 462 errors, storage_reset changed between dec edges | PASS |
| `top_reset_icarus` | PASS | PASS |

    ERROR 5556 ps dec_rst is x at the first edge of its clock, 5556
    ERROR 1261919 ps sys_rst is x at the first edge of its clock, 1261919
    ERROR 3003033 ps rx_rst is x at the first edge of its clock, 3003033
    ERROR 5171493 ps storage_reset changed to 1 at 5171493, between dec edges (last at 5161524)

## eMMC ring drop during a drain

A dec reset that finds a host idle drops what is left of its last load by
setting the write and commit pointers to the drain pointer. The drain was
not stopped in that cycle, so it stepped one word past the new commit
pointer and then ran round the whole ring, and the next load received
stale words under its own number. No word is drained now in a cycle of the
drop.

`storage_dec_reset_drain` stops reading device 1 64 words before the end of
a two-block load. The host's stream pause runs out, so it goes idle with
those words in its ring, and then dec resets.

    storage: device 1 idle with words to drain after 5075 emmc cycles of stall
    ERROR 6895668276 ps device 1 load 0 word 0: c3557bdd, image 03e40800

| Test | a5638c3 | 443f014 |
|---|---|---|
| `storage_dec_reset_drain` | FAIL, 1,264 errors | PASS, 3,648 words compared, 0 stale entries |

## LOSS_INTERVAL did not reach the link

The control unit already carried `LOSS_INTERVAL` into sys through its
setting crossing, but the top level left it unconnected and the link
control counted a fixed 1,024 cycles. The setting now reaches the link
control, which counts up to it (values under 64 taken as 64).

`top_loss_interval` writes 3,000, 200 and 10 over quad-SPI, waits for
`SETTINGS_STATUS` bit 1, stops the messages with a soft rx reset and counts
sys edges from the last message that the link control sees to the first
edge that finds `link_up` low. The expected gap is the interval plus 3.

| Setting | expected gap | d1943ed | 8b56637 |
|---|---|---|---|
| 3,000 | 3,003 | 1,027 | 3,003 |
| 200 | 203 | 1,027 | 203 |
| 10 | 67 | 1,027 | 67 |

Synthesized alone with `synth_ecp5`, the link control grows from 187 to
249 cells (22 to 40 CCU2C, 103 to 140 TRELLIS_FF) for the 24-bit count, the
held setting and the compare. The whole image was not synthesized again.

The run with the fix took 252 s of wall time for 10 ms of simulated time,
so the test is in the full group. All 10 chunks arrived and compared after
the three retrains in both runs.

    top: LOSS_INTERVAL 3000: link dropped 3003 sys cycles after the last message
    top: LOSS_INTERVAL 200: link dropped 203 sys cycles after the last message
    top: LOSS_INTERVAL 10: link dropped 67 sys cycles after the last message

## What else was run

With all three fixes in the tree, on a machine shared with other runs:

| Check | Result |
|---|---|
| `tools/unit_checks.py storage scheduler link control` | 4 passed (storage 226 s) |
| `run_tests.py --short 'storage_*' 'fifo_*'` | 17 passed |
| `run_tests.py 'clock_reset*' 'reset_sync*' 'cdc_sync*'` | 7 passed |
| `top_reset_icarus`, `top_pins`, `top_chunks`, `top_dec_reset` | passed |
| `top_emmc_reset`, `top_rx_reset`, `top_domain_resets` | passed |

The power-up value was first written as a declaration initializer, which
Verilator's lint refused (PROCASSINIT), so it became an `initial`
statement. Every check in the table ran on the final form except
`top_reset_icarus`, `top_pins`, `top_chunks`, `top_dec_reset`,
`top_emmc_reset`, `top_rx_reset` and `top_domain_resets`, whose RTL differs
from the final one only in that lint waiver. The other tests of the full
group were not run. `make lint` failed
after 76378a4 on SYNCASYNCNET, because `emmc_rst` is now a data input of the
dec synchronizer as well as an asynchronous reset elsewhere. f53d534 waives
it there, and `make lint` passes.

## Not checked

* An interval lowered while the link is silent and the count is already
  above it, which the link control compares with `>=`, is not tested.
* The Verilator tests cannot show a setup-window split, only the edge on
  which `storage_reset` changes.
* The dec reset is still asserted between dec edges, as every domain reset
  is, and the scheduler also samples it as an ordinary input.
