Margay-RXA interface
====================

Margay-RXA receives sixteen 64-bit PIPE-style lanes from the PHY, finds each
lane's word boundary, removes lane-to-lane skew and clock difference, and
delivers whole 256-byte flits as a 1024-bit valid/ready stream in codeword
order. This page gives everything that can be seen at the top's ports and
registers. The numbers that a testbench needs are stated here once.

Top ports
---------

Every port except the clocks and ``rst_n`` is synchronous to the clock in the
last column. Lane ``NN`` (00 to 15) belongs to quad ``NN / 4`` and uses that
quad's receive clock.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - meaning
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 1.0 GHz
   * - ``rxclk_q0`` to ``rxclk_q3``
     - 1
     - in
     -
     - receive clock of quad 0 to 3, 1.0 GHz nominal, asynchronous
   * - ``rst_n``
     - 1
     - in
     -
     - reset of the whole block, asserted low asynchronously
   * - ``rx_lNN_data``
     - 64
     - in
     - ``rxclk_q(NN/4)``
     - receive word of lane NN, bit 0 first in time
   * - ``rx_lNN_valid``
     - 1
     - in
     - ``rxclk_q(NN/4)``
     - the word on ``rx_lNN_data`` is valid in this cycle
   * - ``flit_data``
     - 1024
     - out
     - ``core_clk``
     - one beat (half a flit) in codeword order
   * - ``flit_valid``
     - 1
     - out
     - ``core_clk``
     - a beat is offered
   * - ``flit_ready``
     - 1
     - in
     - ``core_clk``
     - the FEC decoder takes the beat
   * - ``flit_link``
     - 2
     - out
     - ``core_clk``
     - link ID of the flit (index of the link's first quad)
   * - ``flit_beat``
     - 1
     - out
     - ``core_clk``
     - 0 for the first beat of a flit, 1 for the second
   * - ``flit_cw_start``
     - 3
     - out
     - ``core_clk``
     - bit c is set when codeword c starts in this beat
   * - ``flit_cw_end``
     - 3
     - out
     - ``core_clk``
     - bit c is set when codeword c ends in this beat
   * - ``st_lane_lock``
     - 16
     - out
     - ``core_clk``
     - lane has word lock
   * - ``st_os_type``
     - 48
     - out
     - ``core_clk``
     - bits 3l+2 to 3l: type of the last ordered set seen on lane l
   * - ``st_link_up``
     - 4
     - out
     - ``core_clk``
     - bit k: every lane of link k has word lock and no quad of it is in
       reset, 0 for a link ID that the bifurcation lacks
   * - ``st_flit_lock``
     - 4
     - out
     - ``core_clk``
     - bit k: link k is released and holds flit lock, 0 for a link ID that
       the bifurcation lacks
   * - ``st_flush``
     - 4
     - out
     - ``core_clk``
     - bit k: one-cycle pulse when link k is flushed, 0 for a link ID that
       the bifurcation lacks
   * - ``st_drop``
     - 4
     - out
     - ``core_clk``
     - bit k: one-cycle pulse when a flit of link k is discarded, 0 for a
       link ID that the bifurcation lacks
   * - ``cfg_in_data``
     - 32
     - in
     - ``core_clk``
     - configuration packet word
   * - ``cfg_in_valid``
     - 1
     - in
     - ``core_clk``
     - a word is offered
   * - ``cfg_in_last``
     - 1
     - in
     - ``core_clk``
     - the word is the last of its packet
   * - ``cfg_in_ready``
     - 1
     - out
     - ``core_clk``
     - the word is taken
   * - ``cfg_out_data``
     - 32
     - out
     - ``core_clk``
     - response packet word
   * - ``cfg_out_valid``
     - 1
     - out
     - ``core_clk``
     - a response word is offered
   * - ``cfg_out_last``
     - 1
     - out
     - ``core_clk``
     - the word is the last of its packet
   * - ``cfg_out_ready``
     - 1
     - in
     - ``core_clk``
     - the link controller takes the word
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable (0 in functional mode)
   * - ``scan_mode``
     - 1
     - in
     -
     - test mode, selects ``rst_n`` in place of the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - 108
     - in, out
     - per chain
     - scan chains: 0 to 43 on ``core_clk`` in the top, 44 + 16q to 59 + 16q
       in quad q (the first twelve on ``rxclk_q(q)``, the last four on
       ``core_clk``)

A transfer on a valid/ready pair happens in a cycle where both are high at the
rising edge of ``core_clk``. An offered word (``flit_valid`` or
``cfg_out_valid`` high) stays unchanged until it is taken, except that a reset
withdraws it.

Ordered sets and lane framing
-----------------------------

The lane carries a serial stream cut into 64-bit words by the PHY at an
arbitrary bit position. Bit 0 of a word is first in time, and byte i is bits
8i+7 to 8i. A lane whose polarity is inverted delivers every bit
complemented.

Word lock searches the raw stream for the alignment marker (the EIEOS word of
this specification) or its complement. An aligned word at bit offset o is bits
o to o+63 of the 128-bit value {current raw word, previous raw word}. A
complement match means that the lane is inverted, and every later word is
complemented before use.

After alignment and polarity, a word is an ordered-set word if it equals one
of the values below, or, for training sets, if its bytes 0 and 1 both hold the
type symbol. Every other word is a data word.

.. list-table::
   :header-rows: 1

   * - ordered-set word
     - value or rule
     - ``st_os_type`` code
   * - SKP
     - ``64'h9999_9999_9999_9999``
     - 1
   * - SKP end
     - ``64'h7878_7878_7878_7878``
     - 1
   * - SDS (start of data stream)
     - ``64'hE1E1_E1E1_E1E1_E1E1``
     - 2
   * - EIEOS (alignment marker)
     - ``64'h00FF_0F0F_F0F0_00FF``
     - 3
   * - EIOS
     - ``64'h6666_6666_6666_6666``
     - 4
   * - TS1
     - bytes 0 and 1 are ``8'h2D``, bytes 2 to 7 are free
     - 5
   * - TS2
     - bytes 0 and 1 are ``8'h45``, bytes 2 to 7 are free
     - 6

Code 0 in ``st_os_type`` means that no ordered set has been seen since the
lane's receive domain left reset. The field follows the latest ordered set
that the lane saw, sampled into ``core_clk``, so a short sequence can be
skipped in the status.

The far end sends, on every lane of a link at the same word position:

- during training, repeated groups of one EIEOS and up to 255 training-set
  words, then an SDS, after which flits start;
- in L0, flits back to back, with a SKP ordered set between two flits at most
  every 64 flits: one to eight SKP words followed by one SKP end word.

The first data word after any ordered-set word is a flit boundary: it carries
the first bytes of a flit.

For flit framing, that is, for flit boundaries and for the ordered-set words
that are removed from a link's stream, a training-set word counts only inside
a training group, directly after an EIEOS or after another training-set word
of the group. Flit data can hold a word whose bytes 0 and 1 match a
training-set symbol. Such a word stays flit data: it is never removed, it
never makes the next word a boundary, and it is the boundary itself when it is
the first word of a flit. ``st_os_type`` still shows it as a training set.

Word lock
---------

The lane compares the marker and its complement at ``HUNT_OFFSETS`` (N, 64 in
this design) bit offsets per cycle. It looks at one group of N offsets for
``marker_interval`` words, then moves to the next group, so all 64 offsets are
covered within 64/N marker intervals. A match starts qualification at that
offset and polarity. Lock is declared when ``lock_count`` markers in a row are
seen at that offset and polarity with no more than ``marker_interval`` words
between them. A missed marker returns the lane to the search. A
``lock_count`` of 0 acts as 1, and a ``marker_interval`` of 0 acts as 256.

A locked lane keeps searching. If ``lock_count`` markers in a row arrive at
another offset or polarity, with none at the locked one in between, the lane
drops lock (``st_lane_lock`` falls), takes the new offset and polarity, and is
locked again. A polarity override (register ``POLARITY``) forces the lane's
polarity, and only the marker of that polarity then counts.

A locked lane writes every aligned word into its FIFO. A lane that has no
lock writes nothing.

Flit mapping
------------

A link is one, two or four whole quads (x4, x8 or x16), set by the
bifurcation. The link ID is the index of its first quad. Of the link's W
lanes, link lane j (0 to W-1) is physical lane ``4 * ID + j`` without
reversal and ``4 * ID + W - 1 - j`` with reversal.

Byte b (0 to 255) of a flit is sent on link lane ``b mod W`` as that lane's
byte ``floor(b / W)`` within the flit, and lane byte n is byte ``n mod 8`` of
the lane's data word ``floor(n / 8)``. A flit therefore takes 2 words a lane
at x16, 4 at x8 and 8 at x4, and the first word of a flit on each lane is a
flit boundary or follows the previous flit's last word.

Flit output
-----------

A flit leaves as two beats, beat 0 then beat 1, with no other beat between
them and ``flit_valid`` held high. Byte i (0 to 127) of beat k is
``flit_data[8i+7:8i]`` and carries flit byte ``S[128k + i]``, where S lists the
flit's bytes in codeword order: codeword 0 (bytes 0, 3, 6 up to 255, 86
bytes), then codeword 1 (bytes 1, 4 up to 253, 85 bytes), then codeword 2
(bytes 2, 5 up to 254, 85 bytes).

