Margay-RXA plan
===============

Margay-RXA is the receive lane aligner of one x16 port of a PCIe 6.0/CXL 3
switch. It sits in a strip between the PHY row to the south and the link layer
to the north. It takes sixteen 64-bit PIPE-style lanes (64 GT/s PAM4, 1b/1b),
finds the word boundary of each lane, removes the skew between lanes and the
difference between the PHY clocks and the core clock, and delivers whole
256-byte flits in codeword order to the FEC decoder as a 1024-bit valid/ready
stream at 128 bytes per core cycle. The ports and registers, and what you see
at them, are given in the interface specification (Margay-RXA interface). This
plan does not repeat its tables.

The block is built in ASAP7 at a 1.0 GHz core clock as four hardened quad
partitions under a top. Revision A0 is closed with spare cells in place, and
B1 is a metal-only respin that builds two small functions from those spares.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells
     - macros
     - routing layers
   * - top
     - ``margay_rxa``
     - 1
     - about 19,000
     - 16 ``fakeregfile_64x64`` (flit buffer)
     - M1 to M7 for signals, M8 and M9 for power
   * - quad partition
     - ``rxa_quad``
     - ``u_quad0`` to ``u_quad3``
     - about 22,000 each
     - 4 ``fakeregfile_64x64`` (lane FIFOs)
     - M1 to M6

Cell and flop counts in this plan are estimates until the first synthesis
reports them by unit. A figure that rests on the timing or power model of the
macro is an estimate as well, because that model has a typical corner only.
No run has been made yet. The last section lists each figure with the run
that will measure it.

The clocks are ``core_clk`` (1.000 ns) and the four quad receive clocks
``rxclk_q0`` to ``rxclk_q3`` (1.000 ns nominal, asynchronous). Inside a quad
they are ``core_clk`` and ``rx_clk``. The lanes of one link share the far
end's transmitter, so their receive clocks differ in phase only, while
different links and ``core_clk`` may differ by up to 300 ppm. The modes are
``func`` and ``shift``.

Data path
---------

Each lane has a front end on ``rx_clk`` that registers the pins, aligns the
word, hunts for word lock and tags ordered-set words. It writes each aligned
word of a locked lane into the lane FIFO. The read side of the quad runs on
``core_clk``, reads its four lanes together and gathers them into one 256-bit
quad word. The ports between a quad and the top are registered on both sides.

In the top, the crossbar places the four quad words into the slots of each
link, the row staging collects 128-byte rows, the flit buffer holds up to 32
flits, and the reassembly turns the two rows of a flit into two beats in
codeword order. A link is one, two or four whole quads, so the four lanes of a
quad always belong to the same link.

Quad partition
--------------

Lane front end
~~~~~~~~~~~~~~

The lane pins go straight into the input register. The front end advances only
on words with ``rx_lNN_valid`` set, so the input register and the previous-word
register always hold two consecutive words of the stream. The aligned word at
bit offset o is bits o to o+63 of {input register, previous word}. A
logarithmic shifter of six 2:1 stages selects it, one XOR per bit applies the
polarity of the lane, and the result is loaded into the write register. The
window always spans two words, so offset 0 takes the same two cycles as any
other offset and the latency does not depend on the offset.

The hunter runs beside the data path on the raw window. Each cycle it compares
the window with the alignment marker and with its complement at
``HUNT_OFFSETS`` bit offsets (N = 16 in this design, a power of two from 8 to
64). The marker is a constant, so each comparison is a 64-input AND of true or
inverted window bits, and a lane holds 2N of them (32). Their results are
registered, and the lock logic uses them in the next cycle. The hunter stays
on one group of N offsets for ``marker_interval`` words and then moves to the
next group, which covers all 64 offsets within 64/N = 4 marker intervals. N is
the main area driver of the quad. The comparators grow in proportion to N, and
the worst search time falls as 64/N.

A match opens a candidate at its offset and polarity. The lane locks after
``lock_count`` markers in a row at the candidate, with at most
``marker_interval`` words between them, and a missed marker drops the
candidate. The rules for relock at a new offset and for the polarity override
are those of the Word lock section of the interface specification. This
qualification by repeated patterns is the method of the word aligner in
bit-slip mode described in *Design Method to Transmit and Receive Source
Synchronous Signals Using Source Asynchronous Transceiver Channels*
(Chapter 2), with the synchronization and word boundary alignment logic of its
Chapter 3. The hunter differs from a bit-slip aligner in that it tests N
offsets in both polarities per cycle rather than one offset per marker, and a
complement match sets the polarity of the lane.

Once locked, the lane checks its marker at the locked offset with the
classifier's EIEOS match, and the hunter keeps stepping through the groups to
find a competing alignment. A lane without lock writes nothing.

The lane takes ``lock_count``, ``marker_interval`` and its polarity override
from a bundle that is loaded once, in the cycle the receive domain leaves
reset (see Clock-domain crossings). A ``lock_count`` of 0 is treated as 1 and
a ``marker_interval`` of 0 as 256.

Classifier and tags
~~~~~~~~~~~~~~~~~~~

The classifier compares the word in the write register with the ordered-set
words of the interface specification (Ordered sets and lane framing) in the
cycle in which the word is written to the FIFO. Each written word carries two
tag bits:

- ``os`` is set for an ordered-set word of any type (SKP in L0, training
  sets and the others before L0).
- ``boundary`` is set for the first data word after an ordered-set word.

A flop remembers whether the previous written word was an ordered-set word.
The type of the last ordered set is kept for ``q2t_os_type``.

