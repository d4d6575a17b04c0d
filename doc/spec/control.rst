Control unit
============

The control unit (module ``control``) is how the board controller sees the
image. It runs in the 50 MHz ctrl domain and contains a quad-SPI target, the
register file, the counter banks of the other domains, the error log and
the configuration-flash update engine. What the board controller sees at the
pins and in the registers is specified in the interface document
(*Asset decompressor image: interface*), sections Quad-SPI target and
Registers. This section explains how the unit is built and why the board
stays bootable through a field update.

Register access
---------------

The target samples SCK, CS_N and IO0 to IO3 with the ctrl clock through one
two-flop synchronizer and finds SCK edges by comparing successive samples.
Every transaction carries one 32-bit register, so the register file needs
no burst logic. A write takes effect in the ctrl cycle after the target has
seen the last data nibble. A read starts when the last address nibble has
been seen, and the target loads its 40-bit response (status byte and data)
when it sees the last of the eight dummy edges. It then moves to the next
nibble after each rising edge instead of at the falling edge. The
synchronizer and edge detection put the change 40 ns to 90 ns after the
edge, so at 5 MHz the controller still has over 100 ns to sample it, where
a change at the falling edge would leave about 10 ns.

Most registers live in the ctrl domain and are ready at once. Counters, eMMC
status and the receiver status word live in other domains, and a read of one
of them first takes a snapshot of its whole group:

1. At the end of the address phase, ctrl toggles the group's request, unless
   the group's domain is seen in reset, the group is the receiver's and sys
   reports no forwarded-clock activity, or the previous request of that group
   has not been acknowledged yet. In those cases the read is answered STALE
   at once.
2. The owning domain synchronizes the request, copies the group into its
   shadow and toggles its acknowledge.
3. ctrl synchronizes the acknowledge and from then on reads the shadow,
   which stays still until the next request.

Nothing ever waits on another clock. When the dummy cycles end before the
acknowledge has come back, the read is answered STALE with data zero, and
the request stays outstanding until the domain answers it. Each domain
clears its acknowledge in its reset, and ctrl clears the request of a domain
that it sees in reset, so the two sides agree again after any reset. The
acknowledge can fall with a reset a cycle before ctrl sees the reset itself,
so a reset seen at any point of a read makes the read STALE, even after the
acknowledge has matched. Otherwise a reset in the middle of a copy could
hand out a shadow that is half old and half new.

The dummy phase leaves plenty of time for the handshake. From the last
address edge to the last dummy edge is eight SCK periods, at least 79 ctrl
cycles at 5 MHz once a cycle of synchronizer jitter is taken off.
The slowest group is the eMMC counter bank. Its snapshot takes three emmc
cycles to synchronize the request, eight to copy the counters and one to
toggle the acknowledge, then three ctrl cycles to synchronize it and two to
register the response, about 18 ctrl cycles in all. The dec bank (16
counters at 90 MHz) needs about 17, so the margin is more than four times.

Counter banks
-------------

A counter bank (module ``counter_bank``) sits in the counted domain and
takes one pulse input per event. The counters are 32 bits wide and wrap.
They are kept in LUT RAM rather than in flip-flops with an incrementer
each, which removed most of the unit's adders (727 CCU2C before, 186 after,
in the run record *Control unit out of context*). Each event has a small
pending count. A pointer visits one counter per cycle, reads it in one cycle
and writes back the sum with the pending count in the next, so every counter
is brought up to date once every ``COUNT`` cycles. A snapshot copies the
next ``COUNT`` write-backs into a shadow RAM, which ctrl reads through its
own address.

The copy starts wherever the pointer is, so the counters of one snapshot
are copied in ``COUNT`` consecutive cycles of their domain, in rotating
order. An event in the cycle in which its counter is visited is carried to
the next visit, so a snapshot holds exactly the events up to its copy
cycle.

The banks are dec (16 counters, the last of which counts error records that
the log could not take), emmc (8) and sys (8). Receiver events reach sys as
toggles under the link specification and are counted in sys, so no counter
lives in rx.

Settings and soft resets
------------------------

