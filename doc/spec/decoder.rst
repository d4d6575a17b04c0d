Array decoders
==============

Each lane decodes the four arrays of a chunk with three decoders. The
literal decoder (module ``literal_decoder``) runs two lookup loops, one per
literal stream, and gives up to two symbols a cycle. The offset decoder
(``offset_decoder``) runs one loop on the offset stream, one symbol a cycle.
The token-and-length decoder (``token_length_decoder``) runs one loop that
takes the token stream and the length stream in turn, so each of them gives
a symbol every second cycle. Every table has its own builder and its own
symbol RAM, five a lane, and a builder fills the shadow bank of its table
while the active bank decodes. ``swap`` exchanges the banks.

The three forms are put together from the same modules.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Contents
   * - ``table_builder``
     - length store, counters, shadow and active table of one array, writes
       the symbol RAM
   * - ``array_bit_buffer``
     - granule queue, granules and head of one stream, or of two streams
       that share a window
   * - ``limit_compare``
     - the 11 limit compares that give the code length as a thermometer
   * - ``array_lookup``
     - rank, stream checks, symbol RAM and output FIFO behind one loop, for
       one stream or two
   * - ``stream_checker``
     - symbol and bit counts of one stream and its status
   * - ``array_fifo``
     - 16-entry FIFO in distributed RAM
   * - ``decoder_state``
     - the busy, drop and done flags of a decoder

The ports are those of the unit ports specification, section Array
decoders, plus the clock and reset below. While ``rst`` is high every
``<stream>_granule_ready`` is low. After a reset ``<table>_build_done`` and
``done`` are low, and each builder spends its first 16 cycles clearing its
counters.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Signal
     - Dir
     - Meaning
   * - ``clk``
     - in
     - dec clock, 90 MHz
   * - ``rst``
     - in
     - synchronous reset, active high

Lookup loop
-----------

A loop keeps the next 11 bits of its stream in a register, the head, and
compares it with the 11 limits of the active table. The limit of length
``l`` is the left-justified end of the codes of length ``l``. It is a
multiple of ``2^(11-l)``, so we keep only its top ``l + 1`` bits and compare
them with the top ``l`` bits of the head. The code length is the smallest
``l`` whose limit is above the head, and a head at or above the limit of
length 11 (the Kraft sum) is an unassigned codeword. The compares form a
thermometer with a one for every length from the code's own up, and the
thermometer selects the next head from the bit buffer directly. No binary
code length, adder or block RAM sits between the compare and the head.
Each loop compares with its own copy of the active limits, which is placed
beside the compare. In the literal and offset decoders the copy is two
registers behind the table's and trails a swap by two cycles, which is
harmless because a swap comes only while the decoder is idle and the first
code is compared at least four cycles after ``start``.

For example, take the lengths A = 1, B = 2, C = 3 and D = 3. The codes are
``0``, ``10``, ``110`` and ``111``, the limits of lengths 1, 2 and 3 are
1,024, 1,536 and 2,048, and the bases are 0, 255 and 252. A head of
``110 0000 0000`` (1,536) is below the limit of length 3 only, so the code
has 3 bits, and its rank is ``252 + 6 = 258``, which is 2 modulo 256, the
rank of C.

Behind the loop the code goes through the stages of ``array_lookup``. The
rank is ``base[l] + (head >> (11 - l))`` modulo 256, and it addresses the
symbol RAM at ``{bank, rank}``. Beside the RAM read the stream's checker
checks the code against the bits left, and a code that fails is read but
never written to the FIFO.

.. list-table:: Pipeline behind a loop
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Work
   * - issue
     - compare the head with the limits, shift the bit buffer, register the
       head and the thermometer
   * - length
     - the binary code length, and the bases of the stream's table
   * - rank
     - select the base and the code bits by the code length and add them
   * - check
     - read the symbol RAM, check the code against the stream's bits and
       update its counts and status
   * - read
     - write the symbol into the stream's FIFO if the check passed
   * - output
     - take symbols from the FIFO in array order