Note that a training set is recognised by two bytes, so about one data word in
32,768 (two patterns of 16 bits) is tagged as an ordered-set word and the word
after it as a boundary. After release the quad vote keeps such a tag out of
every decision. Before release, a lane that parks on such a false boundary
makes its link fail flit lock at the next real boundary, and the link is
flushed and parks again. At x4 a lane reads at most 512 words between SKP
ordered sets, so about 1.6% of parks per lane end this way (an estimate).

Lane FIFO
~~~~~~~~~

Each lane has one ``fakeregfile_64x64``, through the ``rxa_ram_64x64``
wrapper, and a 64 x 2 tag array of ``rx_clk`` flops beside it. Data and tags
are written at the same address on the same edge. The pointers are 7 bits wide
(6 address bits and a wrap bit).

The write pointer crosses to ``core_clk`` in Gray code through a two-flop
synchronizer, and the read pointer crosses back the same way. The write side
compares its pointer with the synchronized read pointer. When the FIFO holds
64 words, it drops the incoming word and toggles an overflow event that
crosses to the read side.

The read pointer is the read-address flop. It holds the position of the next
word to read, skips included, and drives the read address of the macro
directly. The fill is the synchronized write pointer minus the read pointer.
The tag array is read at the read pointer and at the position after it, through
multiplexers of ``rx_clk`` flops. This is safe because an entry is read only
after the write pointer that covers it has crossed, which is at least two core
edges after it was written.

The wclk of each FIFO macro is gated by its write enable and its rclk by its
read enable, each through ``rxa_clock_gate`` with ``scan_en`` as the test
enable. The read data of the macro holds while its clock is gated.

Ordered-set words are removed on the read side for the whole link, so the
write side writes all aligned words of a locked lane, SKP words included.

Read side
~~~~~~~~~

The read side of a quad serves its four lanes together. Each lane is in one of
three states.

.. list-table::
   :header-rows: 1

   * - state
     - what the lane does
     - it leaves the state
   * - discard
     - reads past up to two words per cycle until the word at its head has
       its own ``boundary`` tag
     - to parked, when the head is a boundary
   * - parked
     - holds its head and sets ``q2t_parked``
     - to stream on ``t2q_release``, to discard on ``t2q_flush``
   * - stream
     - advances on the link's read command, together with the other three
       lanes
     - to discard on ``t2q_flush``

A lane enters discard after reset, after a soft reset of its quad and on
``t2q_flush``. Discarding two words per cycle drains a lane that held a
backlog when it was flushed, so it parks with a small fill and the park
timeout does not fire again.

In stream, each cycle with ``t2q_read`` set takes one step. The quad reads the
tags of the head word and of the word after it in all four lanes and forms a
3-of-4 vote for the ``os`` tag and for the ``boundary`` tag. The voted tags
apply to all four lanes, so a bit error in one lane's ordered set changes
nothing.

- A voted data word is read. ``q2t_valid`` is set and ``q2t_boundary`` carries
  the voted boundary.
- A voted ordered-set word is passed over when ``t2q_skip_en`` is set, and the
  next word is read in the same cycle. A second ordered-set word in that cycle
  is consumed as a cycle without data.
- A voted ordered-set word is consumed as a cycle without data when
  ``t2q_skip_en`` is clear (``q2t_skip`` set, ``q2t_valid`` clear).

Each lane sets ``q2t_fill_low`` when it holds 3 words or fewer and
``q2t_fill_high`` when it holds more than 32. The low mark is derived under
Deskew and read control. The high mark lies above the largest normal fill,
which is the release backlog of 4 words plus 16 words of lane skew, and leaves
room below the 64-word size.

``q2t_error`` is set for a lane when its FIFO overflowed, when a read found it
empty (underflow), or when its own tags disagreed with the quad vote at two
voted boundaries in a row. A read that finds any lane empty makes the whole
quad word invalid for that cycle, so no partial word reaches the top.

Byte gather
~~~~~~~~~~~

The four words read in one cycle are interleaved into ``q2t_data`` so that
byte 4i+k is lane k's byte i, or lane 3-k's when ``t2q_reverse`` is set. The
result is registered at the partition edge together with ``q2t_valid``,
``q2t_skip`` and ``q2t_boundary``. The 32-bit groups of this word (bytes 4i to
4i+3, chunk i) are the units that the top's crossbar moves.

Top
---

Crossbar
~~~~~~~~

The crossbar places the four quad words into a 1024-bit row image in
buffer-macro order and loads it into the crossbar register at the strip's
centre. The placement depends on the bifurcation (x16, x8 + x8, x8 + x4 + x4,
x4 + x4 + x8 or four x4) and on the reversal of each link (``LINK_CFG``). A
row holds 32 chunks. Row chunk c of a link comes from
the quad and chunk below, with h counted from the link's first quad.

.. list-table::
   :header-rows: 1

   * - width
     - quad h of the link
     - chunk of that quad word
     - lane word within the row
   * - x16
     - c mod 4
     - c div 4
     - 0
   * - x8
     - c mod 2
     - (c mod 16) div 2
     - word c div 16
   * - x4
     - 0
     - c mod 8
     - word c div 8

With reversal, quad h of a link of Q quads is replaced by quad Q-1-h, and that
quad gathers its lanes reversed. At x16 with reversal, quad 3 therefore feeds
the first bytes of every row.

Buffer macro m (0 to 15) holds row bytes 8m to 8m+7. The macros with m mod 4
equal to 0 or 1 stand in the west half of the buffer and those with m mod 4
equal to 2 or 3 in the east half, so row byte n lies in the west half when
n div 16 is even. Each lane word then has half of its bytes in each half at
every width (its even bytes at x16, bytes 0, 1, 4 and 5 at x8, bytes 0 to 3 at
x4). Each quad therefore sends 128 bits across the centre per cycle in any
bifurcation and lane order, which is 256 wires each way. A 3:1 selection by
width, ahead of the centre, chooses the bytes of each quad that use the
crossing wires.

