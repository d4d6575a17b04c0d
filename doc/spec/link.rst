Link protocol
=============

The image sends decompressed chunks to the console SoC on eight LVDS data
pairs and a forwarded clock pair, and takes request descriptors,
acknowledgements and credits back on two data pairs and their own forwarded
clock. Outbound traffic is a stream of frames, inbound traffic a stream of
fixed 128-bit messages. Both streams run back to back, so a slot on the line
is never empty: when there is nothing to say, an idle frame or idle message
is sent.

Chunks are numbered with the sequence number of the request they answer.
The SoC acknowledges them cumulatively, and a window half of the image is
released only when its chunk is acknowledged, so the windows are the replay
store. A damaged outbound frame is repaired by a negative acknowledgement
(NAK) that rewinds the dispatcher to the named frame. Anything worse, a
damaged inbound message included, drops the link, and the training exchange
brings both sides back to agreed chunk and request numbers.

Physical layer
--------------

Outbound pairs
~~~~~~~~~~~~~~

Each data pair is driven by an ODDRX2F from the 300 MHz edge clock, four bits
per 150 MHz sys cycle, so the eight pairs carry 32 bits a cycle (4.8 Gb/s,
600 MB/s raw). One unit interval (UI) carries one byte across the eight
pairs, so the SoC sees a byte stream. The transmitter's pin side is the bus
``tx_data[31:0]``, one word a sys cycle, with this mapping:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bit
     - Line
   * - ``tx_data[8*t + p]``
     - pair ``p`` (0 to 7) in UI ``t`` (0 to 3) of the cycle, UI 0 first