A setting (module ``setting_crossing``) crosses as a level with
acknowledge. ctrl holds the value stable and raises ``hold``. The
destination copies the value in every cycle in which it sees ``hold``, and
returns what it sees as ``copying``. To change the value, ctrl drops
``hold``, waits until ``copying`` is low, loads the new value and raises
``hold`` one cycle later. Because the destination copies continuously, it
picks the setting up again by itself within four of its cycles after its own
reset. During a ctrl reset ``hold`` is low, so every setting keeps its last
value in its domain, and after the reset the register reset values are sent.

A soft reset is a ctrl-domain flip-flop output that the top level ORs into
the domain's reset synchronizer. ctrl holds it until it sees the domain's
reset asserted, which takes at most three ctrl cycles because the reset
asserts asynchronously, and then drops it. The domain leaves reset when its
synchronizer releases. The calibrate command crosses to emmc as a toggle
(module ``pulse_crossing``) and becomes one emmc-cycle pulse.

Error log
---------

The error log (module ``error_log``) takes one record per chunk error from
dec. Records cross in a 16-entry dual-clock FIFO. The dec side never waits,
so a record that meets a full FIFO, or a ctrl reset, is dropped and counted
in dec counter 15. The ctrl side stamps each record with the microsecond
time, writes it as two 32-bit rows of one 512x32 block RAM (256 records)
and keeps a copy of the oldest record in registers for the register bus.
The record count rises only when the second row is written, so the copy is
never taken from a half-written record.

When the log holds 256 records, a new record is dropped and counted, and
the oldest records stay. We keep the oldest because the first error of a
burst is usually the one that explains the rest.

Configuration-flash update
--------------------------

Flash layout
~~~~~~~~~~~~

The configuration flash is a 128 Mbit (16 MiB) SPI NOR part on the bank 8
sysCONFIG pins. The engine is written for the Winbond W25Q128JV: its
command set, status register layout and block-protect table (W25Q128JV data
sheet, section Status Registers) are used below. The device boots in the
ECP5 dual-boot arrangement (*LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G
Dual Boot and Multiple Boot Feature*, section Dual Boot), in which the
primary image starts at address 0 and a jump command in the last 256-byte
page of the flash points at the golden image. If the primary image fails to
load, the device follows the jump command and loads the golden one. This
arrangement has not been tried on a device yet. Should the jump page have to
move, only the engine parameters ``PROTECT_BASE``, ``PROTECT_LAST`` and
``PROTECT_STATUS`` change.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Region
     - First byte
     - Last byte
     - Note
   * - Primary image
     - 0x000000
     - 0x3FFFFF
     - 4 MiB, written by field updates
   * - Unused
     - 0x400000
     - 0xBFFFFF
     - 8 MiB, free for board data
   * - Golden image
     - 0xC00000
     - 0xFEFFFF
     - 63 blocks of 64 KiB, written only at manufacture
   * - Jump page
     - 0xFFFF00
     - 0xFFFFFF
     - jump command pointing at 0xC00000, in the top 64 KiB block

An uncompressed LFE5U-85F bitstream is 1,927,725 bytes (run record *Control
unit out of context*), so either image slot holds it with a factor of two to
spare. The protected region is the golden image and the jump page, rounded
out to whole 64 KiB blocks, which is 0xC00000 to 0xFFFFFF. That is exactly
the upper quarter of the flash, which the W25Q128JV protects with
block-protect bits ``BP2..BP0 = 101``, ``TB = 0``, ``SEC = 0`` and
``CMP = 0``, a status register 1 value of ``0x14`` in the bits the engine
checks (mask ``0x7C``).

Command checks
~~~~~~~~~~~~~~

The engine checks the full effect of a command, never only its address:

* a 4 KiB erase affects the aligned 4 KiB sector that holds the address,
* a 64 KiB erase affects the aligned 64 KiB block that holds the address,
* a page program affects the whole 256-byte page and must start at its first
  byte, since the flash wraps within the page.