The longest paths run from an outer quad to the far end of the buffer (about
430 um) and are given a full cycle from the quad-edge register to the
crossbar register.

Deskew and read control
~~~~~~~~~~~~~~~~~~~~~~~

The link control has one state machine per link. The active links and their
quads follow from ``LINK_CFG``, and a link's ID is the index of its first
quad.

A link that is down sends ``t2q_flush`` to its quads for one cycle and waits.
When every lane of the link is parked and locked and none of its quads is in
reset, it sends ``t2q_release`` and goes to stream, and ``st_flit_lock`` rises.
If a parked lane reports ``q2t_fill_high`` first (the park timeout), the link
is flushed again. With the 16 words of skew that the interface specification
allows, the earliest lane holds about 20 words when the last one parks, well
below the timeout.

The release leaves the link control in one register and passes one ``t2q_``
register in the top and one in each quad. All quads see the same number of
stages, so all lanes of the link start reading on the same ``core_clk`` edge.
The loop from a lane's parked flag to its first read is 3 cycles
(``q2t_parked``, the release register, ``t2q_release``).

In stream, the read command (``t2q_read``) is high unless the link control
holds. It holds for one cycle when a lane of the link reports
``q2t_fill_low`` and no earlier hold is in flight. A hold is in flight for the
3 cycles until fill flags computed after it arrive (the ``t2q_read`` register,
the read it suppresses, the ``q2t_fill_low`` register). Flags that arrive
meanwhile were computed before the hold acted. Counting them again would
stretch one hold to 4 cycles and leave the FIFOs above their release backlog.

The low-water mark of 3 words follows from the same loop. From the cycle a
flag is computed until the hold takes effect, the lane is read 3 more times.
Before the last of those reads, its fill is at least the reported fill minus
the two reads before it, because the writes seen meanwhile fall short by 2
words at most (one word missed by the drift at -300 ppm and one late
synchronizer resolution at the same phase crossing). A mark of 3 leaves one
word for that read, and a mark of 2 leaves none.

At -300 ppm the write side delivers one word fewer than the read side takes
about every 3,333 cycles (1 / 300 ppm). Each such word costs one held cycle,
which returns the fill to its release value, so the backlog does not grow
above that value. When the far end stops sending (electrical idle), the holds
cannot keep up. A read then finds a lane empty, and the underflow flushes the
link.

``t2q_skip_en`` is the registered OR of ``q2t_fill_high`` over the link's
lanes. At +300 ppm the write side delivers one extra word about every 3,333
cycles. An ordered-set word consumed as a cycle without data takes one read
for one write, so the fill rises until a lane holds more than 32 words. From
then on each ordered-set word is removed together with the next data word.
With a SKP ordered set at least every 64 flits, the removals exceed the drift
by far.

Flit lock is checked in stream. The link control counts data cycles
(``q2t_valid``) modulo the words per lane per flit (2 at x16, 4 at x8, 8 at
x4). A voted boundary must fall on count 0, and all quads of the link must
report the same ``q2t_valid``, ``q2t_skip`` and ``q2t_boundary`` in each
cycle. A failure of either check is a loss of flit lock.

The link is flushed for any of the causes in the Flush section of the
interface specification. A flush sends ``t2q_flush`` to the link's quads,
clears the link's staging and row count, frees the slot of its unfinished
flit, pulses ``st_flush``, counts in ``LINK_COUNT``\ k and puts the link down.
Flits that were complete and queued still leave.

Row staging
~~~~~~~~~~~

A row is 128 bytes of one link. It is written to all 16 buffer macros at one
address in one cycle. An x16 link completes a row every cycle, an x8 link
every 2 cycles and an x4 link every 4 (the row period R). Rows take the
buffer's single write port in fixed priority by link ID. A row that wins the
port in the cycle its last chunk arrives is written straight from the
crossbar register, and only its earlier chunks were held in staging. A row
that loses is held whole until it is written, while the first chunks of the
next row arrive.

The wait of each link is bounded as follows. A link completes at most one row
per R cycles, because a quad delivers at most one word per lane per cycle. A
row of link k waits only for rows of lower IDs that are pending or complete
while it waits, so the longest waits occur when all links complete a row in
the same cycle t.

.. list-table::
   :header-rows: 1

   * - bifurcation
     - writes from cycle t
     - longest wait
   * - x16
     - link 0 in every cycle
     - link 0: 0
   * - x8 + x8
     - 0 at t, 2 at t+1
     - link 2: 1
   * - x8 + x4 + x4
     - 0 at t, 2 at t+1, 0 (next row) at t+2, 3 at t+3
     - link 2: 1, link 3: 3
   * - x4 + x4 + x8
     - 0 at t, 1 at t+1, 2 at t+2, 2 (next row) at t+3
     - link 1: 1, link 2: 2
   * - four x4
     - 0 at t, 1 at t+1, 2 at t+2, 3 at t+3
     - link 1: 1, link 2: 2, link 3: 3

The next rows of the x4 links complete at t+4 at the earliest, after all rows
of the burst are written, so the pattern repeats without building up. Links 0,
1, 2 and 3 therefore wait at most 0, 1, 2 and 3 cycles in any bifurcation.

The staging size follows from the wait d and the chunk of C = 1,024/R bits
that a link receives per cycle. With d = 0 the staging holds the R-1 chunks
before the last. With d of 1 or more it holds the waiting row (1,024 bits) and
the d-1 chunks of the next row that arrive before the write cycle. The chunk
that arrives in the write cycle takes the space that the written row frees on
the same edge.

