Margay-RXA design review
========================

The plan was reviewed by reading it against the requirements, and each finding
below was worked through a concrete case before the plan took its fix. A later
change to the architecture gets the same review, and its findings are added to
this table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - One x4 link at 0 ppm parked again at every SKP ordered set, so each
       set added the 3-cycle release loop to every FIFO and the latency rose
       from 21 cycles to about 50.
     - serious
     - Lanes park only at link-up, after a flush and after flit-lock loss.
       The link then streams on one read command and removes ordered-set
       words for the whole link on one edge, and the latency counts the loop
       once.
     - bench run test=latency after 50 SKP ordered sets at 0 and +/-300 ppm,
       and bench run test=ppm
   * - 2
     - A soft reset of quad 1 with lane 4's pointers at 40 returned the write
       pointer to 0 (four Gray bits at once) while the read side kept its
       state, read a fill of 88 or a mixed value, and released stale flits
       under the link's ID, later still with the PHY clock stopped.
     - serious
     - Both resets clear both sides of every affected FIFO, the receive side
       through the asynchronous input of its reset synchronizer. The core
       side leaves reset only after the receive side reports its reset done
       through a synchronizer, and a soft reset takes the whole link down.
     - bench run test=resets (soft reset of a quad in mid-traffic and with
       its receive clock stopped, ``rst_n`` with a receive clock stopped)
   * - 3
     - At x16 a bit error at the end of a SKP ordered set on lane 9 removed
       its boundary, the other 15 lanes parked, and with no read pointer
       crossing back their FIFOs overwrote unread words within 32 to 59
       cycles.
     - serious
     - The read pointer crosses back, so the write side stops at full and
       flags an overflow. A park timeout, an overflow or a loss of flit lock
       flushes the link, every lane discards to its next boundary and parks
       again, and ``st_flush`` reports it.
     - bench run test=errors (corrupted SKP end on one lane, bit slip, false
       ordered set)
   * - 4
     - ``rst_n`` fell at 3.4 ns with ``cfg_in_valid`` and ``cfg_in_ready``
       high, the ready flop stayed high until 4.0 ns, the link controller
       counted a word that the parser lost, and the rest of the packet was
       later parsed as a header that could write ``LINK_CFG`` of a running
       link.
     - serious
     - ``cfg_in_ready``, ``cfg_out_valid`` and ``flit_valid`` are gated by the
       asynchronously asserted reset. ``cfg_in_last`` and ``cfg_out_last``
       frame each packet, and a malformed packet or one cut by a reset is
       dropped whole.
     - bench run test=resets (``rst_n`` in traffic, cutting a write and a
       waiting response) and bench run test=config (malformed and
       back-to-back packets)
   * - 5
     - The lock count changed from 4 to 3 (100 to 011) while a lane hunted,
       the per-bit synchronizers showed 000 for one cycle, and the lane
       locked at once at a wrong offset, so its link never released.
     - serious
     - Receive settings change only while their domain is in reset and are
       loaded as one bundle as it leaves reset. A lock count of 0 acts as 1.
     - bench run test=lock (receive settings written while the quads run)
       and the bundle-load assertion
   * - 6
     - Beat 0 in codeword order holds 85 bytes of row 0 and 43 of row 1, so
       with one row register a flit needed three buffer reads and the output
       fell to 85 bytes per cycle.
     - serious
     - Two row registers (R0 and R1) stand in front of the output register,
       one row is read per beat, and the bypass uses the same registers.
     - bench run test=workload, through the buffer and through the bypass
   * - 7
     - Four x4 links released in step completed rows on one edge, round robin
       wrote the last of them 3 cycles late while more chunks arrived, and
       the staging needed 6,144 to 7,168 flops while a one-row register per
       link overwrote chunks.
     - serious
     - A row is written in the cycle its last chunk arrives, straight from
       the crossbar, in fixed priority by link ID. The plan proves the
       staging size of each link for every bifurcation.
     - bench run test=throughput in four x4 and in x8 + x4 + x4 with all
       links released on one edge
   * - 8
     - About 1,860 wires crossed the strip's centre (crossbar 1,024 with
       reversal, reassembly at least 688, control, scan and clock about 150)
       against 875 tracks on M4 and M6 beside the buffer macros in a 40 um
       strip.
     - serious
     - The strip height is set from the count (outline about 650 x 130 um,
       quads 150 x 60 um), and the placement of the buffer macros and the
       order of the ``flit_data`` pins cut the crossings to about 740. The
       plan gives the count.
     - top global route congestion map in runs/, before RTL freeze
   * - 9
     - The top held about 10,400 flops (3,750 um2), more than the 2,720 um2
       that the first estimate gave the whole top, and the flops beside the
       buffer needed 128% of the area there.
     - serious
     - The top is carried at about 19,000 cells. R0, R1 and the output
       register sit above the buffer and the staging below it in the taller
       strip, and the spare area and SLVT share follow the real counts.
     - first synthesis cell count by unit and the strip density map at the
       top's placement, both in runs/
   * - 10
     - Change 1 puts the ``t2q_release`` register into the skip decision, so
       an A0 that closed that path with 20 ps fails in B1 after one spare
       gate and a 40 um detour, and a reserve stated at the SRAM address
       could be read at the macro pin, where only wire follows the flop.
     - serious
     - The 120 ps reserve covers every path that ends at the D pin of a
       lane's read-address flop and starts at the read pointer, the
       synchronized write pointer, the tag array, or the ``t2q_release`` or
       ``t2q_skip_en`` register.
     - the project's report of the reserved paths in every A0 run
   * - 11
     - A non-zero bit offset needs the next raw word, which turned the first
       table's 21 cycles at x4 into 22, with no margin.
     - minor
     - The pipeline was cut again with the offset and the release loop
       counted, which gives 15, 17 and 21 cycles at x16, x8 and x4.
     - bench run test=latency at non-zero offsets
   * - 12
     - After release, one bit error in a SKP word of one lane made that lane
       keep the word as data, so it slipped by one word against the others
       and a healthy link was flushed.
     - serious
     - After release, ordered-set and boundary decisions come from a 3-of-4
       vote of the quad's lanes. A lane that disagrees with the vote at two
       boundaries in a row raises an error.
     - bench run test=errors (bit error in one lane's SKP word, false
       ordered set in the data of one lane)
   * - 13
     - A flush left half a flit of a link in staging and its row 0 in the
       buffer, so the link's next flit was assembled from two flits.
     - serious
     - A flush clears the link's staging and row count and frees the slot of
       its unfinished flit. A flit is queued only once its last bytes have
       arrived.
     - bench run test=flush with four x4 links and half a flit staged
   * - 14
     - With a low-water mark of 2 and a 3-cycle loop the hold reached the
       FIFOs after they had run empty, and at -300 ppm the hold lasted 4
       cycles and added 2 cycles of latency (23 against 22).
     - serious
     - The low-water mark is 3 words. The link control counts holds in
       flight, so drift costs one held cycle at a time, and a read of an
       empty FIFO is an underflow error that flushes the link.
     - bench run test=latency at -300 ppm, bench run test=ppm and bench run
       test=idle
   * - 15
     - Nothing defined what happens when the flit buffer is full.
     - serious
     - A slot for the whole flit is reserved at its first bytes. If none is
       free, the whole flit is discarded, flit lock is kept, and ``st_drop``
       and a counter report it.
     - bench run test=backpressure
   * - 16
     - The B1 reserve left out the fill-flag path that change 1 alters.
     - serious
     - The 120 ps reserve also covers every path from the read pointer and
       the synchronized write pointer to the D pin of each lane's fill-high
       flag, and the ECO is tried on the routed A0 database before the A0
       freeze.
     - the project's report of the reserved paths in every A0 run, which is
       not built yet and runs from the first routed database
