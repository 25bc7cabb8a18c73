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
C0 is a later full-layer stepping with B1's function and less power
(section Revision C0).

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells at synthesis
     - macros
     - routing layers
   * - top
     - ``margay_rxa``
     - 1
     - 36,494
     - 16 ``fakeregfile_64x64`` (flit buffer)
     - signals on M1 to M7, supply grid on M1, M2 and M5 to M9
   * - quad partition
     - ``rxa_quad``
     - ``u_quad0`` to ``u_quad3``
     - 16,882 each
     - 4 ``fakeregfile_64x64`` (lane FIFOs)
     - signals on M1 to M6, supply grid on M1, M2, M5 and M6

The cell counts come from the synthesis of the top at 16:19 and from the
synthesis of the quad at ``HUNT_OFFSETS`` 64 on the RTL of 16:55
(runs/synthesis-first.rst). Every time in this plan is of 2026-12-20 and names
a flow run, listed in the run table of runs/ or in the record cited with it.
A figure without a run is derived here and is called an estimate, and so is
every figure that rests on the timing or power model of the register file,
because that model has a typical corner only. The last section lists the
measured figures against their targets.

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
``HUNT_OFFSETS`` bit offsets (N). The marker is a constant, so each comparison
is a 64-input AND of true or inverted window bits, and a lane holds 2N of
them. Their results are registered, and the lock logic uses them in the next
cycle. With N below 64 the hunter stays on one group of N offsets for
``marker_interval`` words and then moves to the next group, which covers all
64 offsets within 64/N marker intervals.

N sets the area of the quad, and the design uses N = 64. Every offset is then
compared in every cycle (128 comparators a lane), and the first marker at any
offset starts qualification. The value was chosen because it brings the quad
nearest its budget of about 22,000 cells. With the final synthesis settings on
the RTL of 16:55 the quad took the counts below (runs/synthesis-first.rst), so
no value reaches the budget and 64 comes closest. The larger N also raises the
receive flops to 2,460, which sets the number of scan chains (see Scan).

.. list-table::
   :header-rows: 1

   * - ``HUNT_OFFSETS``
     - cells
     - area (um2, macros included)
     - flops
   * - 8
     - 12,976
     - 2,491.6
     - 2,576
   * - 16
     - 13,397
     - 2,533.4
     - 2,632
   * - 32
     - 14,507
     - 2,634.4
     - 2,752
   * - 64
     - 16,882
     - 2,873.0
     - 3,004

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
classifier's EIEOS match, and the hunter keeps comparing every offset to find
a competing alignment. A lane without lock writes nothing.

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

A flop remembers whether the previous aligned word ended an ordered set, and
a second one whether it was an EIEOS or a training set of the group that
follows it. The type of the last ordered set is kept for ``q2t_os_type``.

A training set is recognised by two bytes, so about one data word in 32,768
(two patterns of 16 bits) matches one. The ``os`` tag takes such a match only
inside a training group, which the second flop tracks. A data word that
matches is therefore written as data: it makes no boundary behind it, a first
flit word that matches keeps its own ``boundary`` tag, and the quad vote can't
remove it even when three lanes of a quad match at the same word. A lane in
discard, which parks on its own tag without the quad vote, parks only at the
first word of a flit. The type kept for ``q2t_os_type`` follows the two-byte
rule of the interface specification.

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

The wclk of each FIFO macro is gated by its write enable and its rclk by the
quad's read command, each through ``rxa_clock_gate`` with ``scan_en`` as the
test enable. The read clock follows the command alone, because the check of
the words present comes too late for the gate. A read that then underflows
only reloads the macro output, which ``q2t_valid`` marks invalid. The read data
of the macro holds while its clock is gated.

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
``t2q_flush``. After a flush the lane first discards the word at its head,
even when that word is a boundary, and then parks at the next boundary. A
lane parked on a full FIFO would otherwise stay on the same word and time out
again. Discarding two words per cycle drains a lane that held a backlog when
it was flushed, so it parks with a small fill and the park timeout does not
fire again.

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

While ``t2q_skip_en`` is set, a lane must hold two words for a read, because
the word behind the head may be taken in the same cycle.

Each lane sets ``q2t_fill_low`` when it holds 3 words or fewer and
``q2t_fill_high`` when it holds more than 32. The low mark is derived under
Deskew and read control. The high mark lies above the largest normal fill,
which is the release backlog of 4 words plus 16 words of lane skew, and leaves
room below the 64-word size.

``q2t_error`` is set for a lane when its FIFO overflowed, when a read found it
empty (underflow), or when its own tags disagreed with the quad vote at two
voted boundaries in a row. A read that finds any lane empty makes the whole
quad word invalid for that cycle, so no partial word reaches the top.

Byte gather and word flags
~~~~~~~~~~~~~~~~~~~~~~~~~~

The four words read in one cycle are interleaved into ``q2t_data`` so that
byte 4i+k is lane k's byte i, or lane 3-k's when ``t2q_reverse`` is set. The
32-bit groups of this word (bytes 4i to 4i+3, chunk i) are the units that the
top's crossbar moves. The gathered word is loaded into the edge register in
every cycle, because the macro outputs hold between reads and ``q2t_valid``
tells which words count.

``q2t_valid``, ``q2t_skip`` and ``q2t_boundary`` are registered straight from
the read decision, in the cycle in which the macros are read. They therefore
lead the word that they describe by one cycle, as the interface specification
states (Partition ports). The top uses that cycle to make its decisions on the
word before the word arrives.

Top
---

Crossbar
~~~~~~~~

The crossbar places the four quad words into a 1024-bit row image in
buffer-macro order and loads it into the crossbar register. The placement
depends on the bifurcation (x16, x8 + x8, x8 + x4 + x4, x4 + x4 + x8 or four
x4) and on the reversal of each link (``LINK_CFG``). A row holds 32 chunks.
Row chunk c of a link comes from the quad and chunk below, with h counted from
the link's first quad.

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
the first bytes of every row. An x4 link is reversed inside its quad, so only
links 0 and 2 reverse in the crossbar.

Each 32-bit chunk of the crossbar register picks one of five sources (x4, x8,
x8 reversed, x16 and x16 reversed) with a one-hot select per 32-byte region.
The selects come from a register decoded from ``LINK_CFG``, so no decoding
stands in front of the crossbar. The
crossbar places the words of one cycle. The staging puts the words of x8 and
x4 links at their row positions.

Buffer macro j holds row bytes 8j to 8j+7. The even macros stand in the west
half of the buffer and the odd ones in the east half, each half in index
order from west to east. At x16 macro j takes byte j div 2 of every lane of
quads 0 and 1 when j is even and of quads 2 and 3 when j is odd, so an x16
link without reversal sends nothing across the strip's centre. Reversal and
the narrower widths do cross, and the count is derived under Floorplan.

The longest crossbar paths run from an outer quad to the far end of the
buffer, up to about 450 um (an estimate from the floorplan), and are given a
full cycle from the quad-edge register to the crossbar register.

Deskew and read control
~~~~~~~~~~~~~~~~~~~~~~~

The link control has one state machine per link. The active links and their
quads follow from the registered link shape, and a link's ID is the index of
its first quad. Each quad's four lane flags are reduced before the link
combines its quads. The freshness of the flags, the hold-off after a hold and
the mask of live quads come from registers, which shortens each decision
across the strip.

A link that is down sends ``t2q_flush`` to its quads for one cycle and waits.
When every lane of the link is parked and locked and none of its quads is in
reset, it sends ``t2q_release`` and goes to stream, and ``st_flit_lock`` rises.
If a parked lane reports ``q2t_fill_high`` first (the park timeout), the link
is flushed again. A lane times out only if it parked at 32 words or fewer and
then filled past the mark while it waited. A lane that parks above the mark
still holds the backlog of an earlier flush and would otherwise time out at
every park. With the 16 words of skew that the interface specification
allows, the earliest lane holds about 20 words when the last one parks, well
below the timeout.

The release decision is registered as ``t2q_release`` in the top and
registered once more in each quad. All quads see the same number of stages,
so all lanes of the link start reading on the same ``core_clk`` edge. The loop
from a lane's parked flag to its first read is 3 cycles (``q2t_parked``,
``t2q_release`` in the top, the release register in the quad).

In stream, the read command (``t2q_read``) is high unless the link control
holds. It holds for one cycle when a lane of the link reports
``q2t_fill_low`` and no earlier hold or release is in flight. A hold or a
release reaches the fill flags three cycles later (the quad's command
register, the read pointer, the flag register), and the flags of those cycles
were computed before it acted. Counting them again would stretch one hold to
4 cycles and leave the FIFOs above their release backlog.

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