.. list-table::
   :header-rows: 1

   * - link
     - width and longest wait
     - bits held
     - staging
   * - 0
     - x16 0, x8 0, x4 0
     - 0, 512, 768
     - 768
   * - 1
     - x4 1
     - 1,024
     - 1,024
   * - 2
     - x8 2, x4 2
     - 1,024 + 512, 1,024 + 256
     - 1,536
   * - 3
     - x4 3
     - 1,024 + 2 x 256
     - 1,536

The staging holds 4,864 flops. Each of them feeds one fixed macro bit, so no
selection wider than 2:1 stands in front of the write port. Links 1 to 3 have
a full row register. Links 2 and 3 add a half row at the positions of row
words 0 and 1 at x4 (word 0 at x8) for the chunks that arrive while a row
waits, and move them into the row register on the edge the waiting row is
written. Link 0 never waits, so it holds the positions of the first three x4
words only.

Flit buffer
~~~~~~~~~~~

The 16 macros form one 1,024-bit row per address, and a flit takes two
addresses, so the buffer holds 32 flits in slots 0 to 31 (rows 2s and 2s+1).
Each port moves one whole row per cycle. Each macro has a clock gate on wclk
and one on rclk, enabled by the row write and the row read.

A slot is reserved for a flit from a free list in the cycle its first chunk
reaches the crossbar register. If no slot is free, the whole flit is
discarded. None of its rows is written, ``st_drop`` pulses, the link's drop
count and ``EVENTS`` bit 4+k are set, and the link keeps flit lock and takes
its next flit normally. The buffer never holds back the lanes.

A flit is queued for output only when its last bytes have arrived, that is
when its row 1 completes. Flits are queued in order of completion and by link
ID within a cycle. The slot is freed when row 1 is read or the flit leaves
through the bypass, and a flush frees the slot of the link's unfinished flit.

Reassembly
~~~~~~~~~~

Output byte i of beat k is flit byte S[128k+i] in codeword order (interface
specification, Flit output). Beat 0 takes 85 bytes from row 0 and 43 from row
1, so both rows are needed for each beat. Two row registers, R0 and R1 (2,048
flops), stand in front of the output register. The read data of the macros is
valid in the cycle after the read.

.. list-table::
   :header-rows: 1

   * - cycle
     - read
     - read data
     - loaded at the end of the cycle
   * - c
     - row 0 of flit F
     -
     -
   * - c+1
     - row 1 of F
     - row 0 of F
     - R0
   * - c+2
     - row 0 of F+1
     - row 1 of F
     - beat 0 (R0 and read data), R1
   * - c+3
     - row 1 of F+1
     - row 0 of F+1
     - beat 1 (R0 and R1), R0

One row is read per beat, which sustains 128 bytes per cycle.

When no complete flit waits in the buffer and ``flit_ready`` is high, a
completing flit bypasses the read pipeline. At x16, row 0 goes from the
crossbar register into R0 in the cycle it arrives, and beat 0 is formed from
R0 and row 1 in the next cycle. At x8 and x4, row 0 was written to the buffer
and is read in the cycle before row 1 completes, since the top sees the
link's last word in the quad-edge registers one cycle ahead. Its read data
then meets row 1 (staging and crossbar register) in the completion cycle. In
both cases beat 0 enters the output register at the end of the cycle in which
row 1 completes. Row 1 is written in its turn as well, so the write schedule
does not depend on the output.

The codeword order S is the same for all links and widths, so the bytes are
placed by fixed wiring. ``flit_link``, ``flit_beat``, ``flit_cw_start`` and
``flit_cw_end`` are registered with each beat. The output register holds its
beat while ``flit_ready`` is low, and the read pipeline stops with it.

Configuration
~~~~~~~~~~~~~

The parser takes packets on ``cfg_in_*`` and answers reads on ``cfg_out_*``
as the interface specification describes (Configuration packets, Registers).
It takes one word per cycle and keeps at most one read response waiting. A
malformed packet, or one cut by a reset, is dropped whole.

A write to ``LINK_CFG`` that changes the bifurcation or a reversal flushes
every link. ``SOFT_RESET`` drives ``t2q_soft_reset`` of each quad.
``RX_CFG`` and ``POLARITY`` drive the quads' static settings. A quad loads
them only as its receive domain leaves reset, so you change them while the
quad is held in ``SOFT_RESET`` or before ``rst_n`` rises.

``cfg_in_ready``, ``cfg_out_valid`` and ``flit_valid`` are each ANDed with the
output of the top's reset synchronizer, which falls at once with ``rst_n``, so
none of them accepts or offers a transfer while the logic behind it is in
reset.

Latency
-------

Latency counts from the ``core_clk`` edge at which a flit's byte 0 is at its
lane pin to the edge at which ``flit_valid`` carries beat 0, with
``flit_ready`` high, the buffer empty and no lane skew (interface
specification, Throughput and latency). The table gives each stage and the
edge at which it ends.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - edge at x16, x8, x4
   * - input register
     - 1
     - 1
   * - previous-word register (window for the offset)
     - 1
     - 2
   * - write register (shifter and polarity)
     - 1
     - 3
   * - SRAM write, tags and write pointer
     - 1
     - 4
   * - write pointer synchronizer (phase and two flops, worst)
     - 3
     - 7
   * - ``q2t_parked`` register
     - 1
     - 8
   * - release register in the top
     - 1
     - 9
   * - ``t2q_release`` register in the quad
     - 1
     - 10
   * - SRAM read at the read pointer
     - 1
     - 11
   * - gather and quad-edge register
     - 1
     - 12
   * - crossbar register at the strip's centre
     - 1
     - 13
   * - rest of the flit (x16 1, x8 3, x4 7)
     - 1, 3, 7
     - 14, 16, 20
   * - beat 0 into the output register
     - 1
     - 15, 17, 21

