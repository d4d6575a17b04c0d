Clocks and resets
=================

A 25 MHz oscillator feeds two PLLs. The link PLL makes the 300 MHz edge
clock of the geared transmit pins and, through a divider, the 150 MHz
system clock. The core PLL makes the 90 MHz decode clock, the 50 MHz eMMC
and control clocks and a 50 MHz capture clock whose phase the storage side
moves. The SoC's forwarded clock runs the receiver on its own 150 MHz
domain. Every pair of domains is treated as asynchronous, and no path
between domains relies on a timing exception. The module ``clock_reset``
holds the PLLs, the edge-clock tree and every domain's reset synchronizer.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 38 12 40

   * - Clock
     - Source
     - Frequency
     - Users
   * - osc
     - oscillator on P3 (LLC_GPLL0T_IN)
     - 25 MHz
     - both PLLs
   * - eclk
     - link PLL CLKOP, ECLKBRIDGECS, ECLKSYNCB
     - 300 MHz
     - ODDRX2F of the TX pairs only
   * - sys
     - CLKDIVF /2 of eclk
     - 150 MHz
     - link transmitter, framing, credits, ODDRX2F SCLK
   * - rx
     - forwarded clock on G3 (PCLKT7_1)
     - 150 MHz
     - link receiver, IDDRX1F of the RX pairs
   * - dec
     - core PLL CLKOP
     - 90 MHz
     - lanes, scheduler, dispatcher
   * - emmc
     - core PLL CLKOS
     - 50 MHz
     - eMMC hosts, eMMC CLK pins
   * - ctrl
     - core PLL CLKOS2
     - 50 MHz
     - quad-SPI target, registers, flash update
   * - capture
     - core PLL CLKOS3, dynamic phase
     - 50 MHz
     - IDDRX1F of eMMC CMD and DAT

The link PLL does not divide its input, so the phase detector runs at
25 MHz. The feedback divider is 12 on CLKOP and CLKOP divides the VCO by 2,
which puts the VCO at 25 x 12 x 2 = 600 MHz and CLKOP at 300 MHz. The PLL must
sit at the lower left, where P3 is its dedicated input, so the reference
never crosses the fabric.

The core PLL cannot run its phase detector at 25 MHz, because 90 MHz is not
a whole multiple of 25 MHz and CLKOP is the feedback. The input is divided
by 5 and the feedback by 18, so the detector runs at 5 MHz and CLKOP at
90 MHz. CLKOP divides the VCO by 5, which puts the VCO at 450 MHz, and
CLKOS, CLKOS2 and CLKOS3 divide it by 9 for 50 MHz each. The oscillator
reaches the core PLL over the primary clock network.

CLKOS3 moves by one eighth of the VCO period, 277.8 ps, on each falling
edge of ``capture_phase_step``, so 72 steps make one 20 ns period. PHASESEL
is tied to 2'b10, which selects CLKOS3. The storage side owns the stepper
and its calibration (see the storage side specification, section Capture
phase).

Edge clock
----------

CLKOP of the link PLL goes through ECLKBRIDGECS into one ECLKSYNCB, whose
output is the eclk of banks 6 and 7, and a CLKDIVF divides eclk by 2 for
sys. The eight TX data pairs are in bank 6 and the TX clock pair is in
bank 7, so nine ODDRX2F cells share one edge clock across two banks. The
bridge is the documented way to do that.

nextpnr-ecp5 0.11 supports every primitive here, the bridge included. Its
CLK1 input must be left unconnected. Tied to ground, it makes nextpnr stop
with "Unable to route edge clock source '$PACKER_GND_NET'". In a trial build
nextpnr also routed the edge clock into both banks without the bridge. We
keep the bridge, because that is the structure Lattice documents for one
edge clock in two banks. The flow reports how many bridges, edge-clock
buffers and dividers each run uses.

CLKDIVF and the nine ODDRX2F are held in reset until the link PLL locks, so
sys starts in a fixed phase to eclk. The ODDRX2F reset comes from the lock
and not from the sys reset, because the sys reset routed from the fabric to
nine I/O cells in two banks missed 150 MHz on its own (run record
2026-12-20-top-synth). No other 150 MHz transmit clock exists. Every ODDRX2F gets
its SCLK from that one divider and its ECLK from that one buffer, which is
what the gearing needs to line up its four bits.