A command whose affected range overlaps 0xC00000 to 0xFFFFFF is refused, and
no byte of it reaches the flash. For example, a 64 KiB erase addressed at
0xBFFFFF erases the block 0xBF0000 to 0xBFFFFF and is carried out, while one
addressed at 0xC0FFFF affects 0xC00000 to 0xC0FFFF and is refused. Reads are
allowed anywhere, so the golden image and the jump page can be checked.

Before every erase and program, the engine reads status registers 1 and 2.
If the block-protect bits are not ``0x14`` under mask ``0x7C``, or ``CMP``
is set, it writes status register 1 with ``0x14`` (keeping ``SRP``) and
status register 2 with ``CMP`` cleared, waits for each write, and reads both
again. If they are still wrong, the command ends with ``PROTECT_FAILED``.
The engine never writes status register 3, so its ``WPS`` bit must stay at
its factory value of 0, or the flash uses its individual block locks instead
of the block-protect bits.

The block-protect bits are a second line of defence. The address check
alone already keeps every erase and program out of the protected region,
and the flash would refuse such a command even if the check were wrong.

Update sequence
~~~~~~~~~~~~~~~

The board controller updates the primary image as follows. Each step is one
or more mailbox commands, described in the interface document, section
Flash update.

1. Read the flash identification and check for ``0xEF4018``.
2. Erase the primary slot, 0x000000 to 0x3FFFFF, with 64 erases of
   64 KiB, starting with the block at 0x000000. The first erase also sets
   the block-protect bits.
3. Program the new bitstream page by page, from the page after the first
   one to the end of the bitstream.
4. Read every programmed page back and compare it.
5. Program the first page (0x000000) last, and read it back.
6. Reconfigure the device (PROGRAMN or a power cycle, outside this image).

Step 5 keeps the bitstream's preamble and header away from address 0 until
the rest of the image is in place, so an image that is only partly written
never starts to load.

.. list-table:: Interruptions during an update
   :header-rows: 1
   :widths: 30 70

   * - Interrupted in
     - Why the board stays bootable
   * - step 1, or before any erase
     - Nothing has been written, and the primary and golden images are as
       before.
   * - step 2, erase in progress
     - The primary slot is partly erased. Its first page is erased from
       the first erase on, so the device finds no valid preamble at
       address 0 and follows the jump page to the golden image, which no
       command can touch.
   * - step 2, status register write in progress
     - The block-protect bits may be left in any state. That can only
       unprotect the region, never change its contents, and the address
       check still refuses every erase and program that touches it. The
       next erase or program rewrites the bits.
   * - step 3 or 4
     - Address 0 is still erased, so the device boots the golden image.
   * - step 5, program in progress
     - The first page may be partly programmed. The primary image then
       fails its CRC check or has no valid header, and the device falls back
       to the golden image.
   * - step 5 done, before step 6
     - The new primary image is complete and checked. If it is nevertheless
       bad, it fails to load and the device boots the golden image.
   * - ctrl reset at any point
     - CS_N is driven high at once. A program or erase whose command bytes
       were complete may still be carried out by the flash, but it was
       checked before its first byte left the engine, so it lies in the
       primary slot.

Two cases are outside what the engine can protect. A primary image that
loads but does not bring up the quad-SPI target can only be replaced
through JTAG, and the golden image must itself be correct when it is
written at manufacture, because the engine can never rewrite it.

SPI timing
~~~~~~~~~~