.. list-table::
   :header-rows: 1

   * - beat
     - ``flit_cw_start``
     - ``flit_cw_end``
   * - 0
     - ``3'b011``
     - ``3'b001``
   * - 1
     - ``3'b100``
     - ``3'b110``

Flits of one link leave in the order in which they arrived. Flits of
different links leave in the order in which their last bytes arrived, and
flits that complete in the same cycle leave in order of link ID.

Throughput and latency
----------------------

With ``flit_ready`` held high, the block delivers 128 bytes per core cycle in
every bifurcation while every link streams (one flit every 2 cycles at x16, 4
at x8 and 8 at x4 for each link).

Latency is counted from the rising ``core_clk`` edge at which byte 0 of a
flit is at its lane pin (the first edge at or after the lane's receive-clock
edge that samples its first bit) to the edge at which ``flit_valid`` and ``flit_ready``
are high with beat 0 of that flit. With ``flit_ready`` high, the buffer empty
and the lanes of the link without skew, it is at most 22 core cycles at every
width and at any bit offset, after any number of SKP ordered sets, when the
receive clock runs at the same rate as ``core_clk`` or up to 300 ppm slower.

When the receive clock runs faster, the lane FIFOs fill by one word in about
3,300 cycles until ordered-set words are removed above 32 words, so the
latency grows by the elastic fill above the low-water mark of 3 words (at most
30 cycles). That backlog is buffer occupancy and is excluded from the bound,
as is the skew wait.