A port on a divided clock gets that clock or its phase at the boundary. The
TX gearing gets sys and eclk from the same divider and buffer. The eMMC CLK
pins are driven by ``ddr_out`` on emmc, and the eMMC inputs are sampled on
capture, a phase of the same 450 MHz VCO, never on a clock made in the
fabric.

The forwarded TX clock comes from a ninth ODDRX2F with the constant pattern
``1100`` in UIs 0 to 3, which gives 150 MHz with its edges on the data
transitions. The data pairs take the link's ``tx_data[31:0]`` word, bit
``8t + p`` in UI ``t`` of pair ``p`` (see the link specification, section
Outbound pairs).

Resets
------

Every domain has its own reset. A reset synchronizer asserts it at once
when any of its sources is active and releases it on the domain's own
clock, three edges after the last source goes away. Logic therefore sees
the release synchronously, whether it treats the reset as synchronous or
asynchronous. The synchronizer flip-flops power up asserted, which is their
init value when the device is configured. sys only starts once the link PLL
locks, and by then its reset sources may already have gone, so without that
value sys would start without a reset edge. The forwarded clock can start
after the board reset in the same way.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Reset
     - Sources
     - Released on
   * - ``dec_rst``
     - core PLL not locked, board reset, soft dec reset
     - dec
   * - ``dec_hard_rst``
     - core PLL not locked, board reset
     - dec
   * - ``emmc_rst``
     - core PLL not locked, board reset, soft emmc reset
     - emmc
   * - ``storage_reset``
     - ``emmc_rst``, through two dec flip-flops
     - dec, also asserted on dec
   * - ``scheduler_rst``, ``scheduler_hard_rst``
     - ``dec_rst`` and ``dec_hard_rst``, through two dec flip-flops each
     - dec, also asserted on dec
   * - ``ctrl_rst``
     - core PLL not locked, board reset
     - ctrl
   * - ``sys_rst``
     - link PLL not locked, board reset, soft sys reset
     - sys
   * - ``rx_rst``
     - board reset, soft rx reset
     - rx
   * - ``phase_rst``
     - core PLL not locked
     - not synchronized, the storage side clears its phase position with it

The soft resets are ctrl-domain levels from the control unit. It holds each
one until it sees the domain in reset and then drops it (see the control
unit specification, section Settings and soft resets). ``dec_hard_rst``
only clears the scheduler's load numbers, which must survive a soft dec
reset (see the scheduler specification, section Resets). ``storage_reset``
is the emmc reset as the scheduler sees it in dec, and ``scheduler_rst``
and ``scheduler_hard_rst`` are the two dec resets as it sees them. Unlike
the domain resets, all three are asserted on a dec edge, two edges after
their source rises, and released two edges after it falls. The scheduler
takes them as synchronous inputs and gates its load commands and load
numbers with them, and an assertion between edges could reach some of a
load's flip-flops a cycle before the others. One module
(``scheduler_reset``) makes all three, and the rate bench uses it as
well.

The testbench of ``clock_reset`` runs the block with its PLL models from
power-up. In ``clock_reset`` and ``clock_reset_icarus`` the board reset ends
at 1 us, before the link PLL locks, and the forwarded clock starts at 3 us.
In ``clock_reset_late_board`` the board reset ends at 4 us and the
forwarded clock starts at 0.5 us. Every reset must read 1 at the first edge
of its clock, and under Icarus an unknown value there fails. Then 200 soft
reset pulses come at random times, most of them of emmc. Every reset must
be asserted while a source is active and released within three edges after
the last one, and ``storage_reset``, ``scheduler_rst`` and
``scheduler_hard_rst`` must each equal their source of two dec edges
before and change at no other time.

The rx resets release only on edges of the forwarded clock, so while the
clock is stopped they stay asserted. The link keeps its own receiver reset,
which sys raises on a link drop and which releases 16 forwarded-clock edges
after sys lets it go (see the link specification, section Drop procedure).
``rx_rst`` resets the control unit's receiver snapshot and also reaches the
link, where it joins the link control's request at the receiver's reset
synchronizer. A soft rx reset alone therefore restarts the receiver, sys
sees no more messages and the link retrains.