A loop issues into a FIFO only while the FIFO has room for every symbol in
flight, so the FIFO never overflows and nothing stalls inside the pipeline.
The room is a count of issued symbols not yet taken from the FIFO, and the
credit to issue is registered. With the output ready a loop gives one
symbol a cycle.

Decoder forms
-------------

The literal decoder compares each stream's head in every cycle and shifts
its buffer in the same cycle, so each stream gives a symbol a cycle. Both
loops use the one table, and each loop has its own copy of the symbol RAM.
The next symbol in array order comes from FIFO 0 (even symbols) or FIFO 1
(odd symbols) in turn. When the other FIFO also holds a symbol both go out
together with ``symbol_two`` set, the earlier one in bits 7 to 0. A raw
literal array takes a granule of stream 0 a cycle straight from the queue,
the first byte through lookup 0 and the second through lookup 1.

The offset decoder is one such loop. A raw array uses the loop as well,
because the table of a raw array gives every head an 8-bit code whose rank
is its own value, and the rank is written to the FIFO in place of a symbol
RAM read. The token-and-length decoder handles raw arrays the same way.

The token-and-length decoder compares the token stream in one cycle and the
length stream in the next, and shifts a stream's buffer in the cycle after
its compare, from a registered thermometer. Each stream therefore has two
cycles for its loop. The turn flips every cycle whatever the streams do, so
the limits of the stream compared next can be loaded into the compare
registers a cycle ahead, and no table select sits in the loop. Only one
stream shifts in a cycle, so the two streams share one window and head
select. Tokens and length bytes fill FIFOs of their own and leave on ports
of their own, so a token never waits for a length byte. One token every
second cycle is enough for the lane's rate: a 16 KB chunk of 4-byte matches
needs 1.48 bytes a cycle, which is 0.37 tokens a cycle.

Bit buffer
~~~~~~~~~~

The fetcher hands each stream 16-bit granules. A granule enters a
two-entry queue, so ``<stream>_granule_ready`` comes from a register
(gated only by ``rst``) and one granule a cycle can pass. Behind the queue
the buffer holds the current granule and the following one, and the stream
position is a bit offset of 0 to 15 into the current granule. The 22 bits
from the position on, the window, are taken from the current granule, the
following one and the front of the queue. The head after a code of length
``l`` is window bits ``21 - l`` to ``11 - l``. Because the offset is at most
15, the window select has only 16 cases, and it is built in two steps of
four, the form that maps to the fewest LUTs.

When a code runs past the current granule (offset plus length of 16 or
more), the following granule becomes the current one, the queue front
becomes the following one, and the queue is popped. The queue's two
entries are written and read through pointers, so a pop moves only the read
pointer. From offset 5 on a code can cross into the next granule, which then
needs the queue front, so a loop issues only while its offset is below 5 or
the front is valid. The flag for an offset below 5 is registered with the
offset.

Every code length ``l`` from 0 (no code) to 11 gives a candidate from
registers alone, which is the head at window bits ``21 - l`` to ``11 - l``,
the offset plus ``l`` modulo 16 and whether the code crosses into the next
granule. The thermometer picks one candidate in two levels of 4:1 selects.
The first level picks within lengths 1 to 4, 5 to 8 and 9 to 11, and the
second takes one of these three or the candidate of length 0. Only the
second level sees ``consume``, and an all-zero thermometer (an unassigned
code) also picks length 0, so the buffer stays where it is. For example, a
thermometer of ``111 1110 0000`` (code length 6) picks the candidate of
length 6 in the first level, because lengths 5 and 6 are told apart by bit
5 and the 5-to-8 group by bit 6, and the second level takes that group
because bit 8 is set and bit 4 is not.

After a start the buffer shifts in two granules and loads the head in the
next cycle in which its stream is selected, so the first code is compared
four cycles after the first granule is taken. A granule taken
in the cycle of ``start`` still belongs to the previous stream and is
dropped. Past the end of a stream the fetcher offers zero granules, so the
missing bits of the last code read as zero and the loop never waits for
data that will not come. Once a stream has finished, its buffer drops every
granule it is offered, so the fetcher is never held up by it.

Streams and statuses
--------------------