The release loop (edges 8 to 10) counts for each flit, because after the
release each lane keeps the backlog that built up during the loop. The bound
of 22 leaves 7, 5 and 1 cycles at x16, x8 and x4. A stage added anywhere must
be paid for elsewhere.

At -300 ppm a hold inserts one cycle without data about every 3,333 cycles.
The one-held-cycle accounting keeps it to a single cycle and the mark of 3
keeps the backlog at its release value. A flit whose words straddle a hold
therefore takes one cycle more, which gives 16, 18 and 22 cycles. The x4
figure uses its last cycle of margin.

If the boundary word of a link took only 2 cycles through its synchronizer,
the backlog starts one word lower and the first hold raises it to the value
in the table, so no flit exceeds it. Ordered-set words lie between flits and
do not stretch a flit.

At +300 ppm the backlog rises toward the skip threshold between ordered sets
(see Deskew and read control). Each word of backlog above the release value
adds one cycle, up to about 29 cycles once a lane holds 33 words. That
elastic fill is not part of the pipeline above. Note that it can exceed the
bound of 22 at +300 ppm in a long run, because words are removed only above
the threshold.

Resets
------

``rst_n`` is asserted asynchronously and released through a synchronizer in
each domain of each level, which is the top's ``core_clk``, each quad's
``core_clk`` and each quad's ``rx_clk`` (nine synchronizers). Functional flops
take a synchronous reset from their local synchronizer, because ASAP7 has no
scan flop with an asynchronous reset. The only other reset of a single domain
is the soft reset of a quad's receive domain.

.. list-table::
   :header-rows: 1

   * - reset
     - what is reset
     - what you see
     - how it ends
   * - ``rst_n``
     - everything
     - ``cfg_in_ready``, ``cfg_out_valid`` and ``flit_valid`` low at once, a
       packet in progress and a waiting response dropped, the status outputs
       at their reset values from the next ``core_clk`` edge
     - each domain leaves reset two edges of its clock after ``rst_n``
       rises, and the core side of each FIFO waits for its receive domain
       (below)
   * - ``SOFT_RESET`` bit q
     - the receive domain of quad q, the core side of its four FIFOs, and
       each link that contains quad q, which is flushed and goes down
     - ``st_flush`` pulses, ``st_link_up`` and ``st_flit_lock`` fall for those
       links, ``STATUS`` bit 24+q is set. Other links and their flits are not
       affected.
     - when the bit is cleared and the receive domain has run its reset with
       a running clock, the core side leaves reset, both pointers start at 0,
       and the lanes hunt for word lock again

The soft reset works through a handshake. The top's ``SOFT_RESET`` bit reaches
the quad's ``t2q_soft_reset`` register, whose output, ANDed with ``rst_n``,
drives the asynchronous input of the receive domain's reset synchronizer. Its
output falls at once, even with ``rx_clk`` stopped. On ``core_clk`` the quad
does three things.

- It clears the core side at once (read pointer, synchronized write pointer,
  state, parked and valid flags, the ``q2t_`` flags) and sets
  ``q2t_in_reset``.
- It sets a pending flag, which clears when the synchronized output of the
  receive reset synchronizer is seen low.
- It keeps the core side in reset while the soft reset bit is set, the pending
  flag is set, or the synchronized receive reset is still low.

The receive side's flops clear on the first ``rx_clk`` edges, since their
reset is synchronous. The receive synchronizer releases two edges after the
bit clears, so the core side sees the release only after the receive side has
been reset with a running clock. With ``rx_clk`` stopped, the core side stays
in reset and ``STATUS`` bit 24+q stays set until the clock returns. The top
ignores the quad's flags while ``q2t_in_reset`` is set.

After ``rst_n`` the same logic applies with the pending flag at 0. The core
side of each FIFO leaves reset only when the synchronized receive reset is
high, so a late receive clock holds it.

The Gray write pointer jumps to 0 when the receive side clears, which can
change several bits at once. The core side ignores the synchronized pointer
while it is in reset, and the pointer has been at 0 for at least two
``rx_clk`` edges before the release reaches ``core_clk``, so the first value
it takes is 0.

In ``shift`` and capture, ``scan_mode`` selects the ``rst_n`` pin in place of
each synchronizer output (``rxa_reset_sync``).

Clock-domain crossings
----------------------

All crossings are inside the quads, between ``rx_clk`` and ``core_clk``. The
top and the quad ports are on ``core_clk`` only. The paths of the Gray
pointers, of the synchronized bits and of the asynchronous inputs are held to
1.0 ns, which is the specification's limit for them.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - scheme
   * - write pointer (7 bits per lane)
     - receive to core
     - Gray code, two-flop synchronizer
   * - read pointer (7 bits per lane)
     - core to receive
     - Gray code, two-flop synchronizer
   * - FIFO data
     - receive to core
     - qualified by the synchronized write pointer (two-clock macro)
   * - tag array (64 x 2 per lane)
     - receive to core
     - qualified by the synchronized write pointer
   * - overflow event
     - receive to core
     - toggle, two-flop synchronizer, edge detect
   * - word lock (per lane)
     - receive to core
     - two-flop synchronizer (level)
   * - ordered-set type (3 bits per lane)
     - receive to core
     - qualified, held with a request toggle, sampled after the toggle is
       synchronized, acknowledged back through a synchronizer
   * - ``lock_count``, ``marker_interval``, polarity override and invert
     - core to receive
     - static bundle, loaded as the receive domain leaves reset
   * - soft reset
     - core to receive
     - reset, asynchronous assert of the receive reset synchronizer
   * - receive reset state
     - receive to core
     - two-flop synchronizer (reset handshake)
   * - ``rst_n``
     - pin to each domain
     - reset synchronizer per domain
   * - ``scan_en``, ``scan_mode``
     - pins to all domains
     - static in ``func``