A reset of one domain alone
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Domain
     - Effect
   * - dec
     - The request queue, every slot reservation and the sequence FIFO are
       dropped, and so are the chunks in the lanes and the windows that wait
       for an acknowledgement. The eMMC hosts abort their loads with
       ``CMD12`` and report idle only when done. The dispatcher reports the
       flush and the link drops and retrains, and the SoC posts again from
       its next expected chunk. Requests dropped in the queue return no
       credit, so the training exchange sets the credits afresh.
   * - emmc
     - The hosts bring every device up again, with a new calibration
       sweep. Loads in flight get no status. The scheduler sees
       ``storage_reset``, forgets the load of each device and issues it
       again from word 0 of the same slot once the host is idle, under a
       new load number. dec keeps running, and the lanes wait for the
       reissued chunks.
   * - sys
     - The link control starts down, the transmitter sends training blocks
       and the link retrains. The dispatcher resumes at frame 0 of the SoC's
       next expected chunk. eclk, the divider and the gearing keep running.
   * - rx
     - The receiver and the rx side of both rx FIFOs clear, and the link
       retrains.
   * - ctrl
     - Registers return to their reset values and settings keep their last
       values in their domains for the length of the reset. Traffic keeps
       running.

The large blocks do not take ``dec_rst`` and ``sys_rst`` from the
synchronizers directly. Each lane, the storage's dec side and the link take
them through a register of their own in the top level, the scheduler
through its two flip-flops above, and
inside the link the frame FIFO's read side, the transmitter, and the link
control with the credit FIFO's read side take the link's sys reset through
one more register each. In the storage unit each host, with its load port
and the emmc side of its capture, takes ``emmc_rst`` through a register of
its own. The placer puts every copy among the flip-flops it resets. Without them the synchronizers' nets crossed
the die and the reset paths missed 90 and 150 MHz (see Whole image timing,
five-stream lanes, in the run records). These blocks therefore enter and
leave reset one or two cycles after the control unit and the top level's own
registers, which only lengthens the reset as they see it. The hosts leave
reset one emmc cycle after the phase calibrator.

No port accepts a transfer while the logic behind it is in reset. Every
unit holds its ready outputs, and the scheduler also its valid outputs, low
while its reset is asserted. A dual-clock FIFO is flushed when either side
resets (see the section Dual-clock FIFOs). The scheduler's storage read
port is held by ``storage_reset`` as well as by its own dec reset, because each
storage FIFO learns of the emmc reset through its own synchronizer and may
still offer an entry on the third dec edge, one edge after
``storage_reset`` has risen.

The capture domain has no reset of its own. Its reset synchronizer takes
``emmc_rst``, so it is reset with emmc and only then. ``dec_hard_rst`` comes
only with a lost core PLL lock or the board reset, and ``phase_rst`` only
with a lost core PLL lock.

Testing a domain reset
~~~~~~~~~~~~~~~~~~~~~~

The top-level testbench resets each domain alone while chunks are in
flight. The SoC model compares every chunk after the reset with the model,
byte for byte and in request order, so a chunk that is lost or sent twice
fails the test, and a reset that drops dec must be followed by an exchange
with ``FLUSHED``. In the first cycle after the reset ends, the testbench
makes an access at each port of the domain:

* A register read over quad-SPI is timed so that the target starts the
  read's snapshot in the first ctrl cycle after the domain's reset ends. For
  this the testbench holds the domain in reset at the input of its reset
  synchronizer, where the soft reset enters, and lets it go three domain
  edges before that ctrl edge. The answer must be ``STALE`` with zero data
  or a good answer, and a later read of the same register must be good
  (dec, emmc and sys).
* A request or an acknowledgement at the dispatcher is an entry placed on
  the dispatcher's side of the receive FIFO for one dec cycle. The FIFO is
  idle then, and its read pointer must not move.
* A quad-SPI transaction of the ctrl domain starts with CS_N falling 5 ns
  after the ctrl reset ends.

Throughout every top-level test a monitor fails the run on any transfer at
a port whose logic is in reset. It watches the scheduler's request port,
the storage load and read ports, the inbound request and acknowledgement
FIFOs, both sides of the frame FIFO and the receiver's FIFO writes.