Deskew and release
------------------

A link is down after reset, after any of its quads leaves a soft reset, and
after a flush. While down, each lane discards words from its FIFO until the
word at its head is a flit boundary and then holds it (parks). A flush first
discards the word at the head, so the lane parks at the next boundary after
it. When every lane of the link has parked, the link is released: all its
lanes start reading on the same ``core_clk`` edge, and ``st_flit_lock`` rises.
Lanes of one link may differ by up to 16 words of skew.

After release, the lanes of a link read together. A word that is an ordered
set word on at least three of a quad's four lanes counts as an ordered-set
word on all four (and a flit boundary likewise), so a bit error in one lane's
ordered set changes nothing. Ordered-set words carry no flit data: they are
removed, either in the same cycle as the next word is read (when a lane of
the link is more than 32 words full) or as a cycle without data.

Flush
-----

A link is flushed, ``st_flush`` pulses and the link's flush counter counts,
when any of these happens while ``st_link_up`` bit k is high (released or
waiting for release):

- flit lock is lost: a flit boundary falls inside a flit, or the quads of the
  link disagree on which words are ordered-set words or flit boundaries;
- a lane drops word lock, or a lane's own ordered-set tags disagree with its
  quad's vote at two flit boundaries in a row;
- a lane's FIFO overflows (the far end wrote a word that had no room);
- a lane's FIFO underflows (a read found it empty);
- a parked lane of a waiting link is more than 32 words full (park timeout);
- a quad of the link enters soft reset, or register ``LINK_CFG`` is written
  with bits 2:0 or 7:4 changed, including the reversal bit of a link that the
  bifurcation lacks (this flushes every link).

While it is low, ``st_flush`` does not pulse and nothing is counted.

A flush discards the link's unfinished flit. Flits that were complete before
the flush still leave. The link then goes down and is released again as
above.

Flit buffer
-----------

The buffer holds 32 flits. Space for a whole flit is taken when its first
bytes arrive. If the buffer is full at that moment, the whole flit is
discarded, ``st_drop`` pulses for its link, the link's drop counter counts,
and the link keeps flit lock. The flit buffer never stalls the lanes.

- When flits of several links take space in the same cycle and fewer slots
  are free than flits, the lower link IDs take them first.