The link control registers the word controls of each link (a valid bit and
the word's index within the flit) at the edge at which the quad word arrives
at the top. The flit path makes its staging, write-port and slot decisions
while the word passes to the crossbar register, and registers them beside the
data at the edge at which the crossbar register loads. The cycle after that
only moves words.

The link is flushed for any of the causes in the Flush section of the
interface specification. A flush sends ``t2q_flush`` to the link's quads,
clears the link's staging and row count, frees the slot of its unfinished
flit, pulses ``st_flush``, counts in ``LINK_COUNT``\ k and puts the link down.
Flits that were complete and queued still leave. A changed ``LINK_CFG`` and
a newly set soft reset reach the link control as registered pulses from the
configuration registers. While a link is not up, a parked lane above 32 words
flushes the link without a count, to keep stale words out of the FIFOs.

Two settling times after a flush need care. The parked flags are ignored for
3 cycles, because the quads clear them two cycles after the command. The lane
errors of a link that is not streaming are ignored for 24 cycles, because an
overflow report crosses a handshake from the receive clock and can trail the
flush by about 20 cycles.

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

The staging holds 4,864 data flops. Links 1 to 3 have a full row register.
Links 2 and 3 add a half row at the positions of row words 0 and 1 at x4 (word
0 at x8) for the chunks that arrive while a row waits, and move them into the
row register on the edge the waiting row is written. Link 0 never waits, so it
holds the positions of the first three x4 words only, and its last quarter is
always written from the crossbar register. The four stages took 4,874 flops at
the synthesis of 16:19 (runs/synthesis-first.rst).

The write data of each macro's 64 bits is a one-hot AND-OR of eight inputs
(the four quarters of the crossbar register at the macro's offset and the
staged quarter of each link), seven where link 0 has no staged quarter. The
picks are registered beside each macro in the decision cycle, so the write
cycle has only the AND-OR in front of the macro.

Flit buffer
~~~~~~~~~~~

The 16 macros form one 1,024-bit row per address, and a flit takes two
addresses, so the buffer holds 32 flits in slots 0 to 31 (rows 2s and 2s+1).
Each port moves one whole row per cycle. Each macro has its own pair of clock
gates, on wclk and on rclk, enabled by the row write and the row read and
placed beside it.

A flit is admitted at its first word against a count of slots not yet
promised, and it takes the lowest free slot when its row 0 is written. If no
slot is left at admission, the whole flit is discarded. None of its rows is
written, ``st_drop`` pulses, the link's drop count and ``EVENTS`` bit 4+k are
set, and the link keeps flit lock and takes its next flit normally. The buffer
never holds back the lanes.

A flit is queued for output only when its last bytes have arrived, that is
when its row 1 completes. Up to four flits finish in one cycle and enter the
queue in link order, so flits leave in order of completion and by link ID
within a cycle. The slot is freed one cycle after the flit's second beat is
taken, and a flush frees the slot of the link's unfinished flit.

Reassembly
~~~~~~~~~~

Output byte i of beat k is flit byte S[128k+i] in codeword order (interface
specification, Flit output). Beat 0 takes 85 bytes from row 0 and 43 from row
1, and beat 1 takes 43 from row 0 and 85 from row 1, so both rows are needed
for each beat. Two registers stand in front of the output register. R0 holds
row 0 of a flit. R1 takes the whole of beat 1 (128 bytes) from R0 and row 1 on
the same edge as beat 0 enters the output register, so R0 is free for the next
flit at once. R0 and R1 hold 2,048 flops. The read data of the macros is valid
in the cycle after the read.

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
     - beat 0 (R0 and read data), R1 (beat 1 of F)
   * - c+3
     - row 1 of F+1
     - row 0 of F+1
     - beat 1 (R1), R0

One row is read per beat, which sustains 128 bytes per cycle.

When no complete flit waits in the queue, R0 follows the buffer's write data,
so row 0 of a flit enters R0 on the edge it is written, at any width. In the
cycle in which row 1 is written, beat 0 is formed from R0 and the write data
and enters the output register, and R1 takes beat 1 on the same edge. Row 1 is
written to the buffer as well, so the write schedule does not depend on the
output.

The codeword order S is the same for all links and widths, so the bytes are
placed by fixed wiring. ``flit_link``, ``flit_beat``, ``flit_cw_start`` and
``flit_cw_end`` are registered with each beat.

``flit_ready`` arrives 400 ps into the cycle, so it only holds the output
register and, through registered copies, pops the queue and frees the slot.
Reads are planned as if ``flit_ready`` were high. The queue pops one cycle
after the output takes a first beat and shows the entries behind the pending
pop until then. A row read too early in a stalled cycle is read again.

Configuration
~~~~~~~~~~~~~

The parser takes packets on ``cfg_in_*`` and answers reads on ``cfg_out_*``
as the interface specification describes (Configuration packets, Registers).
It takes one word per cycle, except that after a one-word read header it
takes none until that read's response has left, or for one cycle if the read
is malformed. A malformed packet, or one cut by a reset, is dropped whole.

A write to ``LINK_CFG`` that changes the bifurcation or a reversal flushes
every link. ``SOFT_RESET`` drives ``t2q_soft_reset`` of each quad.
``RX_CFG`` and ``POLARITY`` drive the quads' static settings. A quad loads
them only as its receive domain leaves reset, so you change them while the
quad is held in ``SOFT_RESET``, and the new values apply when the bit is
cleared.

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
edge at which it ends, with the synchronizer at its worst phase.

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
   * - ``t2q_release`` register in the top
     - 1
     - 9
   * - release register in the quad
     - 1
     - 10
   * - SRAM read at the read pointer (word flags registered)
     - 1
     - 11
   * - gather and quad-edge register (word controls registered in the top)
     - 1
     - 12
   * - crossbar register (decisions registered)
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
be paid for elsewhere. The bench run ``test=latency`` measures at bit offsets
from 1 to 63 after 50 SKP ordered sets, at 0, +300 and -300 ppm, and finds 15,
17 and 21 cycles at x16, x8 and x4, which is the schedule above. The worst of
21 cycles is recorded with the RTL of the flow run of 18:28
(runs/timing-rtl.rst).

At -300 ppm a hold inserts one cycle without data about every 3,333 cycles.
The one-held-cycle accounting keeps it to a single cycle and the mark of 3
keeps the backlog at its release value. A flit whose words straddle a hold
therefore takes one cycle more, which gives 16, 18 and 22 cycles. The x4
figure uses its last cycle of margin. These three figures are derived. A
latency phase of the bench measures 40 flits, a few hundred cycles, so it
rarely meets a hold.

If the boundary word of a link took only 2 cycles through its synchronizer,
the backlog starts one word lower and the first hold raises it to the value
in the table, so no flit exceeds it. Ordered-set words lie between flits and
do not stretch a flit.

At +300 ppm the fill rises by one word about every 3,333 cycles until a lane
holds more than 32 words and ordered-set words are removed early (see Deskew
and read control). Each word above the release backlog adds one cycle of
latency, up to 30 cycles above the low-water mark of 3 words. That elastic
fill is buffer occupancy, and the interface specification excludes it from
the bound of 22 cycles, as it does the skew wait.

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
     - each core domain leaves reset two edges of its clock after ``rst_n``
       rises, each receive domain two of its edges after its quad's core
       side, and the core side of each FIFO waits for its receive domain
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
the quad's ``t2q_soft_reset`` register, whose output, ANDed with ``rst_n``
and the quad's core reset, drives the asynchronous input of the receive
domain's reset synchronizer. Its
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

The quad's core reset holds the receive synchronizer too, so a receive domain
leaves reset only after its quad's core side, and every core register that a
receive domain reads (the settings bundle, the read pointer and the overflow
acknowledge) holds its reset value by then. This matters for a ``rst_n``
pulse that holds no ``core_clk`` edge. The top's ``RX_CFG`` and ``POLARITY``
take their reset values on the first core edge after the pulse, and the
quad's settings bundle takes them on the second, which the quad's core reset
still covers, while a receive edge can fall between the end of the pulse and
the first core edge.

The Gray write pointer jumps to 0 when the receive side clears, which can
change several bits at once. The core side ignores the synchronized pointer
while it is in reset, and the pointer has been at 0 for at least two
``rx_clk`` edges before the release reaches ``core_clk``, so the first value
it takes is 0.

In ``shift`` and capture, ``scan_mode`` passes the ``rst_n`` pin to every
functional reset in place of the synchronizer outputs (``rxa_reset_sync``).
The bypass is written as an OR of the synchronizer output with ``scan_mode``
and ``rst_n``. Written as a multiplexer, it was mapped glitch-free with a
consensus term that gave ``rst_n`` a functional path to the flops, which case
analysis on ``scan_mode`` cannot remove. The two forms agree, because the
synchronizer output is low whenever ``rst_n`` is low.

The quad's timing view carries no arcs on ``rst_n``, because in functional
mode the pin only clears the reset synchronizers. The top bounds its own
path from ``rst_n`` to the quads' pins at 800 ps, and the quad's constraints
bound its path from the pin to its synchronizers at 1.0 ns (143 ps in the
routed quad at the slow corner). The quads' ``rst_n`` pins hang on a buffer
of their own, fixed beside the ``rst_n`` pin, so the long branch across the
strip does not load the top's synchronizer and the port gates beside the pin.

The flit stream's ``flit_valid`` is gated by a second core reset synchronizer
that stands beside the north pins, because the path from the first one at the
west end to the flit pins is longer than the 600 ps that the output budget
leaves. The two synchronizers can release one cycle apart, which does no
harm, because the output register holds no flit for many cycles after a
reset.

In scan shift, ``rst_n`` is a test input like the scan ports. The tester
moves it only between shifts, so the shift constraints give it an input
delay of 2 ns against ``core_clk`` and no crossing entry.

Clock-domain crossings
----------------------

All crossings are inside the quads, between ``rx_clk`` and ``core_clk``. The
top and the quad ports are on ``core_clk`` only. The paths of the Gray
pointers, of the synchronized bits, of the held words and of the asynchronous
inputs are held to 1.0 ns, which is the specification's limit for them.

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
   * - soft reset and the quad's core reset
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

The bundle loads only while the quad's core side is in reset or soft reset,
and both hold the receive reset synchronizer, which releases the receive
domain at least one receive edge after the bundle's last load. The receive
copy loads only while its domain is in reset, so it ends on the settled
bundle. An assertion in the settings module checks that the receive copy
equals its core source whenever the receive domain runs.

Scan
----

The design has full scan. A chain holds at most 250 flops and stays in one
clock domain, so no lockup latch is needed. In ``shift`` every clock runs at
10 ns (100 MHz) from its own pin and ``scan_en`` is 1. The flops of the nine
reset synchronizers are the only non-scan flops, and ``scan_mode`` bypasses
them. The test enable of the clock gates is ``scan_en``, so the gates are
open during shift. The spare flops are clocked and in the chains.

Each quad has 16 chains, twelve on ``rx_clk`` and four on ``core_clk``. The
2,460 receive flops at ``HUNT_OFFSETS`` 64 would need chains of 274 flops in
nine chains, so the receive side takes twelve of about 205, which leaves
about a fifth of each chain for spare flops and later repair. The top has 44
chains on ``core_clk``. Its 108 scan ports carry chains 0 to 43 of the top and
chains 44 + 16q to 59 + 16q of quad q, in the order that the interface
specification gives. The flow stitches the chains by placement, and each
chain ends near the scan ports at the west end, because its last flop drives
the scan output in functional mode too.

.. list-table::
   :header-rows: 1

   * - level and clock
     - chains
     - scan flops at placement (17:52)
     - longest chain at 17:52
     - chain lengths, final quad of 19:14
   * - quad, ``rx_clk``
     - 0 to 11
     - 2,460
     - 205
     - 205 to 208
   * - quad, ``core_clk``
     - 12 to 15
     - 540
     - 135
     - 132 to 142
   * - top, ``core_clk``
     - 0 to 43
     - 9,587
     - 218
     -

The counts at 17:52 are those of runs/placement.rst, before the spares, and
the final quad lengths, spares included, are those of ``make own-scan-shift``
(runs/own-checks.rst). The top's flops are the crossbar register (1,024), the
staging (4,864), R0 and R1 (2,048), the output register (1,034) and the
control. The RTL of 18:28 completed R1 and registered the decisions of the
write cycle, which brings the top to about 10,200 flops (an estimate from the
RTL, before synthesis). With the spare flops the top's chains then hold about
235 flops each.

Floorplan
---------

Outline and partitions
~~~~~~~~~~~~~~~~~~~~~~

The outline is 588.8 x 130.4 um (4.5:1), with its long edges against the PHY
row and the link layer. The four quads stand in lane order on a band of rows
along the south edge of the core, so each lane pin of the top sits straight
under its quad's pin, with the lane's port buffer and hold delay between them.
The strip above the quads is 70 um high.

.. list-table::
   :header-rows: 1

   * - object
     - x (um)
     - y (um)
     - notes
   * - lane band
     - 1.08 to 587.72
     - 1.08 to 6.48
     - 20 rows, of which the 12 below the quads' halo hold cells
   * - ``u_quad0`` to ``u_quad3``
     - 21.08, 160.16, 299.24, 438.32, each 129.36 wide
     - 6.48 to 57.24
     - 9.72 um channels between them and 20 um of core at both ends
   * - strip
     - 1.08 to 587.72
     - 59.24 to 129.32
     - above the quads' 2 um halo
   * - flit buffer
     - 107.50 to 481.26
     - 80.15 to 108.15
     - 16 macros in 8 back-to-back pairs, centred in the strip
   * - configuration region
     - 1.08 to 61.08
     - 59.24 to 129.32
     - configuration registers and the core reset synchronizer

The width is four quads, three channels, the two ends and the core margins
(4 x 129.36 + 3 x 9.72 + 2 x 20 + 2 x 1.08 = 588.8 um). The channel and end
widths come from global routes of the top (runs/top-strip.rst). With the
quads at 122.16 um, a die of 526.8 um with 8 um channels overflowed by 3,196
tracks, and one of 560.8 um with 10 um channels and 20 um at each end by 643.
The channels are too narrow for rows once the 2 um halos are cut out, so they
carry wires only. The height is the lane band, the quad, its halo, the strip
and the margins (1.08 + 5.4 + 50.76 + 2 + 70.08 + 1.08 = 130.4 um). The
strip's height is derived under Wires across the strip's centre.

The lane band exists because the quads' views ask for about 50 ps of hold
delay at their lane pins at the fast corner. The quad counts its lane budget
from the mean arrival of ``rx_clk`` at its registers, 89 ps behind its pin at
the fast corner and 158 ps at the slow one, while the top's budget counts from
the pin itself, since the top has no register of its own on the receive
clocks. Each lane therefore needs a port
buffer and two or three hold cells in the top, 1,040 lanes in all (some 4,000
cells, about 900 um2), which the band's 12 rows hold at about 30% density.
With the quads on the core's edge, as first placed, the top had no row for
them and its lane inputs missed hold by 66 ps (runs/top-route.rst).

The configuration region holds the configuration unit and the core reset
synchronizer beside their pins, because the synchronizer's clear gates the
handshakes as ``rst_n`` falls. The rest of the strip is left to the
timing-driven placer, and ``runs/margay_rxa-place.png`` shows its density.
The top's placement has 53% utilization with the quads counted (17:52,
runs/placement.rst).

