####################################
Asset decompressor image: interface
####################################

The board controller reaches the image through a quad-SPI target. Every
transaction reads or writes one 32-bit register, and the registers give the
image's identification, its settings, soft resets of each clock domain,
status, event counters, an error log and a mailbox for updating the
configuration flash. This document gives what is seen at the pins and in
the registers. The design behind it is in the specification, section
Control unit.

Ports
=====

Every top-level port is placed on a fixed ball. The link pairs are LVDS at
2.5 V on the left side, the eMMC devices LVCMOS18 on the top side, and the
control and flash pins LVCMOS33. An LVDS port is named for its true side,
and its complement ball is given after the slash. The pin and bank plan
behind this table is in the specification, section Pins and banks.

.. include:: ports-table.rst


Quad-SPI target
===============

Signals and timing
------------------

The target samples SCK, CS_N and IO0 to IO3 with its 50 MHz clock, so the
controller must keep to the figures below. The bus runs in SPI mode 0: SCK
idles low, both sides sample on the rising edge, and the controller changes
IO while SCK is low. The target changes IO some tens of nanoseconds after a
rising edge, which leaves the controller most of the period to sample it.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Parameter
     - Min
     - Max
   * - SCK frequency
     -
     - 5 MHz
   * - SCK high time, SCK low time
     - 80 ns
     -
   * - CS_N falling to first SCK rising edge
     - 100 ns
     -
   * - IO from the controller stable before an SCK rising edge
     - 20 ns
     -
   * - IO from the controller stable after an SCK rising edge
     - 60 ns
     -
   * - SCK rising edge to IO change from the target (at the pins)
     - 40 ns
     - 90 ns
   * - last SCK rising edge to CS_N rising
     - 100 ns
     -
   * - CS_N high between transactions
     - 100 ns
     -
   * - CS_N rising to IO released by the target
     -
     - 90 ns

Transactions
------------

A transaction starts when CS_N falls and ends when CS_N rises. Rising SCK
edges are numbered from 1 in each transaction. The opcode goes on IO0 alone,
most significant bit first. Address, data and response are sent four bits
per edge, most significant nibble first, with IO3 carrying the most
significant bit of each nibble.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Edges
     - Write (opcode ``0x38``)
     - Read (opcode ``0xEB``)
   * - 1 to 8
     - opcode on IO0
     - opcode on IO0
   * - 9 to 12
     - address bits 15 to 0
     - address bits 15 to 0
   * - 13 to 20
     - data bits 31 to 0
     - eight dummy cycles, IO driven by neither side
   * - 21 and 22
     -
     - response status bits 7 to 0, driven by the target
   * - 23 to 30
     -
     - data bits 31 to 0, driven by the target

The controller must stop driving IO after edge 12 of a read and before
edge 20. The target drives IO0 to IO3 from edge 20 until CS_N rises. The
nibble for edge ``n`` appears after edge ``n-1``, and after edge 30 the
target drives zeros.

For example, reading ``ID`` (address ``0x0000``) sends ``0xEB`` on IO0, then
four zero nibbles, then eight dummy cycles, and the target answers with the
nibbles ``0 0 4 1 4 4 4 5 4 3``: status ``0x00`` and data ``0x41444543``.

A write takes effect in the ctrl cycle after edge 20 has been seen, whatever
happens to CS_N afterwards. Edges after 20 are ignored.

The response status of a read is:

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``STALE``
     - the register lives in another domain that could not give a fresh
       snapshot in time (see Snapshots)
   * - 1
     - ``UNMAPPED``
     - no register at this address
   * - 2
     - ``BUSY``
     - a flash buffer word was read while the flash engine was busy
   * - 7 to 3
     -
     - zero

When the status is not zero, the data is zero.

Short, aborted and unknown transactions
---------------------------------------

A transaction that ends before edge 20 has no effect, a read included.
Reads never change any register. A transaction with another opcode is
ignored up to the next rising CS_N, and the target does not drive IO during
it.

After the ctrl reset ends, the target accepts a transaction only once it
has sampled CS_N high. A transaction already in progress when the reset ends
is therefore ignored up to the next rising CS_N, and a transaction whose
CS_N falls within three ctrl cycles (60 ns) after the reset ends is either
carried out whole or ignored whole.

Registers
=========

Addresses are 16-bit word addresses. Writes to read-only and unmapped
addresses are ignored, and so are writes to bits that the tables do not
name. Those bits read as zero. Reads of write-only registers return zero
with status ``0x00``.