- A flit whose first bytes are on their way to the buffer when its link is
  flushed is discarded. If the buffer is full when those bytes arrive, it
  also counts as a discarded flit (``st_drop`` up to 2 cycles after
  ``st_flush``, the drop count and ``EVENTS`` bit 4 + k).

Configuration packets
---------------------

A packet is one or two 32-bit words on ``cfg_in``. ``cfg_in_last`` marks the
last word. The header word holds the opcode in bits 31 to 28 and the register
address in bits 7 to 0. Bits 27 to 8 are ignored.

.. list-table::
   :header-rows: 1

   * - packet
     - words
     - response
   * - write (opcode 1)
     - header, data (last)
     - none
   * - read (opcode 2)
     - header (last)
     - header with opcode 3, bits 27 to 8 zero, and the same address, then
       data (last)

Any other packet is malformed: an unknown opcode, a write of one word or more
than two, a read of more than one word, an address not in the map, or a write
of a reserved bifurcation. A malformed packet is taken to its last word and
has no effect except that ``CFG_ERRORS`` counts it. Packets are handled in
order, so a read that follows a write returns the written value. After a
one-word read header, ``cfg_in_ready`` stays low until that read's response
has left, or for one cycle if the read is malformed. Otherwise one word is
taken per cycle.

A reset drops a packet that it cuts, and a pending response. ``cfg_in_ready``,
``cfg_out_valid`` and ``flit_valid`` are low from the moment ``rst_n`` falls
until the block is out of reset.

Registers
---------

Registers are 32 bits wide. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - ``8'h00``
     - ``ID``
     - 31:0
     - read
     - ``32'h4D52_5841``
     - block identity
   * - ``8'h01``
     - ``LINK_CFG``
     - 2:0
     - read, write
     - 0
     - bifurcation: 0 x16, 1 x8 + x8, 2 x8 + x4 + x4, 3 x4 + x4 + x8, 4 four
       x4; 5 to 7 reserved
   * -
     -
     - 7:4
     - read, write
     - 0
     - bit 4 + k: link k is reversed
   * -
     -
     - 11:8
     - read, write
     - 0
     - bit 8 + k: link k is in L0 (written by the link controller)
   * - ``8'h02``
     - ``SOFT_RESET``
     - 3:0
     - read, write
     - 0
     - bit q: hold quad q's receive domain in reset
   * - ``8'h03``
     - ``RX_CFG``
     - 3:0
     - read, write
     - 4
     - ``lock_count``
   * -
     -
     - 15:8
     - read, write
     - 32
     - ``marker_interval`` in words
   * - ``8'h04``
     - ``POLARITY``
     - 15:0
     - read, write
     - 0
     - bit l: override lane l's polarity
   * -
     -
     - 31:16
     - read, write
     - 0
     - bit 16 + l: lane l is inverted, when overridden
   * - ``8'h08``
     - ``STATUS``
     - 15:0
     - read
     - 0
     - lane word lock
   * -
     -
     - 19:16
     - read
     - 0
     - link up, as ``st_link_up``
   * -
     -
     - 23:20
     - read
     - 0
     - flit lock, as ``st_flit_lock``
   * -
     -
     - 27:24
     - read
     - 0
     - quad held in reset
   * - ``8'h10`` + k
     - ``LINK_COUNT``\ k
     - 15:0
     - read, write
     - 0
     - flushes of link k
   * -
     -
     - 31:16
     - read, write
     - 0
     - discarded flits of link k
   * - ``8'h14``
     - ``CFG_ERRORS``
     - 15:0
     - read, write
     - 0
     - malformed packets
   * - ``8'h18``
     - ``EVENTS``
     - 3:0
     - read, clear on read
     - 0
     - bit k: a lane of link k overflowed, underflowed or missed two voted boundaries
   * -
     -
     - 7:4
     - read, clear on read
     - 0
     - bit 4 + k: link k discarded a flit
   * -
     -
     - 8
     - read
     - 0
     - reserved, reads 0

``RX_CFG`` and ``POLARITY`` reach a quad's receive domain only when that
domain leaves reset: change them while the quad is held in ``SOFT_RESET``,
and the new values apply when the bit is cleared.

Counters saturate at ``16'hFFFF``. A write of any value to ``LINK_COUNT``\ k
or ``CFG_ERRORS`` clears both of its counters, and an event in the same cycle
as that write is lost. A read of ``EVENTS`` returns its bits and clears them,
except that an event on the edge at which the read acts stays set for the
next read.