Quad
~~~~

A quad is 129.36 x 50.76 um at 52% utilization, with a 1.08 um core margin
around a core of 127.2 x 48.6 um (180 rows). The outline is sized from the
synthesis at ``HUNT_OFFSETS`` 64 and the first placement.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells at synthesis (16,882 cells, 3,004 flops)
     - 1,956
   * - scan flops in place of plain flops (0.073 um2 each)
     - 219
   * - taps and end caps
     - 54
   * - tie cells and repair buffers (first placement)
     - 66
   * - four FIFO macros (8.36 x 28 um)
     - 917
   * - total
     - 3,212
   * - core at 52%
     - 6,177

The placement of 17:52 reached 52.3% (runs/placement.rst), and the clock tree
and repairs raise it to 55% in the final quad of 18:50 (runs/quad-route.rst).

Each lane owns a column 31.8 um wide. Its FIFO macro stands upright at the
east side of the column, 8 um below the core's north edge, flipped (MX) so
that its pins face west toward the lane's logic and the read-data end of its
pin edge faces north. The column keeps about 19 um of rows beside the macro
and 12.6 um below it. The receive logic sits south, near the lane pins, and
the read logic, the byte gather and the ``q2t_`` registers sit north.
``runs/rxa_quad-place.png`` shows the placed quad.

Buffer arrangement
~~~~~~~~~~~~~~~~~~

The 16 buffer macros stand upright in 8 pairs placed back to back, with 30 um
pin channels between the pairs and at both ends, and 60 um between the two
halves. The west macro of a pair is flipped MX and the east one R180, so the
pins of each face its channel and both have their read-data end north. From
west to east the pairs hold macros (0, 2), (4, 6), (8, 10) and (12, 14) in
the west half and (1, 3), (5, 7), (9, 11) and (13, 15) in the east half.
The buffer is centred vertically in the strip, which leaves 21 um of rows
above and below it.

The arrangement came from global routes of the top (runs/top-strip.rst). With
the macros in index order every pair needed words from both ends of the strip,
and the route of 16:25 overflowed by 23,002 tracks. Splitting the even and odd
macros, with each quad word leaving its quad in bit order, cut this to 4,248
at 16:28, and spreading the pairs with 30 um channels cut it to 2,055 at
16:31. The rest stood in one column at the first east pair, where
the wires between the halves cross the buffer band on M6 alone, and the 60 um
middle channel cut it to 453 tracks (17:31).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - level and edge
     - pins
     - placement
   * - top, south (M5)
     - ``rx_l00_*`` to ``rx_l15_*``, ``rxclk_q0`` to ``rxclk_q3``
     - each lane pin straight under its quad's pin, each receive clock under
       its quad's ``rx_clk`` pin
   * - top, north (M5)
     - ``flit_*``, ``st_*``
     - ``flit_data`` at a 0.24 um pitch over 246 um at the middle, in
       the order below, with ``flit_ready``, ``flit_valid``, ``flit_link``,
       ``flit_beat`` and ``flit_cw_*`` in 5 um at its centre. The status of
       lanes 0 to 7 and links 0 and 1 stands west of the stream, that of
       lanes 8 to 15 and links 2 and 3 east of it.
   * - top, west (M4)
     - ``cfg_*``, ``core_clk``, ``rst_n``, ``scan_en``, ``scan_mode``,
       ``scan_in``, ``scan_out``
     - the quads' chains beside the quads, the rest beside the strip
   * - quad, south (M5)
     - lane pins, ``rx_clk``
     - each lane's data and valid across its column in lane order,
       ``rx_clk`` in the middle
   * - quad, north (M5)
     - ``q2t_*``, ``t2q_*``, ``core_clk``
     - ``q2t_data`` bits 0 to 127 in the west half and 128 to 255 in the east
       half in bit order, so that each 32-bit chunk leaves together, the
       flags and commands between them, ``core_clk`` in the middle
   * - quad, west (M4)
     - ``rst_n``, ``scan_en``, ``scan_mode``, scan pins
     - spread along the edge