.. list-table::
   :header-rows: 1
   :widths: 12 30 34 24

   * - Reset
     - Access in the first cycle
     - Outcome
     - Test (scenario)
   * - dec
     - read of ``DEC_COUNTER[6]``, a request and an acknowledgement at the
       dispatcher, the storage load port
     - read ``STALE`` or good, both entries dropped, no host that was busy
       at the reset offers a load. After the retrain, a request of the
       session before it, with the number the dispatcher expects next, is
       dropped.
     - ``top_dec_reset`` (``dec_reset``, ``flush_mid_frame``),
       ``top_domain_resets`` (``dec_reset_read``)
   * - emmc, with ``storage_reset`` and capture
     - read of ``EMMC_STATE[0]``, the load port in dec, the eMMC pins
     - read ``STALE`` or good, state ``RESET`` a few microseconds later, no
       load offered or taken until the host reports idle again, RST_N low.
       Every device is brought up again and the dropped loads are issued
       again.
     - ``top_emmc_reset`` (``emmc_reset_mid_traffic``),
       ``top_emmc_reset_read`` (``emmc_reset_read``)
   * - sys
     - read of ``SYS_COUNTER[0]``
     - read ``STALE`` or good, one retrain that the SoC sees as one drop
     - ``top_sys_reset_mid_frame``, ``top_dec_reset``
       (``sys_reset_mid_frame``), ``top_domain_resets``
       (``sys_reset_read``), ``top_sys_reset_idle`` (``sys_reset_idle``)
   * - rx
     - read of ``RX_STATUS``, the RX pins as the link's receiver leaves its
       reset
     - read ``STALE`` or good. Nothing is written into the receive FIFOs
       before the receiver is aligned again, and the link retrains once.
     - ``top_rx_reset`` (``rx_reset_mid_traffic``), ``top_domain_resets``
       (``rx_reset_read``)
   * - ctrl
     - a write in progress when the reset ends, a write and a read whose
       CS_N falls in the first ctrl cycle
     - the first write ignored, the others carried out whole or ignored
       whole. Registers at their reset values, settings applied again, and
       traffic runs on with no retrain.
     - ``top_domain_resets`` (``ctrl_reset_mid_traffic``)
   * - board
     - a read whose CS_N falls in the first ctrl cycle after ``ctrl_rst``
       ends
     - carried out whole or ignored whole, every device brought up again,
       one retrain with ``FLUSHED``, ``SCRATCH`` zero
     - ``top_board_reset`` (``board_reset_mid_traffic``)

A ctrl reset has no soft source, so the testbench holds it at its reset
synchronizer. ``phase_rst`` is not tested at the top level, because the
PLL models do not lose lock.

The receiver's event toggles take no reset, so an rx reset alone drops the
link through the loss interval, ``LOSS_INTERVAL`` + 3 sys cycles after the
last message (link specification, section Loss detection). Until then the
SoC keeps sending the messages of a running link.

Dual-clock FIFOs
----------------

Every dual-clock FIFO (``async_fifo``) passes gray-coded pointers through
two-flop synchronizers and presents its read data together with
``read_valid``. A reset of either side flushes the whole FIFO, but the other
side learns of it only through a synchronizer. ``read_valid``, ``read_data``,
``write_ready`` and ``write_level`` therefore change only on an edge of their
own side's clock, or at once when their own side's reset rises. A consumer
never sees them move between its edges because the other side reset.

The flush is a handshake between the sides. The write side raises a flush
flag at once on its own reset, or when it sees the read side's request, which
a read reset raises at once and holds until the flush is seen. The read side
answers with a flushed flag. Each side clears its own pointer only while it
sees the other side in the handshake, because the other side then holds its
copy of that pointer at zero and samples nothing. A pointer therefore never
changes in more than one bit while a synchronizer samples it. A side is in
reset from its own reset, or from the moment it sees the handshake, until the
handshake has ended on both sides. While a side is in reset, its
``read_valid`` or ``write_ready`` is low and ``write_level`` reads zero.

On the write side, ``write_ready`` comes from a full flag register that is
worked out a cycle ahead for both outcomes of the write in that cycle, and
the decoded read pointer behind ``write_level`` is a register one cycle
after its synchronizer. The level can therefore read one cycle's reads
high, never low.

The frame FIFO's read side has a spare register behind its output register.
A word that leaves the block RAM while the output register is held waits in
the spare, so the RAM fetch depends on registers only and the transmitter's
read reaches just the output register. The spare holds a word that has not
been read, so a read reset without a flush fetches it again like the others.

What each side sees of a flush:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Event
     - Read side
     - Write side
   * - write reset rises
     - can still take words on its next three edges, then stops
     - stops at once
   * - read reset rises
     - stops at once
     - can still accept words on its next three edges, then stops
   * - handshake done
     - every word not taken by then is gone, words accepted on those three
       write edges included
     - the FIFO is empty
   * - after the flush
     - the next word is the first one accepted after the write side left
       reset
     - accepts again