The engine runs SPI mode 0 at a quarter of the ctrl clock, 12.5 MHz. For
bits 1 to 7 of a byte, MOSI and the falling SCK edge leave together and SCK
rises two ctrl cycles later. The first bit of each byte leaves one ctrl
cycle after CS_N falls or after the falling edge that ended the byte
before, and SCK rises one cycle after it, so that bit has 20 ns of setup
and CS_N falls 40 ns before the first SCK rise. MISO is sampled one ctrl
cycle after the rising edge, 60 ns after the falling edge that launched it.
CS_N stays high for at least 16 ctrl cycles between commands. MCLK leaves
through the ``USRMCLK`` primitive in the wrapper ``usrmclk_out``, so the
sysCONFIG setting must release the master SPI port to user logic. The erase
and program polls end after 4 s with ``TIMEOUT``, twice the longest 64 KiB
erase time in the W25Q128JV data sheet (section AC Electrical
Characteristics).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect on the control unit
   * - ctrl
     - The registers return to their reset values, the error log is
       emptied, an engine command is abandoned with CS_N high, and no soft
       reset is asserted. Settings keep their last values in their domains
       for the length of the reset and then take the register reset values.
       Traffic keeps running throughout.
   * - dec
     - The dec counters, the budget setting and the dec side of the error
       log FIFO are reset. Records in the FIFO are lost. Reads of dec
       counters are STALE while the reset is seen.
   * - emmc
     - The eMMC counters, status shadow and settings are reset, and a
       calibrate command in flight is dropped.
   * - sys
     - The sys counters and the loss interval setting are reset.
   * - rx
     - The receiver status shadow is reset, and its reads are STALE.

Clock crossings
---------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Crossing
     - Mechanism
   * - pins to ctrl
     - SCK, CS_N and IO0 to IO3 through one two-flop synchronizer
   * - status levels to ctrl
     - PLL locks, ``link_up``, ``rx_clock_active`` and the four domain
       resets, each through a two-flop synchronizer
   * - counters and status words to ctrl
     - request toggle, copy into a shadow, acknowledge toggle, and ctrl
       reads the still shadow
   * - error records, dec to ctrl
     - 16-entry dual-clock FIFO (``async_fifo``)
   * - settings, ctrl to dec, emmc and sys
     - held value with ``hold`` and ``copying`` levels
   * - calibrate, ctrl to emmc
     - request toggle, pulse and acknowledge toggle
   * - soft resets, ctrl to all
     - flip-flop levels into each domain's reset synchronizer

Every multi-bit value that crosses is held still from at least one ctrl
cycle before its qualifying level or toggle changes until after the
receiving side has finished with it, so the routed delay of those paths
must stay under one receiving clock period plus one ctrl period. The
out-of-context run does not check this bound.

Ports
-----

