# Counters and receiver status wired

The dec counters 10 to 14, the eMMC and sys counters and `RX_STATUS` read
zero or `STALE`, and `rx_clock_active` was tied low at the top level. Each
event now comes out of the unit that sees it as a registered pulse, at most
one per cycle per counter, and the top level feeds the three counter banks
of the control unit with them.

| Counter | Source | Pulse |
|---|---|---|
| dec 10 | dispatcher | the writer moves back to a NAKed frame |
| dec 11 | dispatcher | the epoch is raised |
| dec 12 | dispatcher | a request or acknowledgement entry of another session is dropped |
| dec 13 | scheduler | a storage entry of a load not in flight is dropped |
| dec 14 | link | a dec cycle with the frame FIFO at 512 entries |
| eMMC 0 to 3 | host | a block's last word goes into the FIFO to dec |
| eMMC 4 to 7 | host | an error status goes into the FIFO to dec |
| sys 0, 1 | transmitter | a DATA or STATUS frame's CRC goes out unaborted, and of those the frames not past the last one sent whole since the last drop |
| sys 2, 3 | link control | a drop of a training or up link, training to up |
| sys 4 to 6 | link control | good, damaged and NAK message toggles from the receiver |
| sys 7 | link control | the forwarded clock seen stopped |

Two sources could give more than one event in a cycle. The dispatcher can
drop a stale request and a stale acknowledgement together, so a stale
request now waits a cycle while an acknowledgement of another session is
dropped. The scheduler can drop entries of four devices together, so it
now drops one a cycle, lowest device first.

The receiver's message, damaged, pattern and NAK toggles take no reset any
more, because a reset that returned a toggle to zero was one more event in
sys. The receiver's status word (session, training step, bit phases,
alignment and the two delay taps) goes to `RX_STATUS`.

## Failures on the way

`top_reset_icarus` failed with `unknown control output ...x01111110` at
15.3 us, on bit 3 of `STATUS` read over quad-SPI. Under Icarus the sys
reset went from unknown to 0 at 1.275 us without a sys edge while it was
high, because sys only starts with the link PLL's lock, which also ends
the reset. The link control therefore started from unknown values, and
`clock_active`, now behind `rx_clock_active`, stayed unknown. It gets a
power-up value, and `rx_clock_active` is a register cleared at once by the
sys reset. The other sys flip-flops still start unknown in that run.

`top_rx_reset` failed with `rx_reset_mid_traffic: 2 of 10 chunks in 20000
us, SoC state 3, ... 1 agreements`. After an rx reset alone the link never
dropped. The loss timer of the link control is held at zero while the
receiver is not aligned, and the drop had come only from the toggles that
the receiver's reset returned to zero. With the toggles no longer reset
that drop was gone. The timer now runs whatever the receiver reports while
the link is up, as the link specification's table of domain resets says.

## Checks

The scheduler's quick check counts, from the scheduler's internal names,
every entry taken without a match, and compares it with the pulses, and
every stray or orphan entry taken with those dropped:

    212 entries dropped, 212 pulses; 209 stray or orphan entries taken, 209 dropped, 0 cleared by the reset
    1 passed, 0 failed

With all devices dropping at once (the one-a-cycle rule removed) it failed
with `213 entries dropped, 204 pulses`, and with only device 0's drops
pulsed with `212 entries dropped, 51 pulses`.

The storage tests compare, per device, the block pulses times 128 with the
data words taken by dec and the failed-load pulses with the error statuses,
exactly in every test without a dec reset. `storage_crc_persistent` gives
device 2 four blocks and one failed load.

Two faults were planted in the host's events. Counting every status as a
failed load made `storage_crc_persistent` fail (`device 0: 8 block pulses
for 1024 words, 3 failed-load pulses for 0 error statuses`). Placing the
block end at ring position 127 for good, instead of realigning it after a
drop, was not caught by `storage_smoke` or `storage_dec_reset`. The ring
is realigned only after an abort, and the test with a dec reset checks the
pulses only loosely, so block counting after an abort is not checked.

## Runs

Each run used a copy of the named commit with these changes, three jobs at
most. No RTL changed between 2b2fec3 and 7aa61e8.

| Commit | Checks | Result |
|---|---|---|
| 2b2fec3, before the two link control fixes | unit checks of storage, scheduler, link and control; `storage_smoke`, `storage_crc_retry`, `storage_crc_persistent`, `storage_command_timeout`, `storage_data_timeout`, `storage_dec_reset`; `top_pins`, `top_chunks`, `top_malformed`, `top_dec_reset`, `top_emmc_reset` | all pass |
| 2b2fec3, before the fixes | `top_reset_icarus`, `top_rx_reset` | fail, as above |
| 2b2fec3, with the fixes | link unit check, `top_reset_icarus`, `top_pins`, `top_chunks`, `top_malformed`, `top_dec_reset`, `top_emmc_reset`, `top_rx_reset`, `top_inbound_corrupt`, `top_console_reset`, `top_sys_reset_mid_frame` | all pass |
| 2b2fec3, with the fixes | `top_control_counters` with the top bench of the working tree | pass, 440,071 checks |
| 7aa61e8, as committed | `top_control_counters` (committed at 482d361 as a known miss, now off the list), the 11 `fifo_*` tests, `top_pins`, the scheduler quick check, lint of the image, the document and port-table checks | all pass, `top_control_counters` 440,071 checks |

`top_control_counters` reads every counter and status register over
quad-SPI after plain traffic, a `TIMEOUT` chunk, a lost last frame (one
NAK), credit starvation, a drop before the acknowledgement and an error-log
overflow, and compares them with the SoC model's tallies. Not run with
these changes: the full testbench group, the rate runs, synthesis and
place and route, so their cost in cells is not measured.
