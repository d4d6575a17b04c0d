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