The bundle changes only while its receive domain is in reset. A testbench
assertion checks that it is stable from one ``rx_clk`` edge before the release
of the receive reset until the next reset.

Scan
----

The design has full scan. A chain holds at most 250 flops and stays in one
clock domain, so no lockup latch is needed. In ``shift`` every clock runs at
10 ns (100 MHz) from its own pin and ``scan_en`` is 1. The flops of the nine
reset synchronizers are the only non-scan flops, and ``scan_mode`` bypasses
them. The test enable of the clock gates is ``scan_en``, so the gates are
open during shift. The spare flops are clocked and in the chains.

.. list-table::
   :header-rows: 1

   * - level and clock
     - flops (estimate, spares included)
     - chains
     - flops per chain
   * - quad, ``rx_clk``
     - about 1,860 (about 440 per lane, 88 spare)
     - 9
     - about 207
   * - quad, ``core_clk``
     - about 620 (``q2t_data`` 256, 88 spare)
     - 3
     - about 207
   * - top, ``core_clk``
     - about 10,330 (156 spare)
     - 44
     - about 235

The top's flops are the crossbar register (1,024), the staging (4,864), R0
and R1 (2,048), the output register (1,034) and about 1,200 in the link
control, the buffer control and the configuration. The chains are sized with
about 6% headroom at the top and 17% in the quads. The top has 44 scan ports
each way and each quad 12 (chains 0 to 8 on ``rx_clk``, 9 to 11 on
``core_clk``), 92 at the top's pins in the order that the interface
specification gives.

Floorplan
---------

Outline and partitions
~~~~~~~~~~~~~~~~~~~~~~

The outline is 650 x 130 um (5.0:1), with its long edges against the PHY row
and the link layer. The four quads stand in lane order along the south edge,
2 um above it, so each lane pin of the top is a 2 um stub to its quad's pin.
The strip above them is 68 um high.

.. list-table::
   :header-rows: 1

   * - object
     - x (um)
     - y (um)
     - notes
   * - ``u_quad0`` to ``u_quad3``
     - 10, 170, 330, 490, each 150 wide
     - 2 to 62
     - 10 um channels between them and at both ends
   * - south band of the strip
     - 0 to 650
     - 62 to 82
     - crossbar register, staging, link control
   * - flit buffer
     - 213 to 437
     - 82 to 110
     - 16 macros in 8 back-to-back pairs
   * - north band of the strip
     - 0 to 650
     - 110 to 130
     - R0, R1, reassembly, output register
   * - configuration, status and scan
     - 0 to 100
     - 62 to 130
     - west end of the strip

A quad is 150 x 60 um at 52% utilization. Its cells take about 3,740 um2
(22,000 at 0.17 um2 on average) and its four macros 936 um2 (8.36 x 28 um
each), which is 4,676 of 9,000 um2. The utilization is fixed at RTL freeze.
The channels between and beside the quads are placement blockages of the
top.

Inside a quad, each lane owns a column 37.5 um wide. Its FIFO macro stands
upright in the column with its pins toward the lane's logic, flipped (MX) so
that the read-data end of its pin edge faces north. The receive logic sits
south, near the lane pins, and the read logic, the byte gather and the
``q2t_`` registers sit north.

In the strip, the 16 buffer macros stand upright at its centre in 8 pairs
placed back to back, with 10 um pin channels between the pairs and at both ends
(8 x 16.72 + 9 x 10 = 224 um). The west macro of a pair is flipped MX and the
east one R180, so both have their read-data end north. The pairs are macros 4j
and 4j+1 in the west half and 4j+2 and 4j+3 in the east half, with j rising
from west to east in each half. The cells of the top take about 4,400 um2
(10,200 flops at 0.36 um2 and the rest at about 0.08 um2). Over the 224 um of
the buffer the south band carries about 56% of its area in cells and the north
band about 32%, and both spread beyond the buffer where needed.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - level and edge
     - pins
     - placement
   * - top, south
     - ``rx_l00_*`` to ``rx_l15_*``, ``rxclk_q0`` to ``rxclk_q3``
     - PHY lane order with lane 00 at the west end, the 65 pins of a lane
       across its column (0.58 um pitch on M5), each receive clock in the
       middle of its quad's lanes
   * - top, north
     - ``flit_*``, ``st_*``
     - ``flit_*`` over the middle 450 um on M7 in the order given below,
       ``st_*`` west of them
   * - top, west
     - ``cfg_*``, ``core_clk``, ``rst_n``, ``scan_en``, ``scan_mode``,
       ``scan_in``, ``scan_out``
     - about 260 pins on M4 and M6 beside the strip
   * - quad, south
     - lane pins, ``rx_clk``
     - lane order, ``rx_clk`` in the middle
   * - quad, north
     - ``q2t_*``, ``t2q_*``, ``core_clk``, ``rst_n``, scan pins
     - ``q2t_data`` grouped by lane column, the rest in the middle

Wires across the strip's centre
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Over the quads the top has only M7, which is vertical, so every east-west wire
of the top runs in the strip. The wires that cross its centre decide its
height.