All signals are in the domain given. A pulse is high for one cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Signal
     - Dir
     - Domain
     - Meaning
   * - ``ctrl_clk``, ``ctrl_rst``
     - in
     - ctrl
     - 50 MHz clock and its reset, asserted asynchronously and released
       synchronously
   * - ``qspi_sck``, ``qspi_cs_n``
     - in
     - pins
     - quad-SPI clock and select
   * - ``qspi_io_in[3:0]``
     - in
     - pins
     - IO0 to IO3 as read at the pads
   * - ``qspi_io_out[3:0]``, ``qspi_io_enable``
     - out
     - ctrl
     - IO0 to IO3 driven when ``qspi_io_enable`` is high, one enable for
       all four
   * - ``core_pll_locked``, ``link_pll_locked``
     - in
     - any
     - PLL lock levels, shown in ``STATUS``
   * - ``soft_reset_dec``, ``soft_reset_emmc``, ``soft_reset_sys``, ``soft_reset_rx``
     - out
     - ctrl
     - soft reset levels, to be ORed into each domain's reset synchronizer
       (``soft_reset_rx`` goes to the link control, which holds rx in reset)
   * - ``dec_clk``, ``dec_rst``
     - in
     - dec
     - decode clock and the dec domain reset
   * - ``dec_events[14:0]``
     - in
     - dec
     - event pulses, counters 0 to 14 of the dec bank
   * - ``error_valid``
     - in
     - dec
     - pulse, one error record. Always taken, never stalls the sender.
   * - ``error_status[7:0]``, ``error_sequence[15:0]``, ``error_lane[1:0]``
     - in
     - dec
     - the record, valid with ``error_valid``
   * - ``budget_cycles[23:0]``
     - out
     - dec
     - the lanes' cycle budget
   * - ``emmc_clk``, ``emmc_rst``
     - in
     - emmc
     - eMMC clock and the emmc domain reset
   * - ``emmc_events[7:0]``
     - in
     - emmc
     - event pulses, counters 0 to 7 of the eMMC bank
   * - ``emmc_init_state[15:0]``, ``emmc_last_error[15:0]``
     - in
     - emmc
     - per device, 4 bits each, device ``d`` in bits ``4d+3`` to ``4d``
   * - ``emmc_retry_count[63:0]``, ``emmc_crc_errors[63:0]``
     - in
     - emmc
     - per device, 16 bits each, device ``d`` in bits ``16d+15`` to ``16d``
   * - ``emmc_phase_valid``, ``emmc_phase[6:0]``, ``emmc_window[6:0]``,
       ``emmc_phase_position[6:0]``, ``emmc_phase_devices[3:0]``,
       ``emmc_calibrations[7:0]``
     - in
     - emmc
     - capture-phase calibration status of the storage unit
   * - ``emmc_retry_limit[2:0]``, ``emmc_probe_block[31:0]``
     - out
     - emmc
     - storage settings
   * - ``emmc_calibrate``
     - out
     - emmc
     - pulse, start a capture-phase calibration
   * - ``sys_clk``, ``sys_rst``
     - in
     - sys
     - system clock and the sys domain reset
   * - ``sys_events[7:0]``
     - in
     - sys
     - event pulses, counters 0 to 7 of the sys bank
   * - ``link_up``, ``rx_clock_active``
     - in
     - sys
     - link state and forwarded-clock activity, shown in ``STATUS``.
       ``rx_clock_active`` low makes receiver status reads STALE.
   * - ``loss_interval[23:0]``
     - out
     - sys
     - the link's loss interval in sys cycles
   * - ``rx_clk``, ``rx_rst``
     - in
     - rx
     - forwarded clock and the rx domain reset
   * - ``rx_status[31:0]``
     - in
     - rx
     - the receiver's status word, read as ``RX_STATUS``
   * - ``flash_cs_n``, ``flash_mosi``
     - out
     - ctrl
     - configuration-flash select and data out, bank 8
   * - ``flash_miso``
     - in
     - ctrl
     - configuration-flash data in, bank 8

MCLK has no port. The unit drives it through ``usrmclk_out``, whose
simulation model puts the clock on the net ``flash_clock_driver.mclk``
inside ``control`` for testbench flash models. The flash's WP_N and HOLD_N
pins (D2 and D3) must be pulled high on the board.

Checks
------

``tb/unit/ctrl/run.sh`` builds a testbench of the unit in Verilator and runs
84 checks through the quad-SPI pins against a model of the flash that backs
four 64 KiB blocks (the primary start, both sides of the region boundary and
the top block). They cover the ctrl reset released with CS_N low, aborted and
unknown transactions, every snapshot group, STALE reads with the forwarded
clock stopped and with a domain in reset, each domain reset alone in
mid-traffic with a read whose address ends as the reset ends, a counter read
while it counts, settings through domain and ctrl resets, the error log
through overflow and with arrivals swept across a pop, flash refusals at the
region boundary, program, read and status commands with the forwarded clock
stopped, and ctrl resets swept over the protect, erase and program steps.
``tb/unit/ctrl/plant.sh`` plants eight faults in copies of the RTL and
requires a named check to fail for each.

The top-level testbench runs a full update through the quad-SPI pins with
a power loss injected during the status write, an erase and two programs
(``top_flash_power_erase`` and ``top_flash_power_program``). After each
loss it compares the protected region and the jump page byte for byte, reads
the protect bits and applies the dual-boot rule of the flash model to a
stand-in image format. ``top_flash_boundary`` checks every refused command at
the protected boundary.

Not checked so far: the unit alone under Icarus (the image with this unit
runs there in ``top_reset_icarus``), a flash part other than the model, a
real ECP5 bitstream in the boot rule, and the dual-boot fallback on a
device.

Resources and timing
--------------------

The unit uses one DP16KD (the error log), 1,986 LUT4, 186 CCU2C and 87
LUT RAMs of 16x4 after synthesis, and meets all five clocks out of context
on three seeds with every clock constrained above its domain's rate (run
record *Control unit out of context*, fifth run).