Words are never duplicated, reordered or pieced together from two entries.
In simulation the other side stops on its second edge, and the third edge is
the allowance for a synchronizer that resolves late.

The handshake needs both clocks. With both running, the read side leaves
reset at most six read and three write edges after the last reset ends, and
the write side two write edges after the read side (counted in simulation,
where no synchronizer resolves late). For the dec-to-ctrl FIFO of the error
log, the dec side was out of reset at most 16 dec edges after the last reset
ended, over 100 resets at random phases (test ``fifo_reset_dec_ctrl``, run
record *Dual-clock FIFO resets at any phase of the other clock*). While one
side's clock is stopped, the other side stays in reset from the moment it
sees the handshake until the clock runs again. A dec or sys reset during a
console sleep therefore holds the read sides of the link's receive FIFOs in
reset until the forwarded clock returns, which costs nothing because no
message can arrive before then.

The storage side's load port sees the other domain's reset through two-flop
synchronizers too, and holds its load fields through a dec reset (see the
storage side specification, section Load handshake).

Clock-domain crossings
----------------------

Every path from a register of one clock to a register of another, and from
a pad or PLL lock to a register, belongs to one row below. The last column
gives the largest routed data delay of the row, from the launching clock pin
to the capturing register, against the bound its mechanism needs, and for a
gray-coded pointer also the skew between its bits at the capturing
registers. The figures are those of the committed seed 1 at cf25f77, in
the slower of the two delay corners (run record *Whole image after the lane
report queue*). ``make crossings SEED=n`` checks a routed seed against this
table and fails on a path that no row takes, on a row without a path and on
a bound that is exceeded.

The bounds are these:

* Synchronizer data and gray pointers must arrive within one period of the
  destination clock. The skew between the bits of a pointer must stay
  within the shorter of the two periods, because a pointer can move on every
  source edge.
* A setting value settles a ctrl cycle before ``hold`` rises, and the
  destination copies it no sooner than two of its own edges after it sees
  ``hold``. The bound is one ctrl period plus one destination period.
* Handshake fields (load commands, snapshots, epoch, session) stay still
  from before their request until the acknowledge, and the destination
  takes them at least one of its periods after it sees the request. The
  bound is one destination period.
* The input of a reset synchronizer has no bound. The reset is asserted at
  any phase and released through the synchronizer's own flip-flops. The
  same holds for the DELAYF controls, which move only during a
  calibration, and for the flash MISO pin, which the interface budget
  covers.