.. list-table::
   :header-rows: 1
   :widths: 15 22 10 16 37

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x41444543
     - identification, ASCII ``ADEC``
   * - 0x0001
     - ``VERSION``
     - RO
     - 0x00000100
     - major version in bits 15 to 8, minor in bits 7 to 0
   * - 0x0002
     - ``SCRATCH``
     - RW
     - 0
     - free for the controller
   * - 0x0003
     - ``TIME``
     - RO
     - 0
     - microseconds since the ctrl reset ended, wrapping at 2\ :sup:`32`
   * - 0x0010
     - ``BUDGET``
     - RW
     - 262,144
     - bits 23 to 0, ``budget_cycles`` of the lanes
   * - 0x0011
     - ``LOSS_INTERVAL``
     - RW
     - 1,024
     - bits 23 to 0, the link's loss interval in sys cycles. The link
       drops when it has seen no message for this long. Values under 64
       act as 64.
   * - 0x0012
     - ``SETTINGS_STATUS``
     - RO
     -
     - settings applied in their domains, below
   * - 0x0013
     - ``RETRY_LIMIT``
     - RW
     - 3
     - bits 2 to 0, the eMMC hosts' retry limit
   * - 0x0014
     - ``PROBE_BLOCK``
     - RW
     - 0
     - bits 31 to 0, the block the capture-phase calibration reads
   * - 0x0015
     - ``CALIBRATE``
     - W, RO
     - 0
     - write bit 0 set to start a calibration. Bit 0 reads 1 until the
       emmc domain has taken the command, and a write while it reads 1 or
       while emmc is in reset is ignored.
   * - 0x0020
     - ``SOFT_RESET``
     - W1S
     - 0
     - soft resets, below
   * - 0x0021
     - ``STATUS``
     - RO
     -
     - clock and domain state, below
   * - 0x0100 to 0x010F
     - ``DEC_COUNTER[n]``
     - RO
     - 0
     - dec counters, snapshot
   * - 0x0110 to 0x0117
     - ``EMMC_COUNTER[n]``
     - RO
     - 0
     - eMMC counters, snapshot
   * - 0x0120 to 0x0127
     - ``SYS_COUNTER[n]``
     - RO
     - 0
     - sys counters, snapshot
   * - 0x0130 to 0x0133
     - ``EMMC_STATE[d]``
     - RO
     - 0
     - device ``d``, last error in bits 7 to 4, init state in bits 3 to 0,
       snapshot
   * - 0x0134 to 0x0137
     - ``EMMC_ERRORS[d]``
     - RO
     - 0
     - device ``d``, CRC errors in bits 31 to 16, retries in bits 15 to 0,
       snapshot
   * - 0x0138
     - ``EMMC_PHASE``
     - RO
     - 0
     - capture phase, below, snapshot
   * - 0x0139
     - ``EMMC_CALIBRATIONS``
     - RO
     - 0
     - bits 7 to 0, calibrations run, snapshot
   * - 0x0140
     - ``RX_STATUS``
     - RO
     - 0
     - the receiver's status word, snapshot from rx
   * - 0x0200
     - ``ERROR_RECORD``
     - RO
     - 0
     - oldest error record, below
   * - 0x0201
     - ``ERROR_TIME``
     - RO
     - 0
     - ``TIME`` when the oldest record entered the log
   * - 0x0202
     - ``ERROR_STATUS``
     - RO
     - 0
     - records held and records dropped, below
   * - 0x0203
     - ``ERROR_CONTROL``
     - WO
     -
     - pop and clear, below
   * - 0x0300
     - ``FLASH_COMMAND``
     - RW
     - 0
     - flash command and result, below
   * - 0x0301
     - ``FLASH_ADDRESS``
     - RW
     - 0
     - bits 23 to 0, flash byte address of the next command
   * - 0x0302
     - ``FLASH_DATA``
     - RO
     - 0
     - identification or status registers read by the last command
   * - 0x0400 to 0x043F
     - ``FLASH_BUFFER[w]``
     - RW
     - none
     - page buffer, bytes ``4w`` to ``4w+3``, byte ``4w`` in bits 7 to 0

The eMMC status words are taken from the storage unit's status outputs as
they are. ``RX_STATUS`` is the receiver's status word:

.. list-table:: ``RX_STATUS``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31 to 28
     - session the receiver tags its entries with
   * - 26 to 24
     - training step: 0 delay sweep, 1 centring, 2 bit phase, 3 marker
       search, 4 marker check, 5 running
   * - 21 to 20
     - bit-phase shift of pair 1 and pair 0
   * - 17
     - a TRAIN with ``AGREED`` of the current session has been received
   * - 16
     - aligned (``RX_READY``)
   * - 14 to 8
     - delay tap of pair 1
   * - 6 to 0
     - delay tap of pair 0

The taps are the middle of each pair's widest passing run in the last
sweep, and mean something from the bit-phase step on. The other bits read
zero.

Settings and soft resets
------------------------

A setting register takes its new value at once, and the value reaches its
domain a few cycles later. ``SETTINGS_STATUS`` shows whether each domain
uses the register's current value:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Set when
   * - 0
     - dec uses ``BUDGET``
   * - 1
     - sys uses ``LOSS_INTERVAL``
   * - 2
     - emmc uses ``RETRY_LIMIT`` and ``PROBE_BLOCK``

A bit is clear while the value is on its way and while the domain is in
reset. A domain that leaves reset takes the current value within four of its
own cycles.

Writing 1 to a bit of ``SOFT_RESET`` resets one domain: bit 0 dec, bit 1
emmc, bit 2 sys, bit 3 rx. The bit reads 1 until the domain has been seen in
reset, then clears by itself, and the domain leaves reset through its own
reset synchronizer. Writing 0 has no effect. What each domain reset does to
the image is given in the specification. There is no soft reset of ctrl.
A ctrl reset returns the registers to their reset values and empties the
error log. Traffic keeps running through
it, and every setting keeps its value in its domain until the reset ends,
when the reset values are sent.

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Meaning
   * - 0
     - core PLL locked
   * - 1
     - link PLL locked
   * - 2
     - link up
   * - 3
     - forwarded clock active, as seen by sys: it has toggled for 64 sys
       cycles since it was last seen stopped
   * - 8 to 11
     - dec, emmc, sys and rx in reset

Each bit is seen through a synchronizer and can be up to three ctrl cycles
late.

.. list-table:: ``EMMC_PHASE``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31
     - the phase is valid
   * - 27 to 24
     - devices included in the calibration, device ``d`` in bit ``24+d``
   * - 22 to 16
     - phase position
   * - 14 to 8
     - width of the passing window
   * - 6 to 0
     - phase in use

Snapshots
---------

Counters, eMMC status and ``RX_STATUS`` live in other clock domains. A read
of one of them takes a new snapshot of its whole group (dec counters, eMMC
counters, sys counters, eMMC status, receiver status) at the end of the
address phase and returns the word from that snapshot. The read returns
``STALE`` with data zero when:

* the group's domain is in reset at the end of the address phase, or is
  seen in reset at any point before the response,
* the group is ``RX_STATUS`` and sys reports no forwarded-clock activity,
* the previous snapshot of the group has not been answered, or
* the snapshot is not complete when the dummy cycles end.

The counters of one bank are copied in consecutive cycles of their domain,
16 cycles for the dec bank and 8 for the others, so they agree to within
that many cycles. A counter holds exactly the events up to its copy cycle.
An event in the copy cycle is in the next snapshot. The
counters are 32 bits wide, wrap, and return to zero when their domain is
reset.

.. list-table:: dec counters (``DEC_COUNTER[n]``)
   :header-rows: 1
   :widths: 12 88

   * - n
     - Counts
   * - 0 to 2
     - chunks reported by lane 0, 1 and 2, any status
   * - 3 to 5
     - chunks reported by lane 0, 1 and 2 with a status other than ``OK``
   * - 6
     - requests accepted
   * - 7
     - requests answered ``BAD_REQUEST``
   * - 8
     - chunks ended by ``TIMEOUT``
   * - 9
     - chunks ended by ``STORAGE``
   * - 10
     - rewinds on a negative acknowledgement: a NAK of the current session
       that moves the frame writer back to the named frame. A NAK that
       breaks a rule drops the link instead, and a rewind that a drop or a
       dec reset cancels before it happens is not counted.
   * - 11
     - epoch changes. The dispatcher makes one for each NAK it accepts, even
       if a drop then cancels the rewind, and one for each link drop it
       handles (a dec reset drops the link too).
   * - 12
     - inbound request and acknowledgement entries dropped because their
       session is not the current one. Requests dropped for another reason
       (before the numbers are agreed, or already accepted) are not
       counted.
   * - 13
     - storage entries (data words and statuses) dropped because no load
       with their number is in flight on their device
   * - 14
     - dec cycles in which the frame FIFO held all 512 entries
   * - 15
     - error records that the log's crossing did not take, because it was
       full or in reset. It is in reset during a dec or ctrl reset and for
       a few dec cycles after the reset ends (at most 16 in simulation). A
       record taken in the three dec cycles after a ctrl reset starts is
       lost with the log and not counted.