A packet acts on the second ``core_clk`` edge after its last word is taken. A
write's register holds the new value from that edge, and a counter event on
that edge is lost. A read returns the values from before that edge, and an
``EVENTS`` event on that edge stays for the next read.

Resets
------

``rst_n`` resets everything. Its fall is seen at once at the ports listed
under configuration packets, and every domain leaves reset through its own
synchronizer. After ``rst_n`` rises, the first configuration word can be
taken within 8 core cycles.

A soft reset of quad q (``SOFT_RESET`` bit q) holds that quad's receive domain
in reset, clears both sides of its four FIFOs and takes down every link that
contains the quad. It acts even when ``rxclk_q(q)`` is stopped. When the bit
is cleared, the core side of the quad's FIFOs stays in reset until the
receive domain has run its reset with a running clock and left it, so both
FIFO pointers restart at 0 together. The quad's lanes then search for word
lock again. Other quads and links are not affected, and no flit of another
link is lost.

Partition ports (``rxa_quad``)
------------------------------

The quad partition has the lane ports on a four-lane scale and registered
ports toward the top. Signals from the top start with ``t2q_`` and signals to
the top with ``q2t_``. Every ``q2t_`` output and every ``t2q_`` input is
registered inside the quad, and every ``t2q_`` signal is registered in the top
as well.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - meaning
   * - ``core_clk``, ``rx_clk``, ``rst_n``
     - 1
     - in
     -
     - clocks and the block reset
   * - ``scan_en``, ``scan_mode``
     - 1
     - in
     -
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - 16
     - in, out
     -
     - chains 0 to 11 on ``rx_clk``, 12 to 15 on ``core_clk``
   * - ``rx_l0_data`` to ``rx_l3_data``, ``rx_l0_valid`` to ``rx_l3_valid``
     - 64, 1
     - in
     - ``rx_clk``
     - lanes, as at the top
   * - ``t2q_soft_reset``
     - 1
     - in
     - ``core_clk``
     - soft reset of the receive domain
   * - ``t2q_lock_count``, ``t2q_marker_interval``
     - 4, 8
     - in
     - ``core_clk`` (static)
     - word lock settings, loaded when the receive domain leaves reset
   * - ``t2q_pol_override``, ``t2q_pol_invert``
     - 4, 4
     - in
     - ``core_clk`` (static)
     - polarity override per lane, loaded likewise
   * - ``t2q_reverse``
     - 1
     - in
     - ``core_clk``
     - gather the lanes in reversed order
   * - ``t2q_flush``
     - 1
     - in
     - ``core_clk``
     - discard to the next boundary and park
   * - ``t2q_release``
     - 1
     - in
     - ``core_clk``
     - one-cycle pulse: parked lanes start reading
   * - ``t2q_read``
     - 1
     - in
     - ``core_clk``
     - read command of the link
   * - ``t2q_skip_en``
     - 1
     - in
     - ``core_clk``
     - ordered-set words at the head may be removed at once
   * - ``q2t_data``
     - 256
     - out
     - ``core_clk``
     - gathered quad word, byte 4i + k is (reversed) lane k's byte i
   * - ``q2t_valid``
     - 1
     - out
     - ``core_clk``
     - ``q2t_data`` holds a data word
   * - ``q2t_skip``
     - 1
     - out
     - ``core_clk``
     - a read found an ordered-set word (a cycle without data)
   * - ``q2t_boundary``
     - 1
     - out
     - ``core_clk``
     - ``q2t_data`` is a flit boundary (quad vote)
   * - ``q2t_parked``
     - 4
     - out
     - ``core_clk``
     - lane is parked at a boundary
   * - ``q2t_fill_low``
     - 4
     - out
     - ``core_clk``
     - lane holds 3 words or fewer
   * - ``q2t_fill_high``
     - 4
     - out
     - ``core_clk``
     - lane holds more than 32 words
   * - ``q2t_error``
     - 4
     - out
     - ``core_clk``
     - lane overflowed, underflowed or missed two voted boundaries
   * - ``q2t_lock``
     - 4
     - out
     - ``core_clk``
     - lane has word lock
   * - ``q2t_os_type``
     - 12
     - out
     - ``core_clk``
     - last ordered-set type per lane
   * - ``q2t_in_reset``
     - 1
     - out
     - ``core_clk``
     - the core side of the quad's FIFOs is in reset