A Huffman literal array has ``(count + 1) / 2`` symbols in stream 0 and
``count / 2`` in stream 1, and a raw literal array all of them in stream 0.
The token, offset and length arrays have one stream each. Each stream's
checker counts the symbols still to issue and the bits left, and checks
every code in order. A stream's status is the first of these results.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Status
     - Condition in the check stage
   * - ``BAD_CODE``
     - the head is at or above the Kraft sum, which includes every head of a
       table with all lengths zero
   * - ``STREAM_OVERRUN``
     - the code needs more bits than the stream has left
   * - ``STREAM_LEFTOVER``
     - after the stream's last symbol, 8 or more bits are left
   * - ``OK``
     - the last symbol ends with fewer than 8 bits left

A stream with no symbols is ``STREAM_LEFTOVER`` if its length is 8 bits or
more, and ``OK`` otherwise. A raw stream uses the same checks with 8-bit
codes, or 16 bits for a pair of raw literals.

A stream stops at its first error, and ``<stream>_done`` rises in the cycle
its status becomes final. From the cycle after any stream of a decoder has
failed, that decoder drops its output and clears its FIFOs, and every loop
then issues without waiting for room, so each of its other streams runs to
its own end or first error. ``discard`` does the same from the cycle after
it is first seen high, and it is held inside the decoder until the next
``start``, so the lane may lower it early. A symbol offered in the cycle
that ``discard`` rises may still be taken. Nothing past the first error in
array order is ever delivered, because the failing symbol never reaches
the FIFO and each output follows array order.

``done`` rises when every stream is done and the pipeline and FIFOs are
empty, and stays high until the next ``start``.

Table builder
-------------

The builder takes the 32 length transfers of a Huffman array, one a cycle
at most, from the cycle of ``build_start`` on. Gaps between transfers are
allowed, and transfers after the 32nd are ignored. A ``build_start`` in the
middle of a build starts over.

.. list-table:: Build steps
   :header-rows: 1
   :widths: 22 14 64

   * - Step
     - Cycles
     - Work
   * - store
     - (32)
     - each transfer goes into a 32x32 distributed RAM
   * - count
     - 128
     - one byte (two lengths) a cycle, even and odd symbols into two 16x9
       counter RAMs, lengths 12 to 15 flagged. Starts with the first
       transfer and keeps pace with it.
   * - compute
     - 22
     - two cycles per length: the limit, the base and the first rank of
       each length, and the oversubscription check
   * - write
     - 256
     - each used symbol into the shadow bank of the symbol RAM at its rank
   * - clear
     - 16
     - the counter RAMs back to zero, then ``build_done``

The compute step follows DEFLATE. The first code of length ``l`` is
``(first[l-1] + count[l-1]) << 1``, the limit's top bits are
``first[l] + count[l]``, and the code is oversubscribed as soon as
``first[l] + count[l]`` exceeds ``2^l``. Lengths above 11 or an
oversubscribed code set ``build_error`` with ``build_done``. The write step
is then skipped and all shadow limits are set to zero, so a table that is
swapped in anyway decodes every codeword as ``BAD_CODE``.

A raw array is complete one cycle after its ``build_start``. Its table of
8-bit codes (limits of lengths 8 to 11 at 2,048, the others at zero, every
base zero) is set on ``swap``, where it costs only the set and reset of the
active registers. The active limits and bases have no reset of their own,
because nothing reads them before the first swap.