.. list-table::
   :header-rows: 1

   * - wires
     - bytes in macro order, pins in index order
     - chosen map and pin order
   * - crossbar
     - 1,024
     - 512
   * - reassembly
     - 688
     - 80
   * - configuration, status, scan, clock and reset
     - 150
     - 150
   * - total
     - 1,862
     - 742

With the macros in index order along the buffer, the second lane word of an
x8 row lies wholly in the east half, so a west link sends 512 bits east in one
cycle and an east link 512 bits west, 1,024 crossbar wires in all. Placing
each quad's bytes above the quad instead gives the same 1,024 at x16 with
reversal. The placement above keeps the share of each quad at 128 bits.

For the reassembly, output byte i and its sources S[i] and S[128+i] lie within
three consecutive row bytes in all but two cases. The ``flit_data`` pins are
therefore ordered along the north edge by the buffer position of their beat-0
source. With that order, 10 of the 128 output bytes have one source in each
half (those of row bytes 31 to 33, 46 to 48, 79 to 81, 94 to 96, and 0 with
127), which is 80 wires, against 86 bytes (688 wires) for pins in index
order. The last row counts the settings and scan
ports of quads 2 and 3 (42 and 48), top scan chains that serve the east half
and return (44), status of lanes 8 to 15 to the registers at the west end
(12) and the clock, reset and scan enables (4).

A cut through the buffer meets M6 over the strip's full height H and M4 only
beside the 28 um macros, which block M1 to M4. ASAP7's M4 pitch of 48 nm gives
20.8 tracks per um and its M6 pitch of 64 nm gives 15.6. M2 is left to the
cells. The tracks at the cut are therefore 15.6 H + 20.8 (H - 28).

- At H = 40 um this is 875 tracks, which would barely carry the 742 wires of
  the chosen placement and leave nothing for local wiring.
- Crossings may take at most half of the tracks, since the same cut carries
  the local nets of the staging and the reassembly, the power vias and the
  pin access of the macros. That needs 36.5 H - 583 >= 2 x 742, or H >= 57 um.
- At H = 68 um there are 1,896 tracks and the crossings take 39%. Macros in
  index order with pins in index order would take 98%, so the placement and
  the pin order are part of the floorplan.

The crossing count is an estimate from this plan. The top's global route
checks it with its congestion map before RTL freeze.

Power grid and IR drop
----------------------

The quads route signals on M1 to M6. Their grid has M1 and M2 rails under the
cell rows and straps up to M6, and the M6 straps are the quads' supply pins.
The top routes signals up to M7 and uses M8 and M9 for its grid only. Its M8
straps run east-west above the quads' M6 straps and reach them through
stacked vias. They also drop through stacked vias to the strip's rails and to
the M4 supply stripes of the buffer macros. The M9 straps run north-south,
and the bumps are modelled as feed points on them.

Static IR drop may be at most 3% per rail from the bumps to any cell. The drop
inside a quad adds to the drop in the top above it, so the limit is shared
between the levels. A quad may drop 1.0% from its M6 pins to its cells, and the
top 2.0% from the bumps to the quads' pins and to the strip's cells. The top
takes the larger share because it carries the current of the whole block over
the longer distances. Each macro counts at 1.5 mW (about 2.1 mA at 0.7 V). The
flit buffer puts 24 mW of macros into 224 x 28 um at the strip's centre, so the
M8 straps are denser over the buffer than elsewhere. The IR check of each
level's sign-off run measures the drop with the activity of the workload run.

Clocks and timing
-----------------

``core_clk`` enters on the west edge. The clock tree of the top runs a trunk
east along the strip and drops into each quad at the middle of its north edge,
beside the quad's ``q2t_`` and ``t2q_`` pins. Each quad builds its own tree
from that pin, and its insertion delay is part of its timing model. The tree of
the top is balanced so that the clock reaches the quads' registers (pin arrival
plus insertion delay) together with the top's own registers. The registers on
both sides of each top-quad port then work on the same edge, and the release
reaches the 16 FIFOs on one edge.

Each ``rxclk_qN`` pin sits on the south edge below its quad's ``rx_clk`` pin
and enters the quad directly. The top has no register on a receive clock.

Clock gates sit on both clocks of each FIFO macro (8 per quad) and of each
buffer macro (32 in the top), all through ``rxa_clock_gate``.

.. list-table::
   :header-rows: 1

   * - check
     - target
   * - setup
     - SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty
   * - hold
     - SS and FF, 10 ps uncertainty
   * - threshold voltage
     - SLVT cells at most 32% of cells at each level
   * - crossings
     - 1.0 ns on Gray pointers, synchronized bits and asynchronous inputs
   * - macro arcs
     - 218 ps from rclk to read data and 50 ps setup (typical-only model,
       used at all corners, so the timing of paths through a macro is an
       estimate)