Output byte i of ``flit_data`` carries flit byte S[i] in beat 0 and S[128+i]
in beat 1. Its pins stand at the mean position of the two macros that hold
these sources, which shortens the codeword permutation above the buffer. The
stream is kept within 246 um because ``flit_ready`` holds every output
register in its cycle. Spread over the whole buffer (404 um), it missed by
164 ps in the placements of runs/top-strip.rst.

Wires across the strip's centre
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Over the quads the top has only M7, which is vertical, so every east-west wire
of the top runs in the strip. The wires that cross its centre set its height.
The counts below are derived for the arrangement as built.

.. list-table::
   :header-rows: 1

   * - wires
     - count
     - derivation
   * - crossbar
     - 1,024
     - 16 chunks of 32 bits each way, with the selection of each chunk beside
       its macros
   * - reassembly
     - 176
     - 22 output bytes whose two sources lie in different halves
   * - configuration, status, scan, clock and reset
     - about 170
     - settings, commands and scan ports of quads 2 and 3, the top's chains
       that serve the east half, the status of lanes 8 to 15 and the clock,
       reset and scan enables (estimate)
   * - total
     - about 1,370
     -

An x16 link without reversal uses none of the crossbar wires, an x16 link with
reversal uses all of them, and a row of an x8 or x4 link uses half. With the
``flit_data`` pins in index order the reassembly would need 130 sources
(1,040 wires) across instead of 22.

The strip is 70 um high. A cut through the middle channel meets M4 and M6 over
the full height, and ASAP7's pitches of 48 and 64 nm give 20.8 and 15.6 tracks
per um. M2 is left to the cells. That is 2,548 tracks, of which the crossings
take 54%. A cut through a macro pair loses M4 over the 28 um macro and its
halos and keeps 1,882 tracks. The first east pair sees nearly every crossing,
because the wires to the east macros pass it and most wires from quads 2 and
3 to the west macros start east of it, so the crossings take about 73% of
its tracks. The global routes find their tightest area at that pair.

These counts are estimates. The global route, which holds back a quarter of
each layer's tracks for detailed routing, decides the height. Eight more
microns of strip (133 um outline) removed only a fifth of the overflow in
runs/top-strip.rst, so the strip stays at 70 um. The route of 17:52
overflowed by 1,073 tracks (runs/top-groute.rst) and that of 18:28 by 135
(runs/timing-rtl.rst). Against the reduced track count, the flow's global
route of the routed top still counts about 2,400 tracks of overflow along the
buffer pairs, each on an edge with free tracks, and detailed routing finishes
with no marker. ``make own-strip-congestion`` therefore routes the placed top
again with every track of each layer and fails on any overflow there; the
routed top of the release run has none (runs/own-checks.rst).

Power grid and IR drop
----------------------

The quads route signals on M1 to M6. Their grid has M1 and M2 rails under the
cell rows, M5 straps (0.12 um wide at a 4.8 um pitch) and M6 straps (0.288 um
at 5.4 um). The M6 straps are the quads' supply pins. Over each FIFO macro the
M5 straps run at half that pitch, four of VDD and three of VSS, and join the
macro's eighteen M4 supply bars of each net. With only the core's one or two
straps of a net over a macro, the current ran along the 0.096 um bars and the
quad dropped 1.32%, over its share (runs/signoff-first.rst).

The top routes signals on M1 to M7. Over the strip it repeats the rails and
the M5 and M6 straps of the quads, and joins the M4 bars of the buffer macros
to its M5 straps. M7 straps (0.544 um at 12.8 um) cross the whole die, so
they run over the quads and reach the quads' M6 pins through V6. M8 and M9
straps form the grid proper. They are 2.0 um wide, the widest the layers
allow, and one of each net stands every 6.0 um, because wires of 1.0 um and
wider need 1.0 um of spacing. The V6 and V8 arrays are cut at pitches of
0.078 and 0.114 um, which keeps them at the spacing of the rule deck.

Static IR drop may be at most 3% per rail from the bumps to any cell. The drop
inside a quad adds to the drop in the top above it, so the limit is shared
between the levels. A quad may drop 1.0% from its M6 pins to its cells, and the
top 2.0% from the bumps to the quads' pins and to the strip's cells. The top
takes the larger share because it carries the current of the whole block over
the longer distances. The IR check of each level's sign-off run measures the
drop with the activity of the workload run.

Each macro counts at the specification's 1.5 mW (about 2.1 mA at 0.7 V). The
kit's register file view also carries placeholder power tables of 1.345 pJ a
clock edge and 129 uW of leakage, which sign-off would add to the 1.5 mW: a
FIFO macro, clocked on both ports every cycle, then counted 6.9 mW, and the
four quads drew 36.1 mW each, 27.4 mW of it in their macros. The view that the
sign-off runs read is therefore the kit's without its power groups. Make
builds it with ``scripts/macro_power_view.py``, and its timing is unchanged.

Supply contract
~~~~~~~~~~~~~~~

The block's supply pins are its M9 straps, VDD and VSS, which run the full
height of the block and alternate, one of each net every 6.0 um. The first
VDD strap is centred 1.0 um inside the core's west edge (x = 2.08 um), and
each VSS strap is centred 3.0 um east of a VDD strap.

On the switch die the block sits in the core, under the die's flip-chip
array of supply bumps, and the kit's metal stack ends at M9, so the chip feeds
the block straight from the bumps. The analysis takes supply bumps with 16 um
pads in a square array at a 40 um pitch, VDD and VSS alternating in both
directions, as is usual for core supply bumps. Each pad joins, through the pad
layer, every M9 strap of its own net that runs under it, at points 2 um apart
along each strap. ``scripts/bump_sources.py`` writes these feed points into
the top's sign-off settings.

The nine instances of the block sit at different offsets to the bump array,
so the block must meet its share at any alignment. The analysis was run with
the array shifted by 0 and 20 um (half the pitch) in x and in y. A shift of
40 um exchanges the nets, so with both nets these four runs cover every
alignment on a 20 um grid. Sign-off runs at the worst of them
(runs/supply-grid.rst).

The analysis draws each quad's current at the quad's centre, from the M6
pin under it. The M7 straps over the quads therefore stand at half the
strip's pitch, one of each net every 6.4 um, so that both nets have a strap
within 1.6 um of that point (runs/supply-grid.rst).

With the M7 straps at 12.8 um over the quads, the worst alignment read 1.94%
on VSS and 1.23% on VDD. At 6.4 um the four alignments read 1.19 to 1.23% on
VSS and 1.05 to 1.12% on VDD, the worst being VSS with the array shifted
20 um in x, which is the sign-off alignment. There the block draws 130.5 mW
in the workload run at TT (185.8 mA a net), and each bump carries 6.2 mA on
average and 20.1 mA at most.

Clocks and timing
-----------------

Clock trees
~~~~~~~~~~~