Byte ``t`` of a word therefore goes out in UI ``t``, bit ``p`` of the byte
on pair ``p``. Words are sent least significant byte first, and every
multi-byte field below is little-endian. The clock pair carries a
150 MHz clock (``1100`` in every cycle's four UIs) generated through the same
ODDRX2F path, so the SoC samples with a forwarded clock and no clock
recovery is needed. No line code is used.

Inbound pairs
~~~~~~~~~~~~~

The two inbound pairs run at 300 Mb/s each, sampled by IDDRX1F on the
forwarded 150 MHz clock (rx domain), with a DELAYF on each pair. The
receiver's pin side is ``rx_data[3:0]`` per rx cycle:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bit
     - Line
   * - ``rx_data[0]``, ``rx_data[1]``
     - pair 0, rising-edge and falling-edge sample (IDDRX1F ``Q0``, ``Q1``)
   * - ``rx_data[2]``, ``rx_data[3]``
     - pair 1, rising-edge and falling-edge sample

A message takes 32 rx cycles (a slot). Bit ``4*k + i`` of a message is
``rx_data[i]`` in cycle ``k`` of its slot, so byte ``j`` of a message is sent
in cycles ``2j`` and ``2j + 1``, least significant bit first. The inbound
raw rate is 75 MB/s, or 4.69 million messages a second.

Training patterns
~~~~~~~~~~~~~~~~~

While the link is down or training, the transmitter sends training blocks
of 16 words. Words 0 and 1 are ``0xFFFFFFFF`` and words 2 to 15 are
``0x00FF00FF``, so every pair toggles every UI except for the eight-UI marker
that shows the SoC where words and blocks begin. During training, a TRAIN
frame follows every training block until the image has agreed the numbers.
From then on only TRAIN frames with ``AGREED`` are sent, without blocks,
until the link is up or drops again. A SoC whose link is up takes a training
block, and only a training block, as a sign that the image has dropped the
link.

Each TRAIN frame carries the payload of exactly one TRAIN descriptor. A
descriptor that reaches the transmitter while a TRAIN frame is on the line
takes effect from the next TRAIN frame, so the ``AGREED`` TRAIN never goes
out with the resume chunk of the descriptor before it.

The SoC sends the inbound training message over and over until the image
reports that its receiver is aligned (``RX_READY``). Read as 32 nibbles, one
per rx cycle, the training message is four nibbles of ``0xF`` followed by 28
nibbles of ``0x5``. Each pair then reads ``1`` on every rising edge, and
``0`` on every falling edge except during the four-cycle marker.

The receiver trains in three steps, each pair on its own for the first two:

1. Input delay. The DELAYF is swept over its 128 taps. At each tap the
   receiver compares 256 cycles of the pair's samples with the samples one
   slot (32 cycles) earlier. A tap passes when all of them agree. The delay
   is set to the middle of the longest run of passing taps. A pair with no
   passing tap fails training.
2. Bit phase. If the pair reads ``0`` on its rising edges outside the
   marker, its samples are shifted by one UI (the previous cycle's falling
   sample becomes this cycle's rising sample).
3. Slot alignment. The slot starts at the cycle where the four marker
   nibbles begin. Both pairs must show the marker in the same four cycles,
   so the two pairs may differ by at most one UI after the delays are set.
   The step fails when four slots (128 cycles) pass without the marker.

A failed step restarts training from step 1, and the new attempt counts
its samples from zero. The tests ``top_train_no_tap`` and
``top_train_marker`` cause each restart from the SoC model at power-up (one
pair with random falling bits through the first sweep, and a second marker
in cycles 16 to 19 through the first confirmation) and require the link to
come up from the second attempt without a drop. The marker search fails
when the two pairs are left a whole cycle apart, for example because a
disturbance cut the passing run of one pair during its sweep, and the next
attempt sets both delays afresh.

Once aligned, the receiver sets ``RX_READY`` and reads every following slot
as a message, checking its CRC. The slot alignment is then kept until the
next link drop, because the clock is forwarded and the bit count per slot is
fixed.

Outbound frames
---------------

A frame is a three-word header, a payload of 0 to 64 words, and a CRC-32
word.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Word
     - Bits
     - Field
   * - H0
     - 7:0
     - ``sync``, always ``0xB5``
   * - H0
     - 11:8
     - ``type``: 0 IDLE, 1 DATA, 2 STATUS, 3 TRAIN. Other values are
       reserved.
   * - H0
     - 15:12
     - ``epoch``, the dispatcher's epoch when the frame was written
   * - H0
     - 31:16
     - ``chunk``, the chunk sequence number
   * - H1
     - 5:0
     - ``frame``, the frame index within the chunk, 0 to 63
   * - H1
     - 6
     - ``last``, the last frame of the chunk
   * - H1
     - 7
     - ``sent``, IDLE only: ``chunk`` and ``frame`` name the latest DATA or
       STATUS frame started in this epoch, an aborted one included
   * - H1
     - 15:8
     - DATA: payload length in bytes minus one. STATUS: the chunk's status
       code. TRAIN: payload length in bytes minus one (always 7). IDLE: zero.
   * - H1
     - 31:16
     - ``number``, the frame number. DATA and STATUS: the frame's own
       number. IDLE and TRAIN: the number the next DATA or STATUS frame will
       take.
   * - H2
     - 15:0
     - ``request_limit``, the request credit limit
   * - H2
     - 31:16
     - ``header_crc``, CRC-16 of the ten header bytes before it

The payload holds ``ceil(length / 4)`` words, chunk bytes in order, byte
``i`` of the frame in word ``i / 4`` at bits ``8*(i%4)+7`` to ``8*(i%4)``.
Bytes past the length in the last word are zero. DATA frame ``f`` of a chunk
carries the chunk's bytes ``256*f`` to ``256*f + 255`` (fewer in the last
frame), so a chunk of ``S`` bytes takes ``ceil(S / 256)`` frames. STATUS and
IDLE frames have no payload.

The header CRC is CRC-16/CCITT-FALSE (polynomial ``0x1021``, initial value
``0xFFFF``, not reflected, no final XOR) over header bytes 0 to 9 in line
order. The trailing word is CRC-32 as in IEEE 802.3 (polynomial
``0x04C11DB7`` reflected, initial value and final XOR ``0xFFFFFFFF``) over
every header and payload byte in line order, padding bytes included, and is
sent least significant byte first. The header CRC lets the SoC trust the
length before the payload arrives, and find the next header after a damaged
one by looking for a word that starts with ``0xB5`` and has a valid header
CRC.

Frame types
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Type
     - Use
   * - IDLE
     - sent whenever no other frame is ready while the link is up (four
       words). It carries the current ``request_limit`` and ``number``, and
       the latest frame sent in the epoch, so the SoC learns of a lost frame
       even when nothing follows it. The record of the latest frame is
       cleared when the transmitter takes a new epoch.
   * - DATA
     - 1 to 256 bytes of an ``OK`` chunk
   * - STATUS
     - the whole of a failed chunk: frame 0, ``last`` set, no payload, the
       status code in place of the length
   * - TRAIN
     - the image's side of the training exchange, with an eight-byte payload
       (below)

A full DATA frame is 68 words (272 bytes), so the payload rate at 256-byte
frames is 600 x 256 / 272 = 564.7 MB/s, and 400 MB/s keeps the link 71%
busy.

TRAIN payload:

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Word
     - Bits
     - Field
   * - 0
     - 15:0
     - ``resume_chunk``. Before agreement, the image's oldest
       unacknowledged chunk. After agreement, the chunk the image resumes at.
   * - 0
     - 31:16
     - ``next_request``, the next request sequence number the image accepts
   * - 1
     - 0
     - ``FLUSHED``, the image lost its requests and chunks in a dec reset
       since the last agreement
   * - 1
     - 1
     - ``AGREED``, ``resume_chunk`` and ``next_request`` are the agreed
       values
   * - 1
     - 2
     - ``RX_READY``, the image's receiver is aligned
   * - 1
     - 3
     - zero
   * - 1
     - 7:4
     - ``session``, the image's session number
   * - 1
     - 31:8
     - zero

Aborted frames
~~~~~~~~~~~~~~

When the epoch changes or the link drops while a DATA or STATUS frame is on
the line, from the cycle in which it starts to its last payload word, or the
frame FIFO runs dry inside a frame, the transmitter stops reading it. It
sends the rest of the declared length as zero words and then the inverted
CRC-32, so the SoC sees a frame with a bad CRC. A frame cut during its header
words therefore carries zero words only. The frame number stays used. The FIFO runs dry
inside a frame only when the dispatcher has dropped a frame it was writing,
for an epoch change or a dec reset, and the transmitter then discards any
payload entry that arrives outside a frame.

Inbound messages
----------------

Every inbound message is 128 bits:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 3:0
     - ``type``: 0 IDLE, 1 REQUEST, 2 NAK, 3 TRAIN. Other values are
       reserved and drop the link.
   * - 7:4
     - ``flags``. TRAIN: bit 4 ``STATE_LOST``, bit 5 ``AGREED``. Zero
       otherwise.
   * - 23:8
     - ``ack``, the SoC's next expected chunk. Every chunk before it has
       been received.
   * - 39:24
     - ``frame_limit``, the frame credit limit
   * - 111:40
     - body, by type (below). Unused bits are zero.
   * - 127:112
     - ``crc``, CRC-16/CCITT-FALSE of message bytes 0 to 13, with
       ``crc[7:0]`` in byte 14

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Type
     - Bits
     - Body field
   * - REQUEST
     - 55:40
     - ``sequence``, the request sequence number
   * - REQUEST
     - 57:56
     - ``device``, 0 to 3
   * - REQUEST
     - 89:58
     - ``start_block``, the chunk's first 512-byte block
   * - REQUEST
     - 105:90
     - ``length``, the chunk's compressed length in bytes
   * - REQUEST
     - 110:106
     - ``start_word``, 0 to 31, the 16-byte slot word of ``start_block``
       where the chunk starts
   * - NAK
     - 55:40
     - ``chunk``, the chunk the SoC expects
   * - NAK
     - 61:56
     - ``frame``, the frame the SoC expects
   * - TRAIN
     - 55:40
     - ``next_request``, the next request the SoC would send
       (informational)
   * - TRAIN
     - 59:56
     - ``session``, copied from the latest TRAIN frame the SoC has read

Every message carries ``ack`` and ``frame_limit``, IDLE ones too, so they
are never more than one slot out of date. A message with a bad CRC, a
reserved type, or a REQUEST, NAK or TRAIN that breaks the rules below drops
the link. Because every slot is a message and the slot alignment is fixed,
a message can be damaged but never vanish unseen.

A request whose ``length`` is outside 38 to 16,384 bytes is still accepted
and answered in order, by a STATUS frame with ``BAD_REQUEST`` (``0x11``),
and no byte of the chunk is read. Every device number and every
``start_word`` is valid, so a chunk of 16,384 bytes may start at word 31
and touch 33 blocks (specification, section Storage layout).

Sequence numbers
----------------

Request and chunk sequence numbers are 16 bits and wrap. Chunk ``n`` answers
request ``n``. All comparisons are made relative to the image's oldest
unacknowledged chunk ``base``: a number ``x`` lies at distance
``(x - base) mod 65536``. At most 64 requests wait in the request queue,
three in the lanes' input slots per lane and two in their window halves per
lane, so fewer than 100 numbers are ever in use. A number whose distance is
32,768 or more is invalid, and meeting one drops the link.

Frame numbers are 16 bits, count DATA and STATUS frames (replays and
aborted frames included) and restart from 0 at every drop, so the first
DATA or STATUS frame after an agreement is number 0. Frame
indexes run from 0 to 63 within a chunk.

Flow control
------------

Frame credits
~~~~~~~~~~~~~

The SoC holds received frames in a buffer of ``B`` frames. It sets
``frame_limit`` to the number of the oldest frame it still holds plus ``B``.
When it holds none, it uses the number that follows the latest good header
instead (the header's ``number`` plus one for DATA and STATUS, the
``number`` itself for IDLE and TRAIN). The
transmitter may start a DATA or STATUS frame numbered ``n`` only while
``(frame_limit - n) mod 65536`` is between 1 and 32,767. IDLE and TRAIN
frames need no credit. Because the limit names a frame number, not a count
of returned credits, a lost frame or message never leaks a credit. At full
rate ``B`` must cover the round trip: eight frames cover 3.6 us.

The SoC's TRAIN carries ``frame_limit = B``, since numbering restarts at 0.
The transmitter clears its limit to 0 at every drop and takes a new one only
from messages of the new session, so no credited frame is sent before the
SoC's first TRAIN.

Request credits
~~~~~~~~~~~~~~~

The image grants requests as a sequence limit: the SoC may send request
``r`` only while ``(request_limit - r) mod 65536`` is between 1 and 32,767.
The dispatcher keeps

``request_limit = next_request + free``

The dispatcher sends the limit to the transmitter in the frame FIFO, in
every TRAIN descriptor and in a limit entry whenever it changes.

where ``next_request`` is the next sequence the image will accept and
``free`` counts the request queue's free entries. Accepting a request raises
``next_request`` and lowers ``free``, which leaves the limit unchanged, and
every ``request_credit`` pulse from the scheduler raises it by one. The
queue is ``REQUEST_QUEUE_DEPTH`` entries (64), counted from the moment a
request enters the receive FIFO until the scheduler takes it out of its own
queue, so the receive FIFO never overflows. Every frame header carries the
current limit, so a lost grant is repaired by the next header.

Acknowledgement and replay
--------------------------

The SoC's receiver
~~~~~~~~~~~~~~~~~~

The SoC keeps its expected frame ``(chunk, frame)``, starting at
``(resume_chunk, 0)``, and a pending-NAK flag with the epoch it was raised
in. Frames are compared in the order ``(chunk, frame)``, chunk numbers
relative to the expected chunk. For every frame with a valid header CRC:

1. If a NAK is pending and the frame's ``epoch`` equals the NAK's epoch, the
   frame is ignored. It was sent before the image saw the NAK.
2. Otherwise the pending flag is cleared. A frame with a bad CRC-32 is then
   ignored.
3. A DATA or STATUS frame equal to the expected one is accepted. Its
   payload is stored, and after the ``last`` frame the chunk is complete and
   the expected frame becomes ``(chunk + 1, 0)``, which acknowledges the
   chunk in the next message's ``ack``.
4. A DATA or STATUS frame before the expected one is a replay of something
   already held, and is ignored.
5. A DATA or STATUS frame after the expected one, or an IDLE frame with
   ``sent`` set naming a frame at or after the expected one, shows that a
   frame was lost. The SoC sends a NAK naming the expected frame, and sets
   the pending flag with this frame's epoch.

A damaged header is skipped. The SoC never sends a NAK on a damaged frame
alone, since the next good header (an IDLE frame at the latest) tells it
whether anything was lost. A pending NAK is cleared by the first good frame
of a new epoch, so a NAK that was answered by a replay that was itself
damaged is sent again.

For example, with chunk 7 expected at frame 3: frame (7, 3) is damaged,
(7, 4) arrives, and the SoC sends NAK (7, 3) and ignores (7, 5) and (7, 6)
of the same epoch. The image rewinds, raises the epoch, and frame (7, 3) of
the new epoch is accepted.

The image
~~~~~~~~~

The dispatcher keeps the chunks it has sent and not had acknowledged in its
replay list, oldest first, with their lane and half. It acts on inbound
messages of the current session:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Message
     - Action
   * - ``ack = a``
     - Every chunk before ``a`` is released (``release_valid`` with its
       half) and ``base`` becomes ``a``. ``a`` must lie between ``base`` and
       one past the newest chunk sent, or the link drops.
   * - NAK ``(c, f)``
     - ``c`` must be in the replay list with ``f`` no later than its last
       frame, or the link drops. The dispatcher drops the frame it is
       writing, raises the epoch and, once the transmitter has acknowledged
       the new epoch, sends again from frame ``f`` of chunk ``c``, through
       the rest of the replay list, then on in request order.
   * - REQUEST ``r``
     - ``r`` equal to ``next_request`` is passed to the scheduler and
       ``next_request`` advances. ``r`` before it is a duplicate and is
       dropped. Any other ``r``, or a request at or past ``request_limit``,
       is a sequence gap and drops the link.

Epochs
~~~~~~

The epoch is a 4-bit number that only the dispatcher changes. It raises the
epoch on a NAK and on every link drop. Every frame-FIFO entry carries the
epoch of the dispatcher when it was written. A change is made in this order:

1. The dispatcher stops writing and waits until its window reads and
   delayed entries in flight have reached the FIFO. They are written with
   the old epoch.
2. It sets the new epoch and toggles the epoch request to sys once no entry
   of the old epoch is left in its delay registers.
3. The transmitter samples the new epoch, aborts any frame it is sending,
   reads and discards FIFO entries until the FIFO has been empty for four
   cycles in a row, and then toggles the acknowledge.
4. The dispatcher writes entries of the new epoch only after it has seen the
   acknowledge.

The transmitter also discards any entry whose epoch differs from its own
whenever it reads one. After a drop it discards every entry, whatever its
tag, until it has acknowledged the epoch change that the dispatcher makes
for that drop. Otherwise a TRAIN descriptor written before the drop, whose
tag still matches, would be sent in the new session with numbers that are
no longer true. Step 3 still has to empty the FIFO, because a FIFO that
stalls without credits could otherwise hold an entry through 16 epoch
changes until its tag matched again. A NAK received while a change is in
progress is acted on once the change is complete.

Link loss and training
----------------------

Loss detection
~~~~~~~~~~~~~~

The link control in sys drops the link on any of these events:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Detected by
   * - forwarded clock stopped
     - no toggle of an rx divide-by-two for 64 sys cycles (427 ns)
   * - no valid message for the loss interval
     - no good message or training message for ``LOSS_INTERVAL`` sys cycles
       (1,024 after reset), once the receiver is aligned, and while the link
       is up whatever the receiver reports (so a receiver restarted by an rx
       reset is seen)
   * - damaged or illegal message
     - the receiver, signalled to sys by a toggle
   * - sequence gap or other rule broken
     - the dispatcher, by the drop request to sys
   * - training message while the link is up
     - the receiver, by a toggle
   * - dec reset
     - the dispatcher, by the drop request to sys
   * - sys or rx reset
     - the link control starts down after its own reset

The loss interval comes from the ``LOSS_INTERVAL`` register through the
control unit's setting crossing into sys. A value under 64 is taken as 64,
because a good link sees a message only every 32 rx cycles. The link
control counts the sys cycles since it last saw a message, and the link
goes down 3 sys cycles after the count reaches the interval (the loss flag
and the drop decision are each registered), so the drop comes
``LOSS_INTERVAL`` + 3 sys cycles after the sys edge on which the last
message was seen. The count is compared with ``>=``, so an interval lowered
while the count is above it drops the link at once. The test
``top_loss_interval`` writes 3,000, 200 and 10 over quad-SPI, waits for
``SETTINGS_STATUS`` bit 1 each time, stops the messages with a soft rx
reset, and checks the gap against 3,000, 200 and 64.

While the console sleeps or resets the forwarded clock stops, so a drop
never waits for anything from the rx domain. When the SoC drops the link
itself (sleep, reset, or its own error), it must hold the forwarded clock
stopped for at least 1 us. A shorter stop could pass unseen, and the image
would go on with numbers agreed with the SoC's former state. After a drop of
its own, the SoC acts on TRAIN frames only once it has read a training
block, because TRAIN frames of the former session keep arriving until the
image has seen the stop. Receiver
events (messages, errors, training state) reach sys as toggles and are
counted there.

Drop procedure
~~~~~~~~~~~~~~

1. sys raises ``rx_reset`` asynchronously, which holds the receiver and the
   rx side of both rx FIFOs and clears any message frozen in the receiver by
   a stopped clock. sys increments the 4-bit session number, lowers
   ``link_up``, clears its frame credit limit and frame number, and toggles
   ``drop_toggle`` to dec. The transmitter aborts its frame and sends
   training blocks only.
2. dec sees the toggle. The dispatcher drops the frame it is writing,
   raises the epoch (as above), samples the new session, forgets any
   agreement, writes a TRAIN descriptor with its numbers, and toggles
   ``drop_acknowledge`` back to equal ``drop_toggle``.
3. Once the toggles are equal and the forwarded clock has been active for 64
   sys cycles, sys releases ``rx_reset``. The receiver leaves reset 16
   forwarded-clock edges later and trains.
4. The exchange below runs. When it completes, sys raises ``link_up`` and
   frames flow.

A drop that comes while the previous one is still unacknowledged merges
with it. A drop during training toggles again, so dec makes a new epoch
change and samples the new session. The session changes with its toggle,
and dec samples it only when it acknowledges the drop, after its epoch
change, so the value is long stable by then. The receiver writes nothing of
the new session before dec knows it, because sys releases ``rx_reset`` only
after the acknowledge.

``drop_toggle`` and the transmitter's epoch acknowledge keep their values
through a sys reset, and the dispatcher's epoch and epoch request keep
theirs through a dec reset, because a reset value would reach the other
domain as a drop, a request or an acknowledge that was never made. The
synchronizers of these toggles have no reset for the same reason, so a
domain leaving reset reads the other side's value, two cycles late, from
its first cycle and never a reset value in its place. After a sys reset,
the link control waits for the synchronizer of the dispatcher's
acknowledge to settle and then sets ``drop_toggle`` to the inverse of that
acknowledge, so the dispatcher always handles a drop. The transmitter
starts waiting for an epoch, and purges and acknowledges any epoch request
that differs from its acknowledge, as for every epoch change. A dec reset
starts the drop's epoch change in the dispatcher at once, with its
acknowledge unequal to the toggle until the change ends, and sys holds the
link down while the synchronized dec reset is asserted. The dispatcher
moves the epoch on only once the transmitter has acknowledged the last
request, so a change in flight across a reset of dec, of sys or of both
ends before the next one begins. The transmitter acknowledges the request
whose epoch it took when its purge began, so a request that arrives during
a purge gets a purge of its own.

Every entry of the request and acknowledgement FIFOs and of the credit FIFO
carries the session that wrote it. dec and sys drop every entry of another
session, acknowledgements included. This discards everything from before a
dec reset, and any message written in the cycles before the FIFO was cleared.

Training exchange
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Image
     - SoC
   * - 1
     - sends training blocks, each followed by a TRAIN frame with its
       numbers, ``FLUSHED`` if set, and ``RX_READY`` once its receiver is
       aligned
     - sends the training message until it reads a TRAIN frame with
       ``RX_READY``
   * - 2
     -
     - sends TRAIN messages with ``ack`` set to its expected chunk,
       ``frame_limit = B`` and ``STATE_LOST`` if it has lost its state
   * - 3
     - on the first TRAIN message of the session, decides the numbers
       (below) and sends TRAIN frames with ``AGREED``
     -
   * - 4
     -
     - on a TRAIN frame with ``AGREED``, adopts ``resume_chunk`` and
       ``next_request``, discards any partial chunk, and sends one TRAIN
       message with ``AGREED``
   * - 5
     - on a TRAIN message with ``AGREED`` and its own session, the link is up
     - after its TRAIN with ``AGREED``, the link is up. It sends IDLE,
       REQUEST and NAK messages and resends its outstanding requests from
       ``next_request``.

The image decides the numbers from its own state and the SoC's first TRAIN:

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - ``FLUSHED``
     - ``STATE_LOST``
     - ``resume_chunk``
     - ``next_request``
   * - 0
     - 0
     - the SoC's ``ack``, applied as an acknowledgement
     - the image's own
   * - 0
     - 1
     - the image's ``base``
     - the image's own
   * - 1
     - either
     - the SoC's ``ack``
     - the SoC's ``ack``

Without either flag, the SoC's ``ack`` must lie between ``base`` and one
past the newest chunk sent, and is handled as ``STATE_LOST`` otherwise.

After a dec reset the image holds no request, so the SoC sends again, with their
old numbers, every request from its expected chunk on. After ``STATE_LOST``
the image keeps its queued requests and chunks, so chunks from
``resume_chunk`` up to ``next_request`` still arrive. They belong to the
SoC's former state, and the SoC acknowledges and discards them. The
dispatcher resumes at frame 0 of ``resume_chunk``, whatever part of it was
sent before.

Every TRAIN message carries the session of the latest TRAIN frame that the
SoC has read, and the image acts only on TRAIN messages of its own session.
A SoC that was in the middle of an exchange when the image dropped can
still be reading TRAIN frames of the old session, and without the session
its ``AGREED`` would complete the new exchange with the old numbers.

The dispatcher acts on REQUEST, NAK and ``ack`` as soon as it has agreed,
without waiting for ``link_up``, because the SoC's first request can reach
dec before the link state does. It ignores REQUEST and NAK before agreement
and every TRAIN message after it, since TRAIN messages of the exchange can
still be queued.

The receiver ignores training messages while the link is training, since
the SoC repeats them until it reads ``RX_READY``. Once the link is up a
training message fails the CRC and drops the link.

A SoC that has lost its state keeps ``STATE_LOST`` set, and takes the
agreed ``next_request`` as the first number of its new state at every
adoption, until it receives the first IDLE, DATA or STATUS frame of the
running link. An exchange cut short by a drop is then repeated with the
flag still set, so a request from before the console reset is never
answered as a new one.

Training has no timeout of its own. A SoC that stops mid-exchange stops its
clock or stops sending valid messages, and either drops the link again.

Domain resets
-------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect on the link
   * - dec
     - The lanes, scheduler and dispatcher lose every request and chunk.
       The dispatcher comes out of reset with ``FLUSHED`` set and requests a
       drop.
   * - sys
     - The link control and transmitter restart down, with session and
       frame numbers cleared. The frame FIFO and the credit FIFO are
       cleared on both sides, and the dispatcher sees ``link_up`` low and
       rewinds as on any drop. No request or chunk is lost. A frame on the
       line is cut without its CRC, and the pairs carry zero words until the
       first training block.
   * - rx
     - The receiver retrains. sys sees no valid message and drops the link.
   * - others
     - none, unless the reset stops the traffic that the link carries

Image blocks
------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Module
     - Domain
     - Contents
   * - ``link_dispatcher``
     - dec
     - lane and half table, replay list, epoch, request checks, credit
       limit, training decisions, frame writer
   * - ``link_transmitter``
     - sys
     - frame FIFO reader, epoch acknowledge, framing, CRCs, frame credits,
       training blocks
   * - ``link_control``
     - sys
     - loss detection, drop procedure, session, link state
   * - ``link_receiver``
     - rx
     - input delay training, slot alignment, message CRC and decode, FIFO
       writes
   * - ``link``
     - all
     - the blocks above, the frame FIFO, the three receive FIFOs and the
       synchronizers
   * - ``link_pkg``
     - any
     - constants and CRC functions

Dispatcher
~~~~~~~~~~

The dispatcher accepts every lane's ``done`` at once and records the
chunk's sequence, size and status against the lane and half. It then follows
the sequence FIFO: the head entry names the lane holding the next chunk, and
once that lane has reported a half with that sequence, the chunk moves to
the end of the replay list and its frames are written. The head entry is first
taken into a register of the dispatcher, so the table lookup does not reach
the scheduler's FIFO, and the next entry is read after the chunk has moved. A ``done`` whose
sequence is not the one the head names for that lane stalls the dispatcher
and is counted as an internal error. A half stays in the table from ``done``
until its release.

The frame writer issues one window read a cycle. The read passes two
registers on its way to the lane, one placed by the dispatcher and one per
lane placed by that lane, and reaches the lane's window port two cycles after
it was issued. The lane returns the data two cycles later, and the dispatcher
takes it into a landing register before it masks the frame's last word, so a
read issued in cycle t is written into the frame FIFO in cycle t + 5 with the
epoch it was issued in. The writer decides in cycle t as if the data came
back in cycle t + 2, and every entry that is not window data (descriptors,
TRAIN entries and request limits) goes through three delay registers, so the
order of the entries in the FIFO is the one that decision gives. The two
registers towards the lanes and the landing register were added because the
path from the writer's decision to a far lane's window block RAMs crossed
most of the die (see Whole image timing, five-stream lanes, in the run
records).

A frame is written as one descriptor entry and ``ceil(length / 8)`` payload
entries. The writer issues the first payload read one cycle before it writes
the descriptor, so the entries of a frame are written in consecutive cycles.
Because 90 MHz x 8 bytes is more than 150 MHz x 4 bytes, the transmitter
never runs dry inside a frame and can send a frame as soon as its
descriptor arrives.

The writer starts a frame only when the FIFO has room for all of it (33
entries) and no read was issued in the previous cycle, so its descriptor
never meets the previous frame's last word at the FIFO. The room is a
register, taken from the FIFO level one cycle earlier less a margin of ten
entries: five window reads and three other entries can be on their way to
the FIFO, and two more can start in the cycle the level is sampled. The
margin leaves at most ten of the 512 entries unused, against 33 for a
frame. The frame's lane, half, length and last-frame flag are looked up two
cycles ahead into registers, so full frames start 34 cycles apart, which is
90 MHz x 256 / 34 = 677 MB/s against the 600 MB/s that the line takes.
Acknowledgement FIFO entries are read into a register and acted on in the
next cycle. It stalls between frames on a full FIFO, on an epoch change in
progress, while a rewind or resume point is pending, while the link is down,
and while the chunk at the head of the sequence FIFO is not done. These are
the only stalls. There is no bypass: a NAK or drop always goes through an
epoch change. An epoch change stops further reads at once, but the
descriptor of a frame whose first read was issued is still written, so the
transmitter never sees payload without its descriptor.

An acknowledgement releases its chunks one half a cycle from the front of
the replay list. The writer keeps its place as an index into the replay
list and a frame number, so each release also moves the index back by one.
No frame starts while a release is in progress, but a frame already started
is finished, and its end can fall in a release cycle. When that frame is the
chunk's last, the writer's step to the next chunk and the release cancel
and the index stays. For example, with ``base`` at 40 and the writer ending
chunk 42 (index 2) as chunk 40 is released, the index stays at 2, which is
now chunk 43. After a retrain the writer waits at index 0 while the SoC's
``ack`` releases the chunks before it, and only its frame number is reset.

Frame FIFO entries are 72 bits:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:0
     - payload word (chunk bytes, first in bits 7 to 0), or the descriptor
   * - 67:64
     - epoch
   * - 69:68
     - kind: 0 payload, 1 descriptor, 2 request limit
   * - 71:70
     - zero

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Descriptor bits
     - Field
   * - 15:0
     - chunk
   * - 21:16
     - frame
   * - 22
     - last
   * - 31:24
     - length minus one, or status
   * - 35:32
     - type (DATA, STATUS or TRAIN)
   * - 47:36
     - zero
   * - 63:48
     - TRAIN only: the request limit

A TRAIN descriptor is followed by one payload entry that holds TRAIN
payload words 0 and 1 (``RX_READY`` and the session are filled in by the
transmitter). The dispatcher writes the TRAIN with ``AGREED`` before any
frame, because the transmitter reads nothing past a DATA or STATUS
descriptor while the link is training. A
request limit entry carries the limit in bits 15 to 0 and is written
whenever the limit changes and the writer is between frames.

Ports
~~~~~

The dec ports of ``link_dispatcher`` are in addition to the lanes' done,
window and release ports and the scheduler ports given in the unit ports
specification.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Signal
     - Dir
     - Meaning
   * - ``link_up``
     - out
     - the link is up and the dispatcher has resumed
   * - ``frame_write_valid``, ``frame_write_ready``
     - out, in
     - one frame FIFO entry
   * - ``frame_write_data[71:0]``
     - out
     - the entry
   * - ``frame_write_level``
     - in
     - entries in the frame FIFO as seen by the writer
   * - ``epoch[3:0]``, ``epoch_request``
     - out
     - the epoch and its request toggle, to sys
   * - ``epoch_acknowledge``
     - in
     - toggle from sys, synchronized
   * - ``link_up_sys``, ``drop_toggle``, ``session[3:0]``
     - in
     - link state, drop toggle and session from sys, the first two
       synchronized
   * - ``drop_acknowledge``, ``drop_request``
     - out
     - toggles to sys
   * - ``message_valid``, ``message_ready``
     - in, out
     - acknowledgement FIFO entry from rx, always accepted
   * - ``message_data[49:0]``
     - in
     - the entry, below

The receiver writes an acknowledgement FIFO entry for every NAK and TRAIN
message, and for any other message whose ``ack`` differs from the last one
it wrote in the session. Fields that do not belong to the entry's kind are
zero. Entries come at most one per slot (32 rx cycles, 213 ns), and dec reads
one every two cycles except while an epoch change or a release is in
progress. The 64 entries cover 13 us of such a stall, far more than an
epoch change takes. Requests go into their
own FIFO, whose entries are ``{session[3:0], start_word[4:0], length[15:0],
start_block[31:0], device[1:0], sequence[15:0]}``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 15:0
     - ``ack``
   * - 31:16
     - NAK chunk
   * - 37:32
     - NAK frame
   * - 39:38
     - kind: 0 acknowledgement, 1 NAK, 2 TRAIN
   * - 40
     - TRAIN ``STATE_LOST``
   * - 41
     - TRAIN ``AGREED``
   * - 45:42
     - TRAIN session copy
   * - 49:46
     - the receiver's session when it wrote the entry

The transmitter's pin side is ``tx_data[31:0]`` as above, and the receiver's
``rx_data[3:0]`` plus ``delay_load[1:0]``, ``delay_move[1:0]`` and
``delay_direction[1:0]`` for the two DELAYF, which stay in the top level
with the I/O primitives. ``delay_load`` high returns a DELAYF to its
zero-delay tap, ``delay_move`` is a one-cycle pulse that moves it one tap,
and ``delay_direction`` is always low (towards more delay). The top level
maps these to the primitive's own pin polarities.

Link top
~~~~~~~~

Module ``link`` takes ``dec_clk``, ``dec_rst``, ``sys_clk``, ``sys_rst`` and
``rx_clk`` (the forwarded clock). The rx reset is made inside from the link
control's request. The rx domain reset from the clock and reset block must
reach the receiver too, combined with that request, so that an rx reset
alone retrains the link as the table of domain resets says. Besides the lane, scheduler and pin ports above it has:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Dir
     - Meaning
   * - ``loss_interval[23:0]``
     - in, sys
     - the ``LOSS_INTERVAL`` setting, from the control unit's setting
       crossing
   * - ``link_up``
     - out, dec
     - the link is up and the dispatcher has agreed the numbers
   * - ``protocol_error``
     - out, dec
     - pulse, an inbound message broke a rule and the link is dropped
   * - ``internal_error``
     - out, dec
     - pulse, a frame FIFO write was refused. The room check makes this
       impossible except while a sys reset clears the FIFO, and the frames
       lost then are sent again after the drop that the reset causes.
   * - ``drop_count[15:0]``
     - out, sys
     - link drops since the sys reset
   * - ``underrun``
     - out, sys
     - pulse, the transmitter ran dry inside a frame and aborted it. This
       happens when the dispatcher drops a frame it was writing.
   * - ``dec_events[3:0]``
     - out, dec
     - pulses for the dec counters: bit 0 a NAK rewind, bit 1 an epoch
       change, bit 2 an inbound entry of another session dropped, bit 3 a
       cycle with the frame FIFO full
   * - ``sys_events[7:0]``
     - out, sys
     - pulses for the sys counters 0 to 7, below
   * - ``rx_clock_active``
     - out, sys
     - the forwarded clock has toggled for 64 sys cycles since it was last
       seen stopped
   * - ``rx_status[31:0]``
     - out, rx
     - the receiver's status word, below

The events come from the units that see them. The dispatcher counts a NAK
rewind when the writer moves back to the named frame, so a NAK whose rewind
a drop or a dec reset cancels is not counted, and an epoch change when it raises
the epoch. It drops every inbound request or acknowledgement entry of
another session (section Drop procedure). In a cycle in which it drops such
an acknowledgement entry it leaves a stale request for the next cycle, so
that at most one of these events comes per cycle. The transmitter and the
link control give the sys events:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Pulse
   * - 0
     - a DATA or STATUS frame sent whole, in the cycle its CRC goes out. An
       aborted frame is not counted.
   * - 1
     - such a frame whose chunk and frame number are not past the furthest
       frame sent whole since the last drop, which is a frame sent again after a
       NAK. The frames resumed after a drop are not counted here.
   * - 2
     - a drop of a link that was training or up
   * - 3
     - a training completed, the link going from training to up
   * - 4
     - a good message, CRC and type correct, training patterns excluded
   * - 5
     - a damaged message, bad CRC or unknown type
   * - 6
     - a good NAK message, whatever its session
   * - 7
     - the forwarded clock seen stopped (64 sys cycles without a toggle),
       once per stop

The receiver's toggles for messages, damaged messages, training patterns
and NAKs take no reset, because a toggle returned to zero by a reset would
be one more event. Their synchronizer in sys has no reset either, and the
link control's last seen value of each toggle follows it through a sys
reset, so the first compare after the reset is no event.

.. list-table:: Receiver status word (``rx_status``)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:28
     - the session the receiver tags its entries with
   * - 26:24
     - training step: 0 delay sweep, 1 centring, 2 bit phase, 3 marker
       search, 4 marker check, 5 running
   * - 21:20
     - bit-phase shift of pair 1 and pair 0
   * - 17
     - TRAIN with ``AGREED`` of the current session received
   * - 16
     - aligned (``RX_READY``)
   * - 14:8
     - delay tap of pair 1, the middle of its widest passing run
   * - 6:0
     - delay tap of pair 0

The other bits are zero. The taps are those of the last sweep and are
meaningful from the bit-phase step on.

Parameters are ``LANES`` (3), ``REQUEST_QUEUE_DEPTH`` (64, also the depth
of the request FIFO), ``FRAME_FIFO_DEPTH`` (512 entries of 72 bits) and the
receiver's training lengths ``RX_SETTLE_CYCLES`` (16), ``RX_CHECK_CYCLES``
(256) and ``RX_TAPS`` (128), which a testbench can shorten.

Model checking
--------------

Two Murphi models check the rules above: one of the messages between the
image and the SoC, and one of the dispatcher pipeline, cycle by cycle. They
run with ``make -C model/murphi BUILD=<dir>`` and must finish within five
minutes on three threads. ``make -C model/murphi planted`` plants one bug
for each property in a copy of its model and expects the model to fail. The
run record of the models gives their sizes, states and times.

The message model has the dispatcher, frame FIFO, transmitter, receiver and
link control of the image against a SoC that follows the rules above, with
three requests, one of them answered by a STATUS frame, two window halves,
a request queue of one, a SoC buffer of one frame and two entries on each
line. It checks that every chunk reaches the SoC once, in order and with
the data of its own request, that no request is lost or duplicated, that
the request queue and the SoC buffer are never over-granted, and that every
request is answered from any reachable state. One fault is injected per
run, anywhere: a frame lost or damaged, a message damaged, a sleep, a
console reset or a dec reset. The cut-down model leaves out:

* sequence-number wrap-around (numbers are absolute in the model),
* more than one fault per run (with two, the model ran past five minutes),
* request limit entries, since the transmitter reads the dispatcher's
  current limit, which is never below a queued one within a session,
* the split of requests and acknowledgements into two FIFOs (one FIFO of
  two entries carries both),
* lanes and scheduler, which are one step that finishes the oldest
  queued request into a free half.

The dispatcher model has two lanes of two halves, three chunks (two DATA
frames, one STATUS frame, one DATA frame) spread over the lanes in every
way, frames of two payload entries, the two-cycle window read, a frame FIFO
of three entries, the epoch handshake, and a SoC with the acknowledgement
and NAK rules. Up to two faults are injected: a link drop, a sys reset in
the middle of a frame, or a damaged frame. A stale message from an older
session can sit in the acknowledgement FIFO across a drop. It checks that
the dispatcher reads only halves it holds, that every read returns its
own chunk, that the replay list stays in request order, that the
transmitter never sees payload without its descriptor, that no chunk the
SoC already holds is sent again, and that every chunk is delivered and
released from any state. It leaves out the training exchange (one step),
frame credits, and dec resets, which the message model covers. An
acknowledgement is acted on in one step, where the dispatcher releases one
half a cycle, but it still meets the writer's last frame in the same cycle.
The model applies the release before the writer's step to the next chunk,
so the step is kept, and a planted change that loses it is caught as a
chunk sent again.

Test cases
----------

The testbench must contain each of these cases. Each one comes from a
counterexample of the models or a case of the design review.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Stimulus and expected result
   * - ``clock_stop_minimum``
     - The SoC stops the forwarded clock for 1 us in each link state (up,
       training, down). The image drops the link every time and retrains.
       From the message model: a console reset with a stop too short to be
       seen let the image answer a request of the SoC's former state as new.
   * - ``stale_agreed_train``
     - A damaged inbound message drops the link just after the image has
       sent its first TRAIN frame with ``AGREED``. The SoC still answers the
       old TRAIN frames. The image ignores every TRAIN message with the old
       session, the exchange is repeated, and no chunk is lost, repeated or
       sent without credit.
   * - ``train_descriptor_across_drop``
     - The link drops while a TRAIN descriptor waits in the frame FIFO (SoC
       credits withheld so the FIFO is full), after a console reset. Every
       TRAIN frame of the new session carries the dispatcher's numbers of
       the new session.
   * - ``soc_up_during_retrain``
     - The image drops the link (damaged message) while the SoC is up and
       idle. The SoC must see a training block before any TRAIN frame, and
       the link retrains.
   * - ``training_message_repeat``
     - The SoC sends the training message for 2,000 rx cycles after the
       image's receiver is aligned. The link does not drop and the exchange
       completes.
   * - ``blocks_after_agreement``
     - The SoC waits 500 sys cycles before sending its TRAIN with
       ``AGREED``. No training block is sent after the first TRAIN frame
       with ``AGREED``, and the link comes up.
   * - ``request_before_link_up``
     - The SoC sends a REQUEST in the slot right after its TRAIN with
       ``AGREED``. The request is accepted and answered.
   * - ``state_lost_exchange_cut``
     - A console reset, then a drop in the next exchange after the SoC has
       adopted the numbers but before any IDLE frame. The SoC sends
       ``STATE_LOST`` again, chunks of its former state are acknowledged and
       discarded, and its new requests are answered once each.
   * - ``last_frame_lost``
     - The last frame of the last chunk is damaged and nothing else is
       queued. The SoC learns of it from an IDLE frame, sends a NAK, and the
       chunk completes. From the dispatcher model, which deadlocked before
       IDLE frames were added.
   * - ``resume_same_cycle``
     - The SoC's TRAIN (or a NAK) reaches the dispatcher in the cycle in
       which the writer could start a frame. The first frame after it is
       the named one. From the dispatcher model.
   * - ``nak_idle_during_purge``
     - The damaged frame is the last one before an idle period, so an IDLE
       frame reports it and the SoC sends a NAK. Every IDLE frame sent
       while the transmitter empties the FIFO carries the new epoch and no
       ``sent`` flag, and the SoC sends exactly one NAK. Found by the link
       loopback check.
   * - ``sys_reset_replay_queued``
     - A sys reset in the middle of a chunk while the replay list holds it.
       The transmitter's epoch acknowledge restarts equal to the request,
       the dispatcher's change for the drop is purged and acknowledged, the
       TRAIN with ``AGREED`` comes before the resumed frame, and every chunk
       arrives once. Found by the link loopback check, which first stalled
       here twice.
   * - ``nak_short_chunk_queued``
     - A NAK for chunk ``c`` while chunk ``c + 1`` (1 byte) and a STATUS
       frame are queued in the frame FIFO. The SoC receives ``c`` from the
       named frame before ``c + 1`` and the STATUS frame.
   * - ``drop_mid_chunk``, ``drop_before_ack``
     - The link drops in the middle of a chunk, and between a chunk's last
       frame and its acknowledgement. The dispatcher resumes at frame 0 of
       the SoC's next expected chunk.
   * - ``sys_reset_mid_frame``, ``flush_mid_frame``
     - A sys reset, and a short dec reset, in the middle of a frame. The first
       keeps every request and chunk, the second makes the SoC send its
       outstanding requests again. Every chunk arrives once.
   * - ``clock_stop_after_nak``, ``clock_stop_after_credit``
     - The forwarded clock stops right after a NAK, and right after a
       message that raises the frame limit. After the retrain no rewind or
       credit from before the stop is used.
   * - ``requests_over_queue``
     - The SoC has twice the queue depth of requests to post. It never
       exceeds ``request_limit``, and acknowledgements keep flowing.
   * - ``top_release_at_chunk_end``
     - ``requests_over_queue`` four times on the corrupt set, so STATUS
       frames of one frame each go out under credit holds, with the resend
       check on. Releases fall in cycles in which the writer ends a chunk,
       and no frame is sent again except in a run that starts at a frame a
       NAK named. Found by the top-level testbench, where such a release
       undid the writer's step and chunks 44, 300 and 361 went out again
       from frame 0.
   * - ``bad_request_length``
     - Requests with lengths 37 and 16,385 are answered in order by STATUS
       frames with ``BAD_REQUEST``, between good chunks.
   * - ``sequence_wrap``
     - More than 65,536 requests, so chunk, request and frame numbers wrap.
       The models do not cover wrap-around.
   * - ``full_sweep_start``
     - The receiver trains with the full delay sweep (128 taps of 272
       cycles), which takes far longer than the loss interval. The link
       must not drop between alignment and the first message. Found by the
       top-level testbench, where the loss interval counted through the
       sweep and the link dropped 20 ns after every alignment.
   * - ``train_payload_on_line``
     - The ``AGREED`` TRAIN descriptor reaches the transmitter while a TRAIN
       frame of the same session is on the line, after a retrain in which
       the SoC's ``ack`` releases chunks. The SoC adopts the agreed resume
       chunk, and no training block follows the first ``AGREED`` TRAIN
       frame. Found by the top-level testbench, where the frame went out
       with the old resume chunk under the new ``AGREED`` flag.
   * - ``inbound_corrupt``
     - A damaged REQUEST (57, with 58 right behind it), a damaged NAK and a
       damaged message that raises the frame limit. Each drops the link,
       and after each retrain every chunk arrives once, in order.
   * - ``console_reset``
     - The SoC loses its state while chunks 100 to 105 are in flight and 99
       has been acknowledged. With ``STATE_LOST`` it adopts the image's
       numbers, acknowledges and drops chunks 100 to 105, and asks again
       for the rest under new numbers. The host sees every chunk once.
   * - ``dec_reset``
     - A dec soft reset while requests wait in the image, with one more
       request and a newer ``ack`` reaching the receiver around the reset.
       The exchange runs with ``FLUSHED``, both agreed numbers are the
       SoC's ``ack``, no message from before the reset is acted on, and the
       SoC's requests sent again are answered once each.
   * - ``sys_reset_idle``
     - ``SOFT_RESET`` bit 2 twice in a row with the dispatcher writing no
       frame, then once more after a drop by the SoC, so that resets begin
       with the drop toggle low and high. After every reset a TRAIN frame
       follows within 200 us, the link comes up within 2 ms, and every
       chunk arrives (``top_sys_reset_idle``).
   * - ``train_noise_split``
     - Pair 1's falling-edge bits are random from 60 to 150 us after the
       SoC starts its clock, inside the first delay sweep, and the SoC only
       sends training messages. The first marker search finds the pairs a
       cycle apart, training restarts from step 1, and the link comes up
       with no drop (``top_train_noise_split``).
   * - ``nak_abort_window``
     - Chunks of 8 to 16 KB with 4% of frames taken as damaged, so that
       epoch changes reach DATA frames in their headers. Every aborted
       frame carries its chunk's words up to the change and zero words
       after it, and one hit before its payload carries zero words only
       (``top_nak_abort_window``). ``transmitter_abort_window`` drives the
       epoch change and the drop into the start cycle and each header word
       of DATA and STATUS frames.
   * - ``nak_epoch_count``
     - 360 requests of a bad length with 8% of the frames and 4% of the
       headers taken as damaged and no drop. ``DEC_COUNTER[11]`` grows
       exactly as ``DEC_COUNTER[10]``, one per NAK (``top_nak_epoch_count``).
   * - ``board_reset_purge``
     - ``board_reset_n`` is held low for 0.2 to 2 us, 0 to 60 ns after the
       first frame of a NAK's new epoch has left the pins, while the
       transmitter still discards STATUS frames queued behind a 30 us credit
       return, twice with the epoch request at 0 and twice at 1. After each
       reset a TRAIN frame follows the training blocks within 200 us, the
       link comes up with ``FLUSHED`` within 2 ms, and every request is
       answered once (``top_board_reset_purge``).
       ``transmitter_request_in_purge`` toggles the request again during a
       purge, and the acknowledge must toggle once per request, the second
       time only after a purge in the second request's epoch.