``q2t_valid``, ``q2t_skip`` and ``q2t_boundary`` lead the ``q2t_data`` that
they describe by one cycle, so that the top can decode them before the word
arrives.

Revision B1
-----------

B1 is a metal-only respin of A0 with two changes. Every port, register
address and reset value above stays as it is, and the ``ID`` register reads
``32'h4D52_5841`` on both revisions. Where this section differs from the
sections above, it applies to B1.

SKP removal threshold
~~~~~~~~~~~~~~~~~~~~~

Each lane sets its fill flag (``q2t_fill_high``) when it holds more than 24
words instead of more than 32. The fill is the synchronized write pointer
minus the read pointer, and the flag is registered. A lane that holds 25
words sets the flag, and a lane that holds 24 does not. The flag still acts
for the whole link. When a lane of a released link is more than 24 words
full, the link's reads remove a voted ordered-set word behind the head in the
same cycle (``t2q_skip_en``), as A0 does above 32 words.

The same flag drives the park timeout, so in B1 a parked lane of a waiting
link is flushed when it passes 24 words, and only a lane that parked at 24
words or fewer times out. With the receive clock faster than ``core_clk``,
the lane FIFOs settle near 25 words instead of 33, so the backlog above the
low-water mark that the latency bound excludes is at most 22 cycles. The skew between the lanes of a link may still be up to 16 words.

The threshold of 24 words waits for the PHY supplier's SRIS ppm figure. The
quad's change, this threshold and the release read below, is applied only
once that figure confirms it.

No removal in the release read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release read is the first read of a released link: the read on the
``core_clk`` edge after the one at which each quad of the link samples
``t2q_release`` high. It takes each lane's parked boundary word. In B1 the
release read does not remove a second word, even when ``t2q_skip_en`` is high
and the voted word behind the head is an ordered-set word. That word stays in
every lane's FIFO as the new head, and the link's next read takes it as a
cycle without data (``q2t_skip`` high, ``q2t_valid`` low). It is never
delivered as flit data. If that next read again has ``t2q_skip_en`` high and
a voted ordered-set word behind the head, that word goes with it, as in any
other read.

The top sends ``t2q_release``, ``t2q_read`` and ``t2q_skip_en`` to every
quad of a link from one decision on the same edge, and each quad gives its
four lanes one registered copy of the release. Every lane of the link
therefore keeps the same word in the release read and removes it on the same
later edge, and the quads' word flags agree.

Every read after the release read removes ordered-set words as in A0.

Flit lock lost in L0
~~~~~~~~~~~~~~~~~~~~

``EVENTS`` bit 8 becomes a sticky flag that records a loss of flit lock in
L0. One flag covers all four links.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - ``8'h18``
     - ``EVENTS``
     - 8
     - read, clear on read
     - 0
     - flit lock of a link dropped while that link's L0 bit was set
   * -
     -
     - 31:9
     - read
     - 0
     - reserved, reads 0

The flag is set when ``st_flit_lock`` bit k falls while ``LINK_CFG`` bit
8 + k is set, for any link k. The flag is set on the ``core_clk`` edge after
the edge at which ``st_flit_lock`` bit k falls, from the L0 bit held between
those two edges. Flit lock falls only when its link is flushed, so every
cause in the flush list above sets the flag while the link holds flit lock
and its L0 bit is set. A flush of a link that is waiting for release does not
set it, and neither does a discarded flit.

A read of ``EVENTS`` returns the flag and clears it, with the rule of the
other ``EVENTS`` bits: a loss that sets the flag on the edge at which the
read acts is not in that read's data, and the flag stays set for the next read.
Nothing else clears it.

.. list-table::
   :header-rows: 1

   * - event
     - effect on the flag
   * - ``rst_n`` low
     - cleared, and 0 after reset
   * - soft reset of quad q
     - not cleared. Entering it flushes every link that contains quad q, so
       the flag is set if such a link held flit lock with its L0 bit set.
   * - flush of link k
     - not cleared. Set if link k held flit lock with its L0 bit set.
   * - ``LINK_CFG`` write that changes the bifurcation or reversal
     - not cleared. The write's own L0 bits take effect before the flush
       that it causes, so a write that also clears a link's L0 bit does not
       set the flag for that link.

One flag fits the single spare bit that A0 keeps in ``EVENTS`` and needs one
spare flop and eleven gates. Flags per link would need four flops and
read bits 9 to 11, which A0 does not provide. When the flag is set, you find
the link from the flush counters in ``LINK_COUNT``\ k and from ``STATUS``.