``core_clk`` enters on the west edge. The top's tree has two parts. A trunk
of three BUFx16f repeaters, at most 110 um apart, runs from the pin down to
the first rows above the quads and along them to the middle of the quads'
pins. The strip's register tree grows from the trunk's end. From the same
point a binary tree of equal branches (a BUFx16f root, a BUFx16f for each
pair of quads, and a BUFx12f tap above each quad's pin) takes the clock to
the quads' ``core_clk`` pins at the middle of their north edges. The quads'
registers lag their pins by the insertion delay of their views (130 ps at SS,
71 ps at FF), so the stage compares both sides at the slow corner and puts
BUFx6f delay buffers ahead of whichever side is early. The registers on both
sides of each top-quad port then work on the same edge, and the release
reaches the 16 FIFOs on one edge.

Each quad builds its own trees from its ``core_clk`` and ``rx_clk`` pins, and
their insertion delays are part of its timing views. Each ``rxclk_qN`` pin
sits on the south edge below its quad's ``rx_clk`` pin and enters the quad
directly. The top has no register on a receive clock.

Clock gates sit on both clocks of each FIFO macro (8 per quad) and of each
buffer macro (32 in the top), all through ``rxa_clock_gate``. A macro clock
pin takes 25 fF, more than an ICGx1 gate drives within the slew limit, and a
gate left where the tree builder puts it clocks its macro far behind the
registers. The clock tree stage therefore handles the macro clocks in four
steps, in this order:

- It takes the macro clock pins off their gates before the tree is built, so
  that each gate is a leaf of the register tree.
- After the tree, it moves each gate beside its macro's clock pin and puts a
  BUFx12f between the gate and the pin.
- It moves each gate up the register tree to the net whose arrival puts its
  macro nearest the registers' mean, taking no clock from farther than 80 um.
- It reads the constraints again with the tree built, so that the port
  budgets count from the registers' mean.

The 80 um reach is needed because a reach of 60 um left one read gate on a
lower branch, and its macro came out 54 ps late after routing
(runs/clock-tree.rst).

.. list-table::
   :header-rows: 1

   * - clock figure
     - result
     - run
   * - quad FIFO read clocks against the registers' mean, SS
     - +5 to +10 ps
     - final quad of 18:50, runs/clock-tree.rst
   * - quad FIFO write clocks against the registers' mean, SS
     - -17 to +33 ps
     - final quad of 18:50, runs/clock-tree.rst
   * - quad skew, ``core_clk`` and ``rx_clk``, SS and FF
     - 7.9 and 6.9 ps, 9.4 and 10.7 ps
     - final quad of 18:50, runs/quad-route.rst
   * - top, quads' registers against the strip's mean, SS
     - -3.6 to -4.6 ps
     - clock tree stage on the placement of 17:52, runs/clock-tree.rst
   * - top, strip register skew, SS and FF
     - 36 and 42 ps
     - clock tree stage on the placement of 17:52, runs/clock-tree.rst
   * - top, buffer macros against the strip's mean, SS
     - -8 to +13 ps
     - clock tree stage on the placement of 17:52, runs/clock-tree.rst

Timing targets
~~~~~~~~~~~~~~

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
     - 1.0 ns on Gray pointers, synchronized bits, held words and
       asynchronous inputs
   * - macro arcs
     - 218 ps from rclk to read data, 50 ps setup and 50 ps hold, from the
       typical-only model at all corners with a further 10% derate each way,
       so the timing of paths through a macro is an estimate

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
   * - top ``rst_n`` to the quads' ``rst_n`` pins
     -
     - 800 ps inside the top, 1.0 ns inside the quad
   * - quad ``rx_lN_data``, ``rx_lN_valid``
     - ``rx_clk``
     - input 400 ps (the top's 350 ps and 50 ps for the stub through the top)
   * - quad ``q2t_*``
     - ``core_clk``
     - output 650 ps (350 ps inside the quad)
   * - quad ``t2q_*``
     - ``core_clk``
     - input 600 ps (400 ps inside the quad)
   * - ``scan_in``, ``scan_out`` in ``func``
     - clock of the chain
     - top 100 ps, quad 650 ps
   * - ``scan_in``, ``scan_out`` in ``shift``
     - clock of the chain
     - top 2 ns, quad 3 ns (the top's 2 ns and the wire along the strip), of
       the 10 ns period

The top has 650 ps of each quad-port path for its wires and the crossbar
selection, which covers the longest crossbar path of about 450 um. The top's
timing after its global route still misses on long control nets (see the last
section).

Spare cells
-----------

Each level carries spare cells of at least 2.5% of its final cell area, in
groups spread so that every point of its rows lies within 20 um of a group. A
group holds a tie cell, one scan flop (SDFHx1) on each clock of its level with
its data input tied low, and sets of twelve gates. A set has two each of
INVx1, NAND2xp5 and NOR2xp33, and one each of AOI21xp5, OAI21xp5, AND2x2,
OR2x2, XOR2xp5 and BUFx2. The top's groups cover the strip only, since each
quad holds spares of its own.

The spare stage runs after placement. It lays a grid of at most 26 um over the
core, keeps the points that have rows within half a pitch, and moves a point
that falls on a macro to its nearer side, past the halo. It then gives every
group as many sets as 2.5% of the placed cell area allows. Each spare flop
joins the scan chain of its clock after the nearest chained flop. The spare
gates and their ties are kept from repair, while the flops stay free so that
the clock tree can reach them.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - grid (um)
     - sets a group
     - spare area
     - farthest point of the rows
     - run
   * - quad
     - 10
     - 25.4 x 24.3
     - 6
     - 58.5 um2, 2.59% of the placed cells, 2.42% of the final cells
     - 19.1 um
     - final quad of 18:50 (runs/quad-route.rst) and of 19:14
       (runs/own-checks.rst)
   * - top
     - 73
     - at most 26
     -
     - 2.62% of the cells at the clock tree stage
     - 18.2 um
     - clock tree database of 18:58 (runs/own-checks.rst)

The clock tree and the repairs add about 7% to the quad's cell area after the
spares are placed. Groups sized at 2.5% of the placed area therefore end
below the specification's 2.5% of the final area, and they need about 2.7% of
the placed area to hold it. A spare flop whose chained flop drives the next
scan input through a repair buffer or inverter ends on a dead branch off the
chain (one in the final quad of 19:14, 19 of 73 at the top's clock tree stage
of 18:58). The spare stage has to follow the chain through buffers and
inverters to the net of the next scan input.

A quad group offers 72 gates, and the B1 changes below take 17 in the quad
and 11 and one flop in the top (B1 respin below).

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
     - 4 per lane and one for the release term, 17 in all (planned about
       20)
     - the 7 fill bits of each lane and the quad's release register output,
       kept as named nets, and the slack reserve below
   * - 2, top
     - a sticky flag, set when a link's flit lock drops while its L0 flag
       (``LINK_CFG`` bit 8+k) is set, read as ``EVENTS`` bit 8 and cleared
       by that read
     - 11 and one spare flop (planned about 9)
     - the L0 flags, a registered lock-loss pulse per link kept through
       synthesis, and ``EVENTS`` bit 8 read from a kept tie cell with its
       decoded read strobe

Change 1 sits on the read-pointer-to-address path, where a spare gate and a
detour of some tens of um cannot be paid for by resizing. A0 therefore keeps
at least 120 ps of setup slack at the slow corner on these paths, in all four
lanes of each quad:

- every path that ends at the D pin of a lane's read-address flop and starts
  at the read pointer, the synchronized write pointer, the tag array, or the
  release or skip-enable register
- every path that ends at the D pin of a lane's ``q2t_fill_high`` flag and
  starts at the read pointer or the synchronized write pointer

The lanes share one read decision, so each lane's flops are checked against
the registers of all four lanes. The flow holds the reserve in every setup
repair of the quad. While the repair runs, the read-address flops and the
fill flags carry 170 ps of extra setup uncertainty, so it aims 50 ps past the
reserve on their paths, and every stage reports the read-address slack. With
an aim of 20 ps, routing took up to 27 ps of it on two fill-high flags.
``make own-b1-reserve`` checks both groups of paths on the final quad.

Change 2 keeps the reset of the sticky flop in its data path, because spare
flops have no reset pin. The ``EVENTS`` read keeps its rule that an event in
the same cycle as the read stays set for the next read. The top's flow checks
at every stage that the tie cell of ``EVENTS`` bit 8 is still in place. B1
brings the matching change to the interface specification, where ``EVENTS``
bit 8 is now reserved.

B1 respin
---------

B1 is built by a scripted ECO on the routed A0 databases of the quad and the
top. The script connects spare cells near each change and routes the changed
nets on metal and vias only. The quad is changed once, so all four instances
take the change. The RTL of B1 is A0's with one patch applied to a copy, and
``make b1-source`` builds that copy. The ECO netlist of each level must be
equivalent to it, and both levels go through the whole sign-off again.

The first change moves the fill flag of each lane from more than 32 words to
more than 24 and keeps the early removal of an ordered-set word out of the
release read. The compare is rebuilt from the kept fill bits. The release
term gates the quad's skip decision once, ahead of its fan-out to the four
lanes, so that every lane of a link keeps the same word. The second change
adds the sticky flag in ``EVENTS`` bit 8. It takes the kept lock-loss pulses
and L0 flags, and one spare flop holds it. The flop's output replaces the tie
cell at the input of the read logic of bit 8, so the read path takes no gate.

Each change is a script of its own on the routed database
(``flow/rxa_quad/b1_eco.tcl`` and ``flow/margay_rxa/b1_eco.tcl``). It finds
A0's cells by their register names and checks their kinds, takes the free
spare of each kind nearest to the pins it joins, moves pins from net to net,
and records every spare it takes and every net it touches in
``reports/b1.eco.txt`` of the level's B1 build. ``flow/lib/metal_eco.tcl``
then routes the touched nets again and writes the B1 database, netlist,
parasitics and views, and ``scripts/eco_gates.py`` counts the spares of each
change against the limit of 30.

.. list-table::
   :header-rows: 1

   * - change
     - function
     - spare cells
     - count
   * - 1, quad
     - fill compare of each lane, f6 or f5 or (f4 and f3 and (f2 or f1 or
       f0)), on the kept fill bits. The AO32 that drives the flag in A0 keeps
       its reset term and takes f4 and f3, f2 or f1 or f0, and f6 or f5 on its
       other pins.
     - per lane one AND2 and three OR2
     - 16
   * -
     - release term: the AOI21 that forms the skip decision from the
       inverted skip enable is anded with the inverted release register, and
       its load moves to the new net
     - one AND2
     - 1
   * - 2, top
     - loss in L0 of any link, from the inverted lock-loss pulses and the L0
       registers' inverted outputs
     - six NOR2 and one NAND2
     - 7
   * -
     - flag held until a read and cleared in reset (the reset term of the
       events register), read in bit 8 in place of the tie
     - one spare flop, two INV, one AOI21, one NOR2
     - 5

The spare flop of change 2 holds the flag itself, and an inverter gives it
from the flop's inverted output to the read logic and the hold term.

Change 1 lies on the paths that keep the 120 ps reserve. It took 50.4 ps of
it: the worst read-address path went from 292.0 to 241.6 ps of slack. In the
release 1.0 run the B1 quad signed off with +128.7 ps of setup and +9.8 ps of
hold, and the B1 top with +18.2 ps and +12.8 ps (A0: +20.1 and +12.8), the
same drop of 1.23% and power of 130.0 mW, and base layers, placement, pins
and outline equal to A0's (runs/release-1.0.rst, runs/b1-eco.rst).

The changes leave 2.58% of the cell area in free spares in each level. In
the top, change 2 takes the only spare flop of group 31, so a point of the
rows near it lies 25.8 um from a group with a free flop, over A0's 20 um.
A further respin there takes a flop from farther away.

The A0 testbench passes all eleven runs on the B1 RTL. The lock and errors
runs count a few more flushes, because the park timeout follows the same fill
flag and now fires above 24 words. A twelfth run, ``respin``, is added to
the testbench for the new behaviour.

Revision C0
-----------

C0 is a full-layer stepping that does what B1 does, cycle for cycle at every
port in functional mode, and draws less power in the workload. The chip sees
it as it sees A0: the outline, the pins and their order, the supply contract,
the clocks, the port budgets and the scan ports stay. Software can't tell C0
from B1, because the ID register and the reserved bits are those of B1 (see
the interface specification, section Revision B1). The switch's own stepping
identifier tells the two apart.

C0's RTL is B1's with the patch ``eco/c0-rtl.patch``, and ``make c0-source``
builds it into ``build/c0/source`` with B1's bench. ``make c0`` lays out both
levels from synthesis, with the flow of A0 and the settings of
``flow/rxa_quad/c0.tcl`` and ``flow/margay_rxa/c0.tcl``, into ``build/c0``.
Its sign-off configurations are ``signoff/rxa_quad_c0.toml`` and
``signoff/margay_rxa_c0.toml``, whose locked limits add a workload power of at
most 117.0 mW for the whole block, 10% under the 130.0 mW of release 1.0.

Power changes
~~~~~~~~~~~~~

Each change holds a register that the workload loads with a value it already
holds, or with nothing that is read. Every changed register keeps its name and
takes the same value as in B1 in every cycle, so the RTL changes are clock
gates in front of registers and nothing else. The shares are those of release 1.0's
sign-off (runs/power-recovery.rst).

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - gate
     - share attacked in release 1.0
   * - row staging
     - the staging words of each link, 64 bits each (4,864 flops)
     - one gate a word, on its load (76 gates)
     - 10.8 mW of the top, 6.0 mW of it in the flops' clock pins. At x16
       no staging word is ever loaded.
   * - reassembly
     - R0 (1,024 flops)
     - one gate, open when R0 reads a row or follows the write data
     - 3.1 mW of flops in R0 and R1
   * - reassembly
     - R1 (1,024 flops)
     - one gate, closed while the second beat is out
     -
   * - lane front end
     - the hunter's marker and complement matches, 128 a lane
     - one gate for eight offsets, open while a match of theirs is seen or
       held (8 gates a lane)
     - 0.62 mW a quad in flops that hold zeros in L0 data
   * - FIFO write side
     - the tag array, 2 x 64 flops a lane
     - one gate for eight entries, open on a write to one of them (8 gates
       a lane)
     - 1.56 mW a quad, 0.61 mW of it in the tag flops
   * - clock tree, top
     - the trees behind the new gates
     - built before the register tree, which then balances each gate's own
       delay
     -

A gate with a single enable for a whole register, rather than one for each
64-bit word, serves R0 and R1 better: with 32 small gated trees the top's
cells drew 2.2 mW more at the clock tree stage than with two large ones. The
hunter keeps comparing all 64 offsets in every cycle, because a locked lane
keeps searching for a competing alignment, and ``HUNT_OFFSETS`` stays 64. Only
the matches' registers stand still while they hold zeros.

Ideas that were judged and dropped are listed with their figures in
runs/power-recovery.rst.

.. list-table:: C0 in the release 1.1 run (runs/release-1.1.rst)
   :header-rows: 1

   * - figure
     - A0
     - C0
   * - workload power of the block (estimate)
     - 130.0 mW
     - 115.1 mW
   * - top's own cells
     - 46.2 mW
     - 36.6 mW
   * - each quad's cells
     - 9.0 mW
     - 7.6 mW
   * - setup at SS, quad and top
     - +128.6 ps, +20.1 ps
     - +99.1 ps, +35.0 ps
   * - hold at FF, quad and top
     - +9.5 ps, +12.8 ps
     - +9.1 ps, +10.1 ps
   * - static IR drop, quad and top (estimates)
     - 0.78%, 1.23%
     - 0.76%, 1.11%
   * - respin reserve, worst lane
     - 292.0 ps
     - 218.9 ps

Quad area
~~~~~~~~~

The quad's outline is frozen at 129.36 x 50.76 um. Its core is 127.17 x 48.6
um (6,180.5 um2), and the four register files take 936.3 um2 of it. The
floorplan check accepts a placed utilization of 52% within 2 points, so the
cells beside the macros must take between 0.50 x 6,180.5 - 936.3 = 2,153.9
um2 and 0.54 x 6,180.5 - 936.3 = 2,401.2 um2. A0 placed about 2,285 um2
(52.1%). C0 adds 64 clock gates and their enables to each quad and places
52.0%. Every quad idea was judged against this window at placement.

Spares
~~~~~~

C0 keeps A0's spare grid and gives every group two scan flops of each clock
in place of one, and correspondingly fewer gate sets, so that the share stays
about 2.5%. A metal-only change of C0 can then take any one spare flop and
leave every point of the rows within 20 um of a group with free gates and a
free flop of that clock, which B1 could not do in the top (section B1 respin).
The extra flops join the scan chains of their clocks, which stay within 250
flops and within the same scan ports: the top's 44 chains hold 10,425 flops
and the quad's 16 hold 3,037.

Verification
~~~~~~~~~~~~

C0 runs B1's bench, all twelve runs. The bench alone can't see every
difference (no run puts a marker at another offset into L0 data), so C0 is
also compared with B1 directly:

- the equivalence checker proves C0's RTL, synthesized, equal to C0's own
  RTL and to B1's, with the new clock gates read as enables
  (``make c0-equiv``). The registers are not paired by name, because the
  checker counts the latch in each gate as a register that B1 lacks, so the
  proof shows that every power-up of C0 acts as some power-up of B1 at every
  port;
- the lockstep bench (``make c0-lockstep``) runs B1's and C0's RTL side by
  side on every locked run and on runs of its own, and compares every output
  in every core cycle except the don't-care values named in the interface
  specification (section Revision C0). Its own runs relock a lane at a new
  offset, put a marker at another offset into L0 data at lock counts 1 and 4,
  drop flit lock in L0, run at +300 and -300 ppm, reset each domain alone in
  traffic, and soft-reset a quad with its receive clock stopped. Two more
  (``parkfull`` and ``dissent``) flush a lane parked with its FIFO nearly
  full and let one lane of a quad dissent from the ordered-set vote, which
  the sign-off's surviving mutants showed that no run reached
  (runs/mutants-c0.rst).

Derivative N0
-------------

N0 is Margay-RXA for a second switch die, whose PHY row gives each x16 port
640.0 um (16 lanes at a 40.0 um lane pitch) and whose link layer leaves a
strip 128.0 um high. It is C0 in that outline: the same sources, bench,
function, clocks, modes, port names and budgets, supply contract and targets,
with both levels laid out anew. A0, B1 and C0 stay buildable as released, and
N0 is built beside them.

``make n0`` lays out both levels into ``build/n0`` from C0's own source
files (the B1 RTL with ``eco/c0-rtl.patch``), with the flow of C0 and the
settings of ``flow/rxa_quad/n0.tcl`` and ``flow/margay_rxa/n0.tcl`` on top.
No stage is added: every register of C0 is placed anew, the crossbar's stage
at the strip's centre included, because one more cycle would take x4 at -300
ppm to 23 cycles. N0's synthesized netlists are therefore C0's, byte for
byte, and C0's proof against B1 and its lockstep bench hold for N0 as they
stand. Its sign-off configurations are ``signoff/rxa_quad_n0.toml`` and
``signoff/margay_rxa_n0.toml``. Their locked limits add a quad die area of at
most 6,600 um2 and a top of 639.9 to 640.0 um by at most 128.0 um, and keep
C0's power goal of 117.0 mW.

.. list-table::
   :header-rows: 1

   * - item
     - C0
     - N0
   * - top outline
     - 588.8 x 130.4 um (4.5:1)
     - 640.0 x 128.0 um (5.0:1)
   * - quad outline
     - 129.36 x 50.76 um
     - 150.0 x 43.74 um (6,561 um2)
   * - quad core
     - 127.2 x 48.6 um, 180 rows
     - 147.84 x 41.58 um, 154 rows
   * - quad pitch and channels
     - 139.08 um, 9.72 um
     - 159.984 um, 9.984 um
   * - strip above the quads
     - 70.1 um high, 586.6 um long
     - 74.7 um high, 637.8 um long
   * - lane pins of the top
     - under their quad's columns
     - each lane within its 40 um slot of the PHY row
   * - pins
     - A0's positions
     - A0's edges and order (frozen ``ports`` and ``pin_order``), new positions

Quad outline
~~~~~~~~~~~~

Four quads and three channels of at most 10 um must fit the top's core of
637.84 um. A pitch of 160 um makes every quad face its own four lane slots
alike, so that one hardened block serves all four places. Blocks are placed
on a 0.048 um grid, and the nearest pitch on it is 159.984 um, so the quads
are 150.0 um wide with 9.984 um channels, quad 0 starts 5.04 um from the
die's west edge and quad 3 ends 5.0 um from its east edge. Each quad then
stands 0.016 um further west of its slots than the one before, which the
1 um margin of the pin ranges below absorbs.

The height follows from C0's cells at the same utilization. C0's core is
6,180.5 um2. A core of 147.84 um by 154 rows of 0.27 um (41.58 um) gives
6,147.2 um2, and with the 1.08 um margin the die is 150.0 x 43.74 um, or
6,561 um2 against the goal of 6,600 um2. Each lane owns a column of 36.96 um
with its FIFO macro (8.36 x 28 um) upright at the column's east side, flipped
MX so that its pins face west toward the lane's logic and its read data north
toward the gather. The macro's top stands 5.4 um below the core's north edge,
which leaves 3.4 um of full rows north of its halo for the gather and 6.2 um
south of it for the receive logic, and 24.6 um of rows beside each macro
(26.6 um west of lane 0's). The macros stand at x = 29.67, 66.62, 103.57 and
140.52 um.

The four register files take 936.3 um2 of the core, so a placed utilization
of 52% within 2 points holds the cells beside them between
0.50 x 6,147.2 - 936.3 = 2,137.3 um2 and 0.54 x 6,147.2 - 936.3 =
2,383.2 um2. Every quad idea is judged against this window at placement, as
in C0 (section Quad area).

Lane slots
~~~~~~~~~~

Lane i's slot of the PHY row spans x = 40i to 40(i+1) um of the top. In quad
coordinates, lane k of quad q faces x = 40k - 5.04 + 0.016q to 40 um beyond.
Its column and its slot do not line up at the quad's ends, so each lane's
data and valid pins are spread over the overlap of the two, 1 um inside each.
That is 2.08 to 33.96 um for lane 0, 39.03 to 73.96 um for lane 1, 75.98 to
110.93 um for lane 2 and 115.96 to 147.88 um for lane 3, 65 pins in 31.9 to
35.0 um. ``rx_clk`` stays at the quad's middle (x = 75.0 um), which lies in
the quad's four slots. The top's lane pins stand straight under the quads'
pins, so each is a short stub in its slot, and the floorplan check holds every
``rx_lNN_data`` and ``rx_lNN_valid`` pin inside its slot and each
``rxclk_qN`` inside its quad's four slots (item ``lane_slots``).

Strip
~~~~~

The quads stand on A0's lane band of 5.4 um, so the strip runs from 52.22 um
(the quads' halo) to the core's north edge at 126.92 um, 74.7 um high and
637.84 um long. The buffer keeps A0's plan: 8 back-to-back pairs with 30 um
pin channels and 60 um at the middle, even macros in the west half and odd
ones in the east half, 433.8 um in all, centred in the strip (the first
macro at x = 133.1 um). ``pin_order`` keeps A0's ``flit_data`` order, which
was chosen for this macro order, and another order would multiply the
reassembly's crossings (130 bytes instead of 22). The configuration region
keeps its 60 um at the west end. The core's ends shrink from A0's 20 um to
3.96 um (west) and 3.92 um (east) beside the quads, where A0 held no logic
of note, and the strip above them is 51 um longer than A0's at the ends, so
the buffer has 102 um of rows at each end against 77 um in A0.

The lane band holds each lane's port buffer and the hold cells that the
quads' views ask for at their lane pins, under the quads, across the whole
core as in A0, and its 20 rows leave 12 after the quads' halo. Its density
is set by the lane pins, which are the same 1,044, so it is A0's. The
channels between the quads keep their rows, 5.9 um long with a tap at each
end. A0's flow drops row pieces under 14 um, which in N0 left no row beside
the quads, and the sign-off's placement check needs a row at every height of
the core.

The crossings of the strip's centre are those of A0 (section Wires across
the strip's centre), since the macro order, the byte-to-macro map and the
``flit_data`` order are A0's: about 1,370 wires. The taller strip gives a
cut through the middle channel 74.7 um of M4 and M6, 2,719 tracks (A0 2,548),
and a cut through a buffer pair loses M4 over the macro and its halos and
keeps 42.7 x 20.8 + 74.7 x 15.6 = 2,053 tracks (A0 1,882), so the crossings
take about 67% of the first east pair's tracks against 73% in A0. Each
floorplan idea is judged at global routing with the strip congestion check,
before any detailed routing (runs/n0-floorplan.rst).

The quads' centres lie 240 um from the strip's centre against 208.6 um in
C0, so the paths from the outer quads to the crossbar register at the
centre grow by about 31 um each, and quad 3's scan pins stand 47 um further
from the west edge. Both are read at placement and after routing in
runs/n0-floorplan.rst.

Every quad's word goes to the crossbar at the strip's centre, so the longer
pitch lengthens the wires that carry the quads' data in every cycle. In the
first N0 layouts their repeaters drew 10.1 mW against 7.5 mW in C0, and the
whole block about 118.3 mW in the workload (117.38 mW in release 1.2's first
run) against the goal of 117.0 mW. Three layout ideas against it gained
nothing. The router's log then showed the cause: its setup repair before
detailed routing resizes every cell on the paths it works on, so the top's
global route stage sized 4,880 cells up and the quad's word repeaters went
from BUFx5 to BUFx12f. N0 therefore repairs setup at the top's global route
and routed repair stages with the fewest cells (``setup_repair_few_cells``),
and builds the quad's clock trees to 70 ps edges at the registers
(``clock_sink_slew``), which needs fewer and smaller tree buffers. The
release 1.2 run of commit 0ed7c78 read 115.66 mW for the block, within the
goal, with the repeaters from the quads to the crossbar at 9.18 mW
(runs/n0-floorplan.rst, Power after release 1.2).

Clock
~~~~~

In C0 the quads' branch was balanced against the strip at the tree stage, on
placement estimates, and arrived 40 to 52 ps after the strip's mean once
routed (16 to 21 ps in A0). The long branch to the quads took M4 on one side
and M6 on the other, and detours that the estimates do not see, and the
global route stage's repairs move the strip's registers. N0 therefore routes
the clock trees' upper nets (trunk and quad branch) on M6 and M7 only, and
balances the quads against the strip a second time on the wires of the
global route stage's last route, after its repairs, then routes once more
(``balance_after_route``). The clock report of each stage gives the quads'
offset. It ended within 15 ps of the strip's mean in two of the N0 layouts
of runs/n0-floorplan.rst, but in release 1.2's first layout the west and
east halves of the branch came out 45 ps apart (quads 0 and 1 at -42 and
-35 ps, quads 2 and 3 at +8 and +7 ps), because the balance moves all four
quads together. A repeater halfway along each half of the branch
(``quad_branch_repeater``) keeps the halves alike. A balance of each half by
delay buffers, set from the global route's estimate, disagreed with the
extracted wires and was dropped. In the release 1.2 run of commit 0ed7c78
the quads stand 4.1 to 15.6 ps before the strip's mean at SS: nearer to it
than A0's 15.9 to 20.5 ps after it, but before it rather than after.

Supply and spares
~~~~~~~~~~~~~~~~~

The supply contract is C0's over the new outline: M9 straps of 2.0 um at a
6.0 um pitch, the first VDD strap 1.0 um inside the core's west edge, fed by
the 40 um bump array at the worst of the four alignments (section Supply
contract), which for N0 is the array shifted 20 um in y (0.78% on VDD in
runs/n0-floorplan.rst). ``signoff/margay_rxa_n0.bumps.toml`` is written by
``scripts/bump_sources.py`` from N0's settings. Static IR stays within 1.0%
in a quad and 2.0% in the top. Spares, scan and the respin reserve are C0's:
about 2.5% of cell area in each level, a mixed group within 20 um of every
point with any one spare flop taken, the same scan ports with at most 250
flops a chain, and 120 ps at the slow corner on the read-address and
fill-high paths of every lane.

Measured figures
----------------

Each row gives the target, the measured figure and the run that made it. A
figure without a run is not measured yet. The release run is the release 1.0
run (runs/release-1.0.rst), whose A0 figures equal those of the release run
of commit 3ced7f0; B1's figures are in the section B1 respin above.

.. list-table::
   :header-rows: 1

   * - figure
     - target or derived value
     - measured
     - run
   * - cells
     - quad about 22,000
     - quad 16,851 logic cells at synthesis and 19,997 placed, top 37,523
       and 70,754 (104,927 at synthesis with four quads)
     - release run (runs/README.rst); first counts in
       runs/synthesis-first.rst
   * - flops
     - top about 10,200 in the RTL of 18:28 (estimate)
     - quad 3,001 and top 10,241 at synthesis
     - release run
   * - scan chains
     - at most 250 flops
     - longest 208 in the quad and 250 in the top with the spare flops,
       every flop on a chain
     - release run, floorplan check and ``make own-scan-shift``
       (runs/own-checks.rst)
   * - quad utilization
     - 52%
     - 52.1% placed, 55% final
     - release run
   * - SLVT share
     - at most 32%
     - quad 0.8% and top 5.9% of the final cells
     - ``make own-slvt-share`` in the release run (runs/own-checks.rst)
   * - quad timing, setup at SS and hold at FF
     - 0 ps or more
     - +128.6 ps and +9.5 ps
     - quad sign-off of the release run
   * - top timing, setup at SS and hold at FF
     - 0 ps or more
     - +20.1 ps and +12.8 ps in sign-off with the quads' views, +18.7 ps and
       +13.0 ps in flat timing
     - top sign-off of the release run, and ``make own-flat-timing``
   * - timing through the macros
     - closes with the typical-only model
     - part of the timing figures above, which are estimates on those paths
     -
   * - wires across the strip's centre
     - about 1,370 (estimate)
     - no overflow in a global route of the placed top at the full track
       count, and no router marker after detailed routing. The flow's route
       counts 2,460 tracks over its reduced capacity, all on edges with free
       tracks
     - release run, ``make own-strip-congestion`` (runs/own-checks.rst)
   * - latency at x16, x8, x4
     - at most 22 cycles, schedule 15, 17, 21, and 16, 18, 22 at -300 ppm
       (derived)
     - worst 21 cycles (x4 at +300 ppm). At 0 ppm 14, 16 and 20 cycles at
       x16, x8 and x4, after 68 to 76 SKP ordered sets
     - bench run ``test=latency`` on the frozen RTL
   * - throughput
     - 128 bytes per cycle in all bifurcations
     - 128 bytes per cycle
     - bench runs ``test=workload`` and ``test=throughput`` on the frozen
       RTL
   * - static IR drop
     - at most 1.0% in a quad and 2.0% in the top
     - quad 0.78%. Top 1.23% on VSS and 1.05% on VDD at the worst alignment
       of the bump array
     - sign-off of the release run (estimates, 1.5 mW a macro and the
       assumed bumps), runs/supply-grid.rst
   * - spare area
     - at least 2.5% of the final cells
     - quad 2.64%, top 2.59%, every point of the rows within 19.1 um (quad)
       and 18.4 um (top) of a group
     - ``make own-spare-cells`` in the release run (runs/own-checks.rst)
   * - B1 slack reserve
     - at least 120 ps on the reserved paths
     - 292.0 ps or more on every reserved path, fill-high flags included
     - ``make own-b1-reserve`` in the release run (runs/own-checks.rst)

Revision N1
-----------

N1 is N0 with one late functional change: the SKP removal threshold that B1
fixed at 24 words comes from a configuration register, ``SKIP_CFG`` at
``8'h0A`` (the interface specification, section Revision N1), because the
second die's PHY supplier has not yet given its SRIS figure. The change is
made as scripted ECO stages on N0's routed databases of both levels, with
N0's placement kept. N0 stays buildable and released as it is, and ``make
n1`` builds N1 from it into ``build/n1``.

.. list-table::
   :header-rows: 1

   * - item
     - N0
     - N1
   * - function
     - C0's, each lane's fill flag set above 24 words
     - C0's with ``SKIP_CFG``, reset 24, range 22 to 51
   * - quad ports
     - N0's
     - N0's and ``t2q_skip_threshold[5:0]``, six new pins on the north edge
       east of its last pin, so that no N0 pin changes its neighbour
   * - top ports, pins, pin order, outline
     - A0's ports and order in the 640.0 x 128.0 um outline
     - N0's
   * - layout
     - N0's flow
     - ECO stages on N0's routed databases before fillers, then fillers
   * - ECO size
     -
     - at most 1% of each level's placed cells added (200 in a quad, 767 in
       the top), no N0 cell moved
   * - targets
     - N0's locked limits and release 1.2's targets
     - the same, the 120 ps reserve on every lane's fill-high path included

Path of the threshold
~~~~~~~~~~~~~~~~~~~~~

``SKIP_CFG`` stands in the configuration unit (``u_cfg.u_regs``) with the
other registers, in the configuration region at the west end of the strip.
Its six bits go straight to the new pins of all four quads, as the receive
settings do, because every quad port is registered inside the quad. Each quad
loads its copy (``u_read.skip_threshold_q``) on every edge, beside its
``t2q_`` command registers, and each lane's fill compare reads the copy in
place of the constant. No timing exception is added: the path from the
register to each copy and the path from the copy to each lane's fill flag are
one-cycle paths of ``core_clk``.

The longest of them runs from the register to quad 3's pins, about 600 um of
strip. With the slow-corner figures of the port budgets (74 ps clock to
output, about 105 ps per 100 um of buffered M4, 30 ps setup and 30 ps of
register skew to the mean at each level) it needs about 74 + 630 + 30 + 60 =
794 ps of the 970 ps that the cycle leaves after the uncertainty. Inside the
quad, the compare of the 7-bit fill with the 6-bit copy adds about three gate
levels to the fill-high path, whose reserve of 120 ps at the slow corner
the own check ``b1-reserve`` holds, the new compare included.

ECO method
~~~~~~~~~~

No tool computes a functional patch, so each level's stage copies the fan-in
cones of the changed registers from the patched RTL's synthesized netlist
(``make n1-synth``) into N0's routed database before fillers
(``build/n0/LEVEL/eco.odb``). Register names match between the two netlists,
and the cones stop at registers, ports and the kept fill nets. Gates of N0
whose function the new cones replace are then dead and are removed, and each
is listed. The new cells are placed near their loads and legalized with every
N0 cell locked, the touched nets are routed again on any layer, and fillers
go in last, as in N0's final stage. The quad comes first, and the top is
changed on the N1 quad's views. The sign-off's equivalence check proves each
level's ECO netlist against the patched RTL resynthesized.

Every new flop takes an ungated ``core_clk`` leaf: in the quad the leaf of
the ``t2q_`` release and skip-enable registers, in the top one of the
configuration region. A copy behind a FIFO's clock gate would keep the old
threshold while its link is parked, so the stage traces each new flop's clock
back to ``core_clk`` and stops on a clock gate. The new flops are scan flops,
stitched into ``core_clk`` chains that have room near them, within the same
scan ports and at most 250 flops a chain.

Figures that judge it
~~~~~~~~~~~~~~~~~~~~~

Both N1 configurations (``signoff/rxa_quad_n1.toml`` and
``signoff/margay_rxa_n1.toml``) include N0's locked limits of their level,
with a ``[frozen]`` table against N0's routed database before fillers. The
quad's keeps ports, pins, pin order and outline with the six new pins as its
one exception, and the top's keeps all four. The frozen check gives the cells
added, removed, resized and moved and the nets rerouted, and the goals hold
the cells added to 1% and the cells moved to none. The project's floorplan
check holds every N0 pin of the quad to its N0 shape and place, in CI too.

Revision N2
-----------

N2 is N1 with two mends in the quad (the interface specification, section
Revision N2). The receive reset synchronizer takes the quad's core reset at
its asynchronous input beside ``rst_n`` and the soft reset (Resets), and each
lane's classifier tags a two-byte training-set match as an ordered set only
inside a training group (Classifier and tags). The top's RTL,
netlist and layout are N1's. ``make n2`` builds N2 from N1 into
``build/n2``.

.. list-table::
   :header-rows: 1

   * - item
     - N1
     - N2
   * - function
     - N0's with ``SKIP_CFG``
     - N1's, with the receive domains released after the quad's core side
       and the framing rule of the interface specification
   * - quad
     - ECO stage on N0's routed quad
     - the same ECO stage on N1's routed quad with its fillers taken out,
       N1's ports, pins, pin order and outline kept, no N1 cell moved
   * - top
     - ECO stage on N0's routed top
     - N1's routed top unchanged, with the N2 quad's views and GDS
   * - new flops
     - the threshold copies, on ``core_clk``
     - one training-group flag a lane, on that lane's ``rx_clk`` leaf,
       stitched into an ``rx_clk`` chain with room near it
   * - targets
     - N0's locked limits and release 1.2's targets
     - the same

N1's netlist holds each lane's ordered-set compares only merged into its
``os`` tag and type code, so the stage builds the compares that the new
tag logic needs again from the aligned word's flops. That is most of the
added cells, and the goal on cells added is 2% of the placed cells in place of
N1's 1%. The sign-off's equivalence check proves the ECO netlist against the
N2 RTL resynthesized. The top's final netlist and DEF are N1's files, which
the release hashes show.

Stepping C1
-----------

C1 is a stepping of the switch die that is C0 with N2's two quad mends (the
interface specification, section Revision N2 and stepping C1). Its RTL is
C0's sources with the N2 RTL patch, which changes only the lane's classifier
and the quad's reset control and applies to C0's sources as it does to N1's.
Its bench is C0's copy of the locked bench with the four runs of the two
faults. The top's RTL, netlist and layout are C0's. ``make c1`` builds C1
from C0 into ``build/c1``.

.. list-table::
   :header-rows: 1

   * - item
     - C0
     - C1
   * - function
     - B1's
     - C0's, with the receive domains released after the quad's core side
       and the framing rule of the interface specification
   * - quad
     - laid out from synthesis in A0's outline
     - N2's ECO stage and settings on C0's routed quad with its fillers taken
       out, C0's ports, pins, pin order and outline kept, no C0 cell moved
   * - top
     - laid out from synthesis
     - C0's routed top unchanged, with the C1 quad's views and GDS
   * - flops added by the change
     - none
     - one training-group flag a lane, on that lane's ``rx_clk`` leaf,
       stitched into an ``rx_clk`` chain with room near it
   * - targets
     - the specification's, 117.0 mW and the 120 ps respin reserve
     - the same

C0's quad keeps the names of every register that the change rebuilds, so the
ECO stage reads N2's settings, and its goals on cells added and moved are
N2's. The sign-off's equivalence check proves the ECO netlist against the C1
RTL resynthesized with C0's settings. The top's final netlist and DEF are
C0's files, which the release hashes show, and the top's frozen table still
holds A0's ports, pins, pin order and outline.