.. list-table:: eMMC counters (``EMMC_COUNTER[n]``)
   :header-rows: 1
   :widths: 12 88

   * - n
     - Counts
   * - 0 to 3
     - 512-byte blocks delivered by device 0 to 3, counted once for each
       load that takes words from a block, when the last of those words
       enters the crossing to dec. A good load of ``w`` slot words from word
       ``s`` counts ``ceil((s + w) / 32)``, so a block shared by two loads
       counts twice. A block read again after an error counts once.
   * - 4 to 7
     - loads that ended in ``STORAGE`` on device 0 to 3, counted as the
       host sends their error status to dec

.. list-table:: sys counters (``SYS_COUNTER[n]``)
   :header-rows: 1
   :widths: 12 88

   * - n
     - Counts
   * - 0
     - DATA and STATUS frames sent whole, counted as their CRC goes out. A
       frame aborted on the line is not counted, and a frame sent again is
       counted again.
   * - 1
     - frames sent again after a negative acknowledgement: DATA and STATUS
       frames sent whole whose chunk and frame number are not past the
       furthest frame sent whole since the last link drop. The frames resent from
       the resume chunk after a drop are counted only in counter 0.
   * - 2
     - drops of a link that was training or up. A sys reset is not
       counted.
   * - 3
     - trainings completed, the link going from training to up
   * - 4
     - good inbound messages, CRC and type correct, of any session.
       Training patterns are not counted, nor is a message cut off by a
       clock stop.
   * - 5
     - damaged or illegal inbound messages, a bad CRC or an unknown type
   * - 6
     - negative acknowledgements received, good NAK messages of any session
   * - 7
     - forwarded-clock losses: the clock seen stopped for 64 sys cycles,
       once per stop. A clock that is not running when a sys reset ends
       counts once.

Error log
---------

The log holds up to 256 records, oldest first. dec writes a record for every
chunk that ends with a status other than ``OK``.

.. list-table:: ``ERROR_RECORD``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31
     - the log is not empty and the record is valid
   * - 25 to 24
     - lane
   * - 23 to 16
     - chunk status, as in the chunk format specification, section Status
   * - 15 to 0
     - chunk sequence number

.. list-table:: ``ERROR_STATUS`` and ``ERROR_CONTROL``
   :header-rows: 1
   :widths: 20 20 60

   * - Register
     - Bits
     - Field
   * - ``ERROR_STATUS``
     - 31 to 16
     - records dropped because the log was full, stopping at 65,535
   * - ``ERROR_STATUS``
     - 8 to 0
     - records held, 0 to 256
   * - ``ERROR_CONTROL``
     - 0
     - write 1 to remove the oldest record. No effect on an empty log.
   * - ``ERROR_CONTROL``
     - 1
     - write 1 to clear the dropped count

``ERROR_RECORD`` and ``ERROR_TIME`` read zero while the log is empty. A
record that arrives while the log holds 256 records is dropped and counted,
and the log keeps its oldest records. The next record is in
``ERROR_RECORD`` and ``ERROR_TIME`` by the time a following transaction can
read them.

Flash update
------------

The configuration flash holds a primary image from 0x000000 and a golden
image with its jump page in the protected region 0xC00000 to 0xFFFFFF. The
engine refuses every erase and program that would change a byte of that
region.

A command is started by writing its code to ``FLASH_COMMAND`` after
``FLASH_ADDRESS`` (and, for a program, the buffer) has been written. The
engine takes the address when the command starts. While the engine is busy,
writes to ``FLASH_COMMAND`` and ``FLASH_BUFFER`` are ignored, reads of
``FLASH_BUFFER`` return ``BUSY``, and ``FLASH_ADDRESS`` can be written for the
next command.