.. list-table::
   :header-rows: 1
   :widths: 26 30 20 24

   * - Crossing
     - Mechanism
     - Where
     - Routed delay / bound, seed 1 at cf25f77
   * - dec to emmc, load commands
     - four-phase handshake, fields held until acknowledged
     - ``storage``
     - 6.38 / 20.00 ns
   * - dec to emmc, load request and dec reset
     - two-flop synchronizer
     - ``storage``
     - 2.95 / 20.00 ns
   * - emmc to dec, data and load status
     - 16-entry dual-clock FIFO per host, entries carry the load number
     - ``storage``
     - 1.43 / 20.00 ns, skew 0.41 / 11.11 ns
   * - emmc to dec, acknowledge, host_idle and emmc reset
     - two-flop synchronizer
     - ``storage``
     - 2.16 / 11.11 ns
   * - capture to emmc, responses, data words and block ends
     - dual-clock FIFOs, see the storage side specification
     - ``storage``
     - 1.40 / 20.00 ns, skew 0.60 / 20.00 ns
   * - capture and emmc, levels and capture controls
     - two-flop synchronizers, see the storage side specification
     - ``storage``
     - 2.60 / 20.00 ns
   * - emmc to the input delays, LOADN and MOVE
     - registered in emmc, moved only during a calibration
     - ``storage``
     - 3.65 ns, no bound
   * - emmc to capture, reset
     - reset synchronizer
     - ``storage``
     - 1.13 ns, no bound
   * - emmc reset to dec, storage_reset
     - two-flop synchronizer
     - ``clock_reset``
     - 2.07 / 11.11 ns
   * - PLL lock and board reset to every domain
     - reset synchronizer per domain, and the ODDRX2F resets from the link PLL lock
     - ``clock_reset``
     - 7.99 ns, no bound
   * - ctrl to every domain, soft resets
     - level into the domain's reset synchronizer, held until seen
     - ``control``, ``clock_reset``
     - 1.57 ns, no bound
   * - ctrl to dec, emmc and sys, setting values
     - level with acknowledge, value settled a ctrl cycle before hold
     - ``control`` (``setting_crossing``)
     - 1.39 / 31.11 ns
   * - ctrl to dec, emmc and sys, setting hold and calibrate toggle
     - two-flop synchronizer
     - ``control`` (``setting_crossing``, ``pulse_crossing``)
     - 1.24 / 20.00 ns
   * - dec, emmc and sys to ctrl, setting acknowledges
     - two-flop synchronizer
     - ``control``
     - 1.14 / 20.00 ns
   * - dec, emmc, sys and rx to ctrl, counter and status snapshots
     - snapshot handshake, shadow held until the next request
     - ``control`` (``snapshot_crossing``, ``counter_bank``)
     - 5.13 / 20.00 ns
   * - ctrl to dec, emmc, sys and rx, snapshot requests
     - two-flop synchronizer
     - ``control``
     - 1.19 / 20.00 ns
   * - dec, emmc, sys and rx to ctrl, snapshot acknowledges
     - two-flop synchronizer
     - ``control``
     - 1.24 / 20.00 ns
   * - dec to ctrl, error records
     - 16-entry dual-clock FIFO
     - ``control`` (``error_log``)
     - 1.17 / 11.11 ns, skew 0.40 / 11.11 ns
   * - resets, PLL locks, link state to ctrl
     - two-flop synchronizer
     - ``control``
     - 6.38 / 20.00 ns
   * - quad-SPI pins to ctrl
     - two-flop synchronizer, SCK at most 5 MHz
     - ``control`` (``qspi_target``)
     - 2.57 / 20.00 ns
   * - configuration flash MISO to ctrl
     - sampled 60 ns after the SCK edge that launched it (see Interface timing)
     - ``control`` (``flash_engine``)
     - 5.91 ns, no bound
   * - sys to eclk, TX words
     - ODDRX2F gearing from one divider and one buffer, fabric side in sys
     - top level
     - 3.31 / 6.67 ns
   * - RX pins to rx
     - IDDRX1F behind DELAYF on the forwarded clock, fabric side in rx
     - top level
     - 3.24 / 6.67 ns
   * - dec to sys, frames
     - dual-clock FIFO, frames tagged with the epoch
     - ``link``
     - 1.37 / 11.11 ns, skew 0.46 / 6.67 ns
   * - dec to sys, epoch request
     - two-flop synchronizer without a reset
     - ``link``
     - 1.17 / 6.67 ns
   * - dec to sys, epoch value
     - held until acknowledged
     - ``link``
     - 0.98 / 6.67 ns
   * - sys to dec, link state and epoch acknowledge
     - two-flop synchronizer without a reset
     - ``link``
     - 1.36 / 11.11 ns
   * - sys to dec, session
     - changes with the drop toggle, sampled after the epoch handshake
     - ``link``
     - 1.16 / 11.11 ns
   * - rx to dec, requests
     - dual-clock FIFO, entries tagged with the session
     - ``link``
     - 1.16 / 11.11 ns, skew 0.34 / 6.67 ns
   * - rx to dec, acknowledgements
     - dual-clock FIFO, entries tagged with the session
     - ``link``
     - 1.19 / 6.67 ns, skew 0.42 / 6.67 ns
   * - rx to sys, credits
     - dual-clock FIFO
     - ``link``
     - 1.34 / 6.67 ns, skew 0.44 / 6.67 ns
   * - rx to sys, training and receiver events
     - two-flop synchronizers, the toggles' without a reset
     - ``link``
     - 1.67 / 6.67 ns
   * - sys to rx, receiver reset
     - reset synchronizer of 16 stages
     - ``link``
     - 2.29 ns, no bound
   * - sys to rx, session
     - changes only while the receiver is in reset
     - ``link``
     - 2.77 / 6.67 ns
   * - dual-clock FIFO flush handshakes
     - two-flop synchronizers of every FIFO
     - ``async_fifo``
     - 1.54 / 20.00 ns

The receiver's status word carries the session, and the receiver status
snapshot copies that word in rx under ``rx_rst``, not under the receiver's
own reset. A snapshot taken in the rx cycle in which a link drop changes the
session can therefore show a mix of the old and new session bits in
``RX_STATUS``. Only that register read is affected, and the README lists it
among the weaknesses.