Telling B1 from A0
~~~~~~~~~~~~~~~~~~

No register names the revision. The ``ID`` register is a constant in the
read logic, and B1 leaves it and every other reserved bit unchanged, so that
A0 software and its register checks run on B1 as they are. On A0, ``EVENTS``
bit 8 reads 0 at all times. Software written for B1 can therefore read and
clear the flag on either revision, and on A0 it never sees a loss. The
threshold change cannot be seen in a register.

Revision C0
-----------

C0 is a later full-layer stepping with the function of B1. Every port,
register, address and reset value is B1's, and so is every output in every
cycle in functional mode, except the values that carry no information:

.. list-table::
   :header-rows: 1

   * - ports
     - don't care while
   * - ``flit_data``, ``flit_link``, ``flit_beat``, ``flit_cw_start``,
       ``flit_cw_end``
     - ``flit_valid`` is low
   * - ``cfg_out_data``, ``cfg_out_last``
     - ``cfg_out_valid`` is low
   * - ``scan_out``
     - ``scan_en`` is low (the chains hold C0's own spare flops)

No other output may differ from B1's. C0 of release 1.1 also drives the
don't-care values as B1 does, because every register keeps its B1 value, but
a later stepping may change them.

Software can't tell C0 from B1. The ``ID`` register reads ``32'h4D52_5841``,
``EVENTS`` bit 8 is the sticky flag of B1 and bits 31 to 9 read 0, and an
unmapped address still makes a packet malformed, so a revision field or a new
register would break software that checks B1. The switch's own stepping
identifier tells C0 from B1.

Revision N1
-----------

N1 is N0, which has C0's function in the outline of the 640 um port, with the
SKP removal threshold in a configuration register that firmware sets. Every
other port, register, address and reset value is C0's. Where this section
differs from the sections above, it applies to N1.

SKIP_CFG register
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - ``8'h0A``
     - ``SKIP_CFG``
     - 5:0
     - read, write
     - 24
     - removal threshold T in words, 22 to 51
   * -
     -
     - 31:6
     - read
     - 0
     - reserved, reads 0

Each lane sets its fill flag (``q2t_fill_high``) when it holds more than T
words, where B1 and C0 use 24. The flag keeps every use that it has in C0: the
removal of a voted ordered-set word behind the head in the same read, and the
park timeout of a waiting link. With the reset value, N1 behaves as N0.

A write whose bits 5:0 lie outside 22 to 51 is malformed, as a write of a
reserved bifurcation is: ``CFG_ERRORS`` counts it and ``SKIP_CFG`` keeps its
value. Bits 31:6 of a write are ignored.

Range of the threshold
~~~~~~~~~~~~~~~~~~~~~~

The range comes from the lane FIFO. The latency bound does not set it, since
its definition leaves out the elastic fill above the low-water mark, and that
definition stays as it is. Counts are in words, one word a cycle.

The upper end keeps a lane below the fill at which its write side sees the
FIFO full (64 words by the write side's own count):

.. list-table::
   :header-rows: 1

   * - term
     - words
   * - the flag sets at T + 1
     - T + 1
   * - write pointer synchronizer: the read side sees a write up to 3 cycles late
     - 3
   * - loop from the fill to the first removal, or to the first discard of a
       park timeout (flag register, the top's ``t2q_skip_en`` or ``t2q_flush``
       register, the quad's command register, the read pointer)
     - 4
   * - read pointer synchronizer: the write side sees a read up to 3 cycles late
     - 3
   * - drift over the longest SKP interval at +300 ppm (64 flits of 8 words a
       lane at x4 and an ordered set of 9 words, 521 words, 0.16 words, rounded up)
     - 1

T + 12 must stay below 64, so T is at most 51.

The lower end keeps the flag above the fill that a link needs while it
releases and streams, so that no lane removes an ordered-set word that the
deskew still needs and no parked lane of a waiting link times out while a
later lane of its link is still on its way to the boundary:

.. list-table::
   :header-rows: 1

   * - term
     - words
   * - low-water mark (``q2t_fill_low``)
     - 3
   * - read-command loop (a hold or a release reaches the fill flags 3 cycles
       later)
     - 3
   * - release backlog: skew between the lanes of a link
     - 16

T must be at least 3 + 3 + 16 = 22.

When a write takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~

Let W be the ``core_clk`` edge at which the write's data word is taken
(``cfg_in_valid``, ``cfg_in_ready`` and ``cfg_in_last`` high). ``SKIP_CFG``
holds the new value from edge W + 2, as every register does after a write. A
read whose header is taken after W returns it. Each quad loads its copy of the
register on every edge, so all four copies hold the new value from edge W + 3,
and all 16 fill flags registered at edge W + 4 are the first that compare with
it. The flags registered up to edge W + 3 compare with the old value.

.. list-table::
   :header-rows: 1

   * - lane's fill at the compare
     - flag up to edge W + 3
     - flag from edge W + 4
   * - equal to the old threshold
     - low
     - high if the new threshold is lower, else low
   * - equal to the new threshold
     - high if the new threshold is higher, else low
     - low

A write while a link streams changes nothing else: the link goes on
streaming, and the next removal decision uses the flag of that cycle. A write
while a link is parked or down reaches that link's lanes on the same edge as
every other lane, because the copy is clocked by ``core_clk`` ahead of any
clock gate of the FIFOs.

Resets
~~~~~~

``rst_n`` resets ``SKIP_CFG`` to 24, and the quads' copies load 24 on the
next edge, so the first read of ``SKIP_CFG`` after ``rst_n`` returns 24. A soft
reset of quad q (``SOFT_RESET`` bit q) leaves ``SKIP_CFG`` and the quad's copy
as they are, since the copy is reloaded every cycle. A read of ``SKIP_CFG``
taken in the first cycle after a soft reset returns the value last written.

Partition port
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - meaning
   * - ``t2q_skip_threshold``
     - 6
     - in
     - ``core_clk``
     - removal threshold T, loaded into the quad's copy on every edge

``q2t_fill_high`` is high when the lane holds more than T words.

Equality with N0
~~~~~~~~~~~~~~~~

Address ``8'h0A`` is unmapped in N0, so a packet that reads or writes it is
malformed there. Until the first packet that addresses ``8'h0A``, N1's outputs
equal N0's in every cycle in functional mode. From that packet on they may
differ: a read of ``SKIP_CFG`` is answered in N1, an in-range write changes
the threshold, and neither counts in ``CFG_ERRORS``. The ``ID`` register
still reads ``32'h4D52_5841``, and software tells N1 from N0 by a read of
``SKIP_CFG``, which N1 answers and N0 counts as malformed.

Revision N2 and stepping C1
---------------------------

N2 is N1 with two mends in the quad, and C1, a stepping of the switch die, is
C0 with the same two mends. Every port, register, address and reset value of
N2 is N1's and of C1 is C0's, and the sections above describe both. Software
cannot tell N2 from N1 or C1 from C0. Every earlier revision and stepping
(A0, B1, C0, N0 and N1) differs from them in the following cases.

.. list-table::
   :header-rows: 1

   * - case
     - A0, B1, C0, N0 and N1
     - C1 and N2
   * - a ``rst_n`` pulse that holds no ``core_clk`` edge, with a receive
       edge between its end and the next core edge
     - the receive domain leaves reset on the ``RX_CFG`` and ``POLARITY``
       values from before the pulse and keeps them until the next soft reset
       of its quad
     - every receive domain runs on the reset values
   * - release of a quad's receive domain after ``rst_n``
     - two receive edges after ``rst_n`` rises
     - two receive edges after the quad's core reset synchronizer releases,
       which is one or two core cycles later, so ``STATUS`` bits 27:24 read 1
       and word lock comes that much later
   * - a flit word whose bytes 0 and 1 match a training-set symbol, in a
       lane that is discarding after a flush
     - the next word is taken as a flit boundary, or, when the matching word
       is the first of its flit, the boundary moves one word later. The lane
       can park out of step with its link, whose flits then mix words of
       different stream positions until a lane error flushes the link.
     - the word is flit data and the boundary stays on the first word of the
       flit (Ordered sets and lane framing)
   * - such a word on three or four lanes of a quad at the same word
       position of a streaming link
     - the quad vote removes it as an ordered-set word. The link is flushed,
       except at x4 when the word is the first of a flit after a SKP set:
       then every flit up to the next SKP set leaves one word off, with flit
       lock held.
     - the words are flit data, and every flit leaves whole
   * - any other word outside a training group whose bytes 0 and 1 match a
       training-set symbol, such as a training set read at an alignment
       slipped by whole bytes
     - an ordered-set word, whose next word is a boundary on which a lane can
       park and its link can flush
     - a data word