``build_done`` falls with ``build_start`` and with ``swap``, because after a
swap the shadow bank holds the old table. The decoder testbench measured 427
cycles from the first length transfer to ``build_done`` with one transfer a
cycle, and 523 cycles from the first transfer of the literal array to the
last table of the chunk when the parser sends the four arrays back to back
(run record *Decoder forms out of context*). That is within the 700 cycles
allowed for a chunk's tables.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Memory
     - Size
     - Use
   * - symbol RAM
     - 512x8, one DP16KD
     - two banks of 256 symbols at ``{bank, rank}``, one per table, two
       copies for the literal table. The builder writes only the shadow
       bank and the loop reads only the active one, so a read never meets a
       write to its own address and the RAM is collision-free.
   * - limit prefixes
     - 77 bits of registers a table, two banks
     - the top ``l + 1`` bits of the limit of each length
   * - bases
     - 11x8 registers a table, two banks
     - ``base[l]``
   * - compare registers
     - 77 bits, twice in the literal and offset loops
     - the active limits beside each loop's compare, in two stages in the
       literal and offset decoders and as the limits of the stream compared
       next in the token-and-length decoder
   * - length store
     - 32x32 distributed RAM a builder
     - the code lengths of the array being built
   * - counters
     - two 16x9 distributed RAMs a builder
     - code counts, then first ranks during the write step
   * - output FIFO
     - 16x8 distributed RAM a stream
     - decoded symbols

Timing and size
---------------

Each form is timed alone out of context at 120 MHz (the 90 MHz dec clock
plus the margin that the full device takes back), with the flow of
``syn/ooc`` and the stock nextpnr settings. The figures below are from the
run record *Decoder loops in the lane out of context*, at commit d7cc519.
Cells are ``TRELLIS_COMB`` after packing.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 10 28

   * - Form
     - LUT4
     - CCU2C
     - FF
     - DP16KD
     - Cells
     - Fmax, seeds 1, 2 and 3
   * - literal
     - 2,122
     - 190
     - 1,120
     - 2
     - 2,836
     - 131.23, 122.93 and 129.25 MHz
   * - offset
     - 1,291
     - 115
     - 898
     - 1
     - 1,775
     - 138.70, 138.87 and 132.73 MHz
   * - token and length
     - 1,743
     - 193
     - 1,424
     - 2
     - 2,595
     - 125.87, 135.35 and 130.14 MHz

Alone, the forms take 7,206 cells against 6,066 before the loops were
shortened, and the literal and offset decoders are above their aims of
2,600 and 1,500 cells. In the lane the same sources take 288 cells more
than before (11,093 against 10,805), so most of the difference is in how
ABC maps a form on its own. Against the four array decoders they replace
(16,576 cells and 1,757 carry chains a lane), the saving is in the bit
buffers, which no longer hold 128-bit words and select their window from
16 cases instead of 27.

The loop is kept short in four ways. Every input of the loop other than
the head and the offset comes from a register, and each loop has its own
copy of the limits beside its compare. The thermometer picks the next head,
offset and granule shift from per-length candidates in two select levels,
so two LUT levels follow the compare where the binary length and the
two-step shift took six. The queue pops by moving a pointer, and the flag
that gates the issue on the queue front is registered. Every form has the
length stage, which keeps the length encoder and the base select in
separate stages.

Left to itself, ABC folds the window and both select levels into one cone
of seven or eight LUT levels, so the one-stream forms carry ``keep``
attributes on the candidates and the first select level. The
token-and-length decoder shifts from a registered thermometer and is left
without them.

In the lane the forms are slower than alone, because the lane's 47 block
RAMs fill most of one RAM row and the placer stretches each decoder between
its symbol RAM and the fetcher. The paths left are the loops' queue control
(from the head through the compare and the shift decision into the queue's
read pointer or ``granule_ready``) and the token-and-length decoder's
window, from the offset through the stream select into the head. With the
stock settings the lane reaches 117.44, 115.30 and 112.98 MHz out of
context. The static placer keeps each decoder within 13 to 28 columns, and
with router1 the lane then reaches 123.84, 124.55 and 119.77 MHz. Router2,
which the full-image flow uses, loses that margin again.

Integration notes
-----------------

* The fetcher must offer a stream's first granule no earlier than the cycle
  after the decoder's ``start``, and keep offering zero granules past the
  stream's end until the next ``start``.
* The fetcher must offer each stream's granules without waiting for another
  stream to take its own. A finished stream keeps taking and dropping
  granules.
* ``<stream>_granule_ready`` depends on registers and ``rst`` only.
* ``done`` and the statuses are for the arrays started last. A ``start``
  while arrays are running restarts the decoder, and the fetcher must then
  be restarted too. ``swap`` is given only while the decoder is idle.
