# Dual-clock FIFO resets at any phase of the other clock

The dual-clock FIFO cleared both sides when either side reset. Each side had
a reset synchronizer fed by the OR of both resets, which asserts at once, so
a write reset dropped `read_valid` and a read reset dropped `write_ready` and
`write_level` between edges of the consumer's clock. A consumer sampling them
inside its setup window could take half a transfer.

## The bench

`tb/common/tb_async_fifo.sv` now raises each reset at a random phase of the
other clock while the other side is in the middle of a transfer, lets it
last a few edges of its own clock or less than one cycle, and sometimes
follows it closely with another reset. Write edges fall on multiples of
4 ps, read edges on odd picoseconds and reset changes on times of 2 mod 4,
so no reset meets an edge in the same time step. It checks:

* `read_valid`, `read_data`, `write_ready` and `write_level` change only at
  an edge of their own clock or with their own reset,
* no transfer more than three edges of a side's clock after the other side's
  reset started,
* every word is read whole (the top 16 bits are the inverse of the low 16),
  in order, with no duplicate, and a gap only where a reset explains it,
* a word older than a reset is read only within three read edges of a write
  reset and never after a read reset,
* a pointer that changes in more than one bit finds the other side's
  synchronizer held at the next edge of the other clock (through the
  FIFO's internal names `write_gray`, `read_gray`, `read_side_reset` and
  `write_side_reset`).

Four tests were added to `tb/tests.list`: `fifo_reset_phases`,
`fifo_reset_write_fast` (write clock 7.5 times the read clock),
`fifo_reset_read_fast` (the reverse) and `fifo_reset_phases_icarus`.

## Before the fix

`python3 tb/run_tests.py 'fifo_*'` with this bench against the FIFO of
c6e54b7, Verilator 5.046 and Icarus 13, three jobs, 21 s:

    PASS fifo_random
    PASS fifo_write_fast
    PASS fifo_read_fast
    FAIL fifo_resets (errors=74 checks=143533 first: read_valid or read_data changed between read edges (read_valid=0)
    FAIL fifo_resets_icarus (errors=34 checks=48256 first: write_ready or write_level changed between write edges (write_ready=0)
    FAIL fifo_resets_long (errors=1507 checks=4796422 first: write_ready or write_level changed between write edges (write_ready=0)
    FAIL fifo_reset_phases (errors=116 checks=143881 first: read_valid or read_data changed between read edges (read_valid=0)
    FAIL fifo_reset_write_fast (errors=72 checks=21291 first: write_ready or write_level changed between write edges (write_ready=0)
    FAIL fifo_reset_read_fast (errors=50 checks=49385 first: write_ready or write_level changed between write edges (write_ready=0)
    FAIL fifo_reset_phases_icarus (errors=47 checks=48229 first: write_ready or write_level changed between write edges (write_ready=0)
    3 passed, 7 failed

Every reset test fails on outputs that change between the consumer's edges.
The two Icarus tests also report a word read after the read reset that
flushed it (three times in all). In each case the read reset was a pulse
shorter than one read cycle, and the old FIFO let the write side take words
again three write edges after the pulse. The bench counts every word taken
within three write edges of a read reset as flushed, which is the rule of
the new FIFO, so these three errors come from the changed rule and not from
a fault. The three tests without resets pass.

## The fix

Each side now sees the other side's reset only through a synchronizer, and
the flush is a handshake (specification, section Dual-clock FIFOs). The
write side raises `write_flush` at once on a write reset, or on the read
side's `read_request`, which a read reset raises and holds until the flush
is seen. The read side answers with `read_flushed`. A side clears its own
pointer only while it sees the other side in the handshake, and a side's
pointer synchronizer is cleared synchronously and samples nothing while its
side is in reset. The pointers take no reset of their own, so a reset never
moves a pointer that the other side is sampling.

The storage unit's load port had the same fault on its own crossing. Its
view of the other domain's reset came from reset synchronizers, which
assert at once, and its load fields were cleared by the dec reset while the
host could still take the request. Both resets now cross through two-flop
synchronizers, the fields take no reset, and the host takes a load only
while the entry FIFO's write side is out of reset.

## After the fix

`python3 tb/run_tests.py 'fifo_*'`, 11 tests including `fifo_reset_dec_ctrl`
(write clock 90 MHz, read clock 50 MHz, as for the error log):

| Test | Words written | Dropped by resets | Resets | Taken in a crossing window (write, read) | Out of reset after the last reset (write, read edges) |
|---|---|---|---|---|---|
| `fifo_resets` | 35,760 | 122 | 49 | 22, 20 | 11, 12 |
| `fifo_resets_icarus` | 11,963 | 35 | 20 | 9, 8 | 11, 14 |
| `fifo_resets_long` | 1,195,876 | 2,806 | 1,212 | 463, 465 | 16, 17 |
| `fifo_reset_phases` | 35,856 | 172 | 92 | 33, 29 | 15, 13 |
| `fifo_reset_write_fast` | 5,387 | 722 | 54 | 9, 11 | 48, 7 |
| `fifo_reset_read_fast` | 11,882 | 38 | 57 | 8, 10 | 8, 45 |
| `fifo_reset_phases_icarus` | 12,018 | 58 | 28 | 10, 8 | 10, 14 |
| `fifo_reset_dec_ctrl` | | | 100 | | 16, 10 |

    11 passed, 0 failed

All 11 pass. The dec side of the dec-to-ctrl FIFO was out of reset at most
16 dec edges after the last reset ended.

The same RTL passed, on c6e54b7 with the two changed files, the unit checks
of storage, scheduler, control and link (`python3 tools/unit_checks.py
storage scheduler control link`, 4 passed) and the tests `storage_smoke`,
`storage_crc_retry`, `storage_crc_persistent`, `storage_command_timeout`,
`storage_data_timeout`, `storage_dec_reset`, `control_registers`,
`control_flash`, `top_pins`, `top_chunks`, `top_dec_reset`,
`top_reset_icarus`, `top_emmc_reset`, `top_rx_reset`,
`top_sys_reset_mid_frame`, `top_console_reset` and `top_inbound_corrupt`
(27 passed, 0 failed, 15 min 45 s with three jobs).

## Planted faults in the new FIFO

Seven faults were planted one at a time in a copy of the RTL and run
against `fifo_resets`, `fifo_reset_phases`, `fifo_reset_write_fast` and
`fifo_reset_read_fast`:

| Fault | Caught | First message |
|---|---|---|
| write pointer cleared as soon as the flush rises | 3 of 4 | read side sampled a write pointer jumping in several bits |
| read pointer cleared whenever the read side is in reset | 3 of 4 | write side sampled a read pointer jumping in several bits |
| read request dropped after one cycle | 3 of 4 | word read after the read reset that flushed it |
| write side leaves reset without waiting for `read_flushed` to fall | 1 of 4 | word read after the read reset that flushed it |
| read side ignores the flush until it answers | 0 of 4 | |
| write side ignores the request until the flush rises | 0 of 4 | |
| flush ends while a read request is still seen | 0 of 4 | |

The last three are not caught. Each removes a term that stops a side one
edge earlier or covers a request that arrives in the same cycle as the
answer, and the side still stops inside the three-edge window, so no check
can tell them from the design. The fourth is caught by one test only; it
needs a second reset to meet the end of a flush, which the bursts make
rare.