A port budget counts from the mean clock arrival at the registers of the port,
because both neighbors are timed with the block as one synchronous system.
Each top port sees a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the level
   * - top ``rx_lNN_data``, ``rx_lNN_valid``
     - ``rxclk_q(NN/4)``
     - input 350 ps
   * - top ``flit_data``, ``flit_valid``, ``flit_link``, ``flit_beat``,
       ``flit_cw_*``
     - ``core_clk``
     - output 400 ps
   * - top ``flit_ready``
     - ``core_clk``
     - input 400 ps
   * - top ``st_*``
     - ``core_clk``
     - output 450 ps
   * - top ``cfg_*``
     - ``core_clk``
     - input and output 500 ps
   * - quad ``rx_lN_data``, ``rx_lN_valid``
     - ``rx_clk``
     - input 380 ps (350 ps and the top's 2 um stub, budgeted at 30 ps)
   * - quad ``q2t_*``
     - ``core_clk``
     - output 700 ps (300 ps inside the quad)
   * - quad ``t2q_*``
     - ``core_clk``
     - input 700 ps (300 ps inside the quad)
   * - ``scan_in``, ``scan_out`` at both levels
     - shift clocks
     - input and output 4 ns of the 10 ns period

The 700 ps that the top has on a quad port covers the longest crossbar path
(about 430 um from an outer quad to the far end of the buffer) with its
selections. It is an estimate until the timing run of the top.

Spare cells
-----------

Each level carries spare cells of about 2.5% of its cell area, in mixed
groups on a grid with at most 28 um between groups, so that every point of
the level's placement area is within 20 um of a group (28 / sqrt 2 = 19.8 um).
A group is placed at the nearest free site where its grid point falls on a
macro. The spare flops are scan flops on a running clock, stitched into the
chains of their domain, and their data inputs are tied low.

.. list-table::
   :header-rows: 1

   * - level
     - cell area (estimate)
     - group
     - group area
     - groups and grid
     - spare area
   * - quad
     - 3,740 um2
     - 2 scan flops on ``rx_clk``, 2 on ``core_clk``, 2 NAND2, 2 NOR2, 2 INV,
       AOI21, OAI21, AND2, XOR2
     - 2.14 um2
     - 44, in 11 columns of 13.6 um and 4 rows of 15 um
     - 94 um2 (2.5%)
   * - top
     - 4,400 um2
     - 2 scan flops on ``core_clk`` and the same 10 gates
     - 1.41 um2
     - 78, in 26 columns of 25 um and 3 rows of 22.7 um over the strip
     - 110 um2 (2.5%)

The quad grid puts about 11 groups in each lane column, so the read logic of
each lane has a group within 10 um. The group count is set again from the cell
area of the first synthesis.

B1 provisions
-------------

B1 changes only metal and via layers from V0 up. No instance is added, moved
or resized, every device and local-interconnect layer matches A0 (the layer
XOR is empty), and each change uses at most 30 spare gates. The ECO is a
script on the routed A0 database and is tried there before the A0 freeze.
Change 1 is applied once the PHY's SRIS ppm figure confirms the new threshold.

.. list-table::
   :header-rows: 1

   * - change
     - function
     - spare gates
     - what A0 provides
   * - 1, all quads
     - each lane sets ``q2t_fill_high`` above 24 words instead of 32, and no
       ordered-set word is removed in the cycle ``t2q_release`` arrives
     - about 5 per lane (the new compare and the release gate), about 20 per
       quad
     - the 7 fill bits of each lane and the ``t2q_release`` register output
       kept as nets beside a spare group, and the slack reserve below
   * - 2, top
     - a sticky flag, set when a link's flit lock drops while its L0 flag
       (``LINK_CFG`` bit 8+k) is set, read as ``EVENTS`` bit 8 and cleared
       by that read
     - about 9 and one spare flop
     - the L0 flags, a registered lock-loss pulse per link, and ``EVENTS`` bit
       8 read from a tie cell with its decoded read strobe

Change 1 sits on the read-pointer-to-address path, where a spare gate and a
detour of some tens of um cannot be paid for by resizing. A0 therefore keeps
at least 120 ps of setup slack at the slow corner on these paths, in all four
lanes of each quad:

- every path that ends at the D pin of a lane's read-address flop and starts
  at the read pointer, the synchronized write pointer, the tag array, or the
  ``t2q_release`` or ``t2q_skip_en`` register
- every path that ends at the D pin of a lane's ``q2t_fill_high`` flag and
  starts at the read pointer or the synchronized write pointer

The A0 constraints hold the reserve as a tighter maximum delay on these paths,
with its reason written beside it, and a report of the project lists their
slack in every A0 run. That report runs from the first routed database.

Change 2 keeps the reset of the sticky flop in its data path, because spare
flops have no reset pin. The ``EVENTS`` read keeps its rule that an event in
the same cycle as the read stays set for the next read. B1 brings the matching
change to the interface specification, where ``EVENTS`` bit 8 is now reserved.

Figures and where they are measured
-----------------------------------

No figure below has been measured. Each is derived in this plan and marked
with the run that will measure it.

.. list-table::
   :header-rows: 1

   * - figure
     - plan value
     - measured by
   * - cells
     - top about 19,000, quad about 22,000 (estimate)
     - first synthesis, cell count by unit in runs/
   * - flops
     - top about 10,330, quad about 1,860 and 620 (estimate)
     - first synthesis, and the scan shift simulation for the chains
   * - quad utilization
     - 52%
     - placement, held by the floorplan check in CI
   * - wires across the strip's centre
     - 742 of 1,896 tracks (estimate)
     - top global route congestion map in runs/
   * - strip density beside the buffer
     - 56% south band, 32% north band (estimate)
     - strip density map at the top's placement in runs/
   * - latency at x16, x8, x4
     - 15, 17, 21 cycles, 16, 18, 22 at -300 ppm
     - bench run test=latency
   * - throughput
     - 128 bytes per cycle in all bifurcations
     - bench run test=workload and bench run test=throughput
   * - timing through the macros
     - closes with the typical-only model (estimate)
     - sign-off timing of each level
   * - static IR drop
     - at most 1.0% in a quad and 2.0% in the top
     - IR check of each level's sign-off run
   * - spare area
     - 2.5% at each level (estimate)
     - first placement of each level, recorded in runs/
   * - B1 slack reserve
     - at least 120 ps on the reserved paths
     - reserved-path report in every A0 run, from the first routed database