.. list-table:: Commands
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Effect
   * - 1
     - ``READ_ID``
     - ``FLASH_DATA`` gets the JEDEC identification, manufacturer in bits 23
       to 16 (``0x00EF4018`` for the fitted part)
   * - 2
     - ``READ_STATUS``
     - ``FLASH_DATA`` gets status register 3 in bits 23 to 16, 2 in bits 15
       to 8 and 1 in bits 7 to 0
   * - 3
     - ``ERASE_4K``
     - erases the aligned 4 KiB sector holding the address
   * - 4
     - ``ERASE_64K``
     - erases the aligned 64 KiB block holding the address
   * - 5
     - ``PROGRAM``
     - programs the 256 buffer bytes into the page at the address, which
       must be page-aligned
   * - 6
     - ``READ``
     - fills the buffer with the 256 bytes from the address on, at any
       alignment

.. list-table:: ``FLASH_COMMAND`` read
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 16
     - ``BUSY``, a command is running
   * - 10 to 8
     - code of the last command written while the engine was idle
   * - 2 to 0
     - result of that command, valid while ``BUSY`` is clear

.. list-table:: Results
   :header-rows: 1
   :widths: 10 22 68

   * - Code
     - Name
     - Meaning
   * - 0
     - ``OK``
     - the command ran and the flash reported it done
   * - 1
     - ``PROTECTED``
     - the sector, block or page overlaps the protected region. Nothing was
       sent to the flash.
   * - 2
     - ``MISALIGNED``
     - a program address is not the first byte of a page. Nothing was sent.
       ``MISALIGNED`` is checked before ``PROTECTED``.
   * - 3
     - ``BAD_COMMAND``
     - the code is 0 or 7. Nothing was sent.
   * - 4
     - ``PROTECT_FAILED``
     - the block-protect bits could not be set over the protected region,
       and the erase or program was not sent
   * - 5
     - ``TIMEOUT``
     - the flash stayed busy for 4 s

Refused commands finish at once, so ``BUSY`` is never seen set for them.
Before every erase and program the engine makes sure that the flash's
block-protect bits cover the protected region and sets them if needed. The
update sequence and the reasons it always leaves a bootable image are in
the specification, section Control unit.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - an error record arrives and ``ERROR_CONTROL`` pops in the same cycle
     - Both take effect. The log is judged full before the pop, so a record
       that arrives at a full log in the cycle of a pop is dropped and
       counted.
   * - a counter read while the counter increments
     - The value holds exactly the events up to the counter's copy cycle.
       An event in that cycle is in the next snapshot.
   * - a counter or status read while its domain is reset
     - ``STALE`` with data zero, as in Snapshots
   * - a register write while the register's domain is in reset
     - The register takes the value at once. The domain takes it when it
       leaves reset, and ``SETTINGS_STATUS`` shows when.
   * - a ``SOFT_RESET`` write while that domain is in reset
     - The bit clears as soon as the reset is seen. The domain leaves reset
       when its last reset source ends.
   * - a transaction in progress when the ctrl reset ends
     - ignored up to the next rising CS_N
   * - a ``FLASH_COMMAND`` write while the engine is busy
     - ignored, the running command and its result are kept
   * - a ``FLASH_BUFFER`` write or read while the engine is busy
     - the write is ignored, the read returns ``BUSY``
   * - a ctrl reset while the engine runs a command
     - CS_N to the flash rises at once and the command is abandoned.
       An erase or program whose command bytes were complete may still be
       carried out by the flash, and it was checked before it was sent.
   * - an error record within three dec cycles after the dec reset ends
     - dropped and counted in ``DEC_COUNTER[15]``
   * - two requests whose chunks share a block of one device (the first
       ends and the second starts in it, see the specification, section
       Storage layout)
     - Each chunk receives exactly its own slot words, the first from its
       ``start_word``. The block is read once when the second load follows
       on in the same read, and again at the start of a new read otherwise.
       The result does not depend on the request order.
   * - two or three lanes report a chunk in the same cycle
     - Every report is counted and every error chunk is logged, one a
       cycle, in the order in which the lanes handed the chunks over, the
       lowest lane first among those of one cycle. A lane's next chunk
       waits, at most three cycles, while its last report does. The log
       may so hold the chunks out of request order. Frames are always sent
       in request order.
   * - an acknowledgement and a negative acknowledgement at once
     - Every inbound message carries the cumulative ``ack``, so a NAK always
       comes with one, in one entry of the acknowledgement FIFO. The
       dispatcher applies both from that entry: it releases the chunks
       before ``ack`` and rewinds to the named frame. A NAK that names a
       chunk it does not hold drops the link (link specification).
