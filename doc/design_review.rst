Margay-RXA design review
========================

Each row below is a finding against the plan, with the concrete case that
showed it, the fix that the design took and what covers the case now.
Findings 1 to 11 came from the first reading of the plan against the
requirements, and 12 to 16 from the second. Findings C1 to C5 came from the
reading of the plan's section Revision C0 before C0 was built, and N1 to N5
from the reading of its section Derivative N0 before N0 was laid out. That
reading began from an outline of 480.0 x 160.0 um, and N4 moved it to 640.0 x
128.0 um; the fixes of N1 to N3 hold for both. Findings E1 to E5 came from
the reading of the plan's section Revision N1 before the ECO was made, and
stand in a table of their own below. A later change to the architecture is
read the same way.

Bench runs are named by their test (``test=latency``), flow runs by their
record in runs/ and their time of 2026-12-20, and the project's own checks by
their make target. Where a case is not covered yet, the last column says what
is missing.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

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
     - Bench run ``test=latency``, which measures after 50 SKP ordered sets
       at 0, +300 and -300 ppm (worst 21 cycles with the RTL of 18:28,
       runs/timing-rtl.rst), and bench run ``test=ppm`` (four x4 links at
       +300 and -300 ppm for 60,000 cycles).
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
     - Bench run ``test=resets`` (soft reset of each quad in traffic, of
       quad 2 with its receive clock stopped and of quad 1 for only two
       packets, and ``rst_n`` with quad 3's receive clock stopped).
   * - 3
     - At x16 a bit error at the end of a SKP ordered set on lane 9 removed
       its boundary, the other 15 lanes parked, and with no read pointer
       crossing back their FIFOs overwrote unread words within 32 to 59
       cycles.
     - serious
     - The read pointer crosses back, so the write side stops at full and
       flags an overflow. A park timeout, an overflow or a loss of flit lock
       flushes the link, every lane discards its head and then reads to its
       next boundary and parks again, and ``st_flush`` reports it.
     - Bench run ``test=errors`` (corrupted SKP end on each lane in turn,
       bit slip on one lane), bench run ``test=idle`` (one lane falls behind
       until a FIFO overflows) and bench run ``test=lock`` (a lane parked on
       a slipped marker times out).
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
     - Bench run ``test=resets`` (``rst_n`` in traffic, cutting a write and
       a waiting response, with the three ports checked at once) and bench
       run ``test=config`` (malformed packets, back-to-back packets with
       ``cfg_out`` back-pressure).
   * - 5
     - The lock count changed from 4 to 3 (100 to 011) while a lane hunted,
       the per-bit synchronizers showed 000 for one cycle, and the lane
       locked at once at a wrong offset, so its link never released.
     - serious
     - Receive settings change only while their domain is in reset and are
       loaded as one bundle as it leaves reset. A lock count of 0 acts as 1.
     - Bench run ``test=lock`` (receive settings written while the quads
       run, lock count 0) and the ``settings_static`` assertion of the
       quad's settings bundle, which every bench run carries.
   * - 6
     - Beat 0 in codeword order holds 85 bytes of row 0 and 43 of row 1, so
       with one row register a flit needed three buffer reads and the output
       fell to 85 bytes per cycle.
     - serious
     - R0 holds row 0 of a flit, and one row is read per beat. R1 takes the
       whole of beat 1 on the edge at which beat 0 enters the output
       register, so R0 is free for the next flit at once. The path that
       bypasses the buffer uses the same registers.
     - Bench run ``test=workload`` (x16 with ``flit_ready`` high through the
       bypass at 128 bytes per cycle, then short stalls through the buffer)
       and bench run ``test=backpressure``.
   * - 7
     - Four x4 links released in step completed rows on one edge, round robin
       wrote the last of them 3 cycles late while more chunks arrived, and
       the staging needed 6,144 to 7,168 flops while a one-row register per
       link overwrote chunks.
     - serious
     - A row is written in the cycle its last chunk arrives, straight from
       the crossbar register, in fixed priority by link ID. The plan proves
       the staging size of each link for every bifurcation (4,864 flops).
     - Bench run ``test=throughput`` (four x4 and x8 + x4 + x4 with all
       links released on one edge, 200 beats in 200 cycles, and the other
       bifurcations staggered), with the staging bounds as assertions in
       every bench run.
   * - 8
     - About 1,860 wires crossed the strip's centre (crossbar 1,024 with
       reversal, reassembly at least 688, control, scan and clock about 150)
       against 875 tracks on M4 and M6 beside the buffer macros in a 40 um
       strip.
     - serious
     - The strip height is set from the count and from global routes
       (outline 588.8 x 130.4 um with the lane band, quads 129.36 x 50.76 um,
       a 70 um strip). The
       even buffer macros stand in the west half and the odd ones in the
       east half, the pairs are spread with 30 um channels and 60 um at the
       middle, and each ``flit_data`` byte stands at the mean position of
       its two sources. The plan derives about 1,370 crossing wires for this
       arrangement.
     - runs/top-strip.rst (global routes of 16:25 to 17:15),
       runs/top-groute.rst (17:52, 1,073 tracks of overflow),
       runs/timing-rtl.rst (18:28, 135 tracks), the detailed routes of the
       top with no router marker (runs/top-route.rst, runs/lane-band.rst),
       and ``make own-strip-congestion``, which routes the placed top again
       at the full track count and finds no overflow (runs/own-checks.rst).
   * - 9
     - The top held about 10,400 flops (3,750 um2), more than the 2,720 um2
       that the first estimate gave the whole top, and the flops beside the
       buffer needed 128% of the area there.
     - serious
     - The taller strip keeps 21 um of rows above and below the buffer for
       R0, R1, the output register and the staging, and the top is carried
       at its synthesized size (36,494 cells, 9,561 flops). The spare area
       and the SLVT share follow the real counts.
     - runs/synthesis-first.rst (synthesis by unit, 16:19) and
       runs/placement.rst (the placed top of 17:52 at 53% with the quads),
       with the density map of the last placement in runs/. No run reports
       the density of the rows beside the buffer on their own yet.
   * - 10
     - Change 1 puts the ``t2q_release`` register into the skip decision, so
       an A0 that closed that path with 20 ps fails in B1 after one spare
       gate and a 40 um detour, and a reserve stated at the SRAM address
       could be read at the macro pin, where only wire follows the flop.
     - serious
     - The 120 ps reserve covers every path that ends at the D pin of a
       lane's read-address flop and starts at the read pointer, the
       synchronized write pointer, the tag array, or the release or
       skip-enable register, each lane against the registers of all four.
       The flow's setup repair holds it with extra uncertainty on these
       flops.
     - ``make own-b1-reserve`` on the final quad (every reserved path
       +292.0 ps or more in the release run, runs/own-checks.rst), the
       read-address report of every flow stage, and the per-lane slack of
       17:52 and 18:19 in runs/timing-rtl.rst.
   * - 11
     - A non-zero bit offset needs the next raw word, which turned the first
       table's 21 cycles at x4 into 22, with no margin.
     - minor
     - The pipeline was cut again with the offset and the release loop
       counted, which gives 15, 17 and 21 cycles at x16, x8 and x4.
     - Bench run ``test=latency`` (bit offsets 1 to 63, at most 14, 16 and
       20 cycles at 0 ppm and 21 at x4 and +300 ppm) and bench run
       ``test=lock`` (lock at every offset in both polarities).
   * - 12
     - After release, one bit error in a SKP word of one lane made that lane
       keep the word as data, so it slipped by one word against the others
       and a healthy link was flushed.
     - serious
     - After release, ordered-set and boundary decisions come from a 3-of-4
       vote of the quad's lanes. A lane that disagrees with the vote at two
       boundaries in a row raises an error.
     - Bench run ``test=errors`` (bit error in each lane's SKP word, false
       ordered set in the data of each lane, false ordered set on three lanes
       of a quad) and bench run ``test=ppm`` (bit error in each lane's SKP
       word while ordered sets are removed early).
   * - 13
     - A flush left half a flit of a link in staging and its row 0 in the
       buffer, so the link's next flit was assembled from two flits.
     - serious
     - A flush clears the link's staging and row count and frees the slot of
       its unfinished flit. A flit is queued only once its last bytes have
       arrived.
     - Bench run ``test=flush`` (flit lock lost in mid-flit and soft resets
       on four x4, x8 + x4 + x4 and x4 + x4 + x8 links, every flit checked
       against the model).
   * - 14
     - With a low-water mark of 2 and a 3-cycle loop the hold reached the
       FIFOs after they had run empty, and at -300 ppm the hold lasted 4
       cycles and added 2 cycles of latency (23 against 22).
     - serious
     - The low-water mark is 3 words. The link control counts holds in
       flight, so drift costs one held cycle at a time, and a read of an
       empty FIFO is an underflow error that flushes the link.
     - Bench run ``test=latency`` at -300 ppm, bench run ``test=ppm`` and
       bench run ``test=idle`` (electrical idle on one lane). The 22 cycles
       of a flit that straddles a hold are derived only, because a latency
       phase measures 40 flits and rarely meets a hold.
   * - 15
     - Nothing defined what happens when the flit buffer is full.
     - serious
     - A slot for the whole flit is reserved at its first bytes. If none is
       free, the whole flit is discarded, flit lock is kept, and ``st_drop``
       and a counter report it.
     - Bench run ``test=backpressure`` (``flit_ready`` low until the buffer
       is full, four x4 links discarding, a stall shorter than the buffer).
   * - 16
     - The B1 reserve left out the fill-flag path that change 1 alters.
     - serious
     - The 120 ps reserve also covers every path from the read pointer and
       the synchronized write pointer to the D pin of each lane's fill-high
       flag, and the ECO is tried on the routed A0 database before the A0
       freeze.
     - ``make own-b1-reserve`` checks these paths. It failed at 19:14 with
       113.3 ps in lane 0 and 119.5 ps in lane 3, and passes since the
       flow's repair aims 50 ps past the reserve on the fill flags as well
       (runs/lane-band.rst). The scripted ECO of both changes ran on routed
       A0 databases on 2026-12-21 (runs/b1-eco.rst): 17 spares in the quad
       and 12 in the top, both proved equivalent to the B1 RTL, with 121.6 ps
       of the reserve left on the read-address paths.
   * - C1
     - A C0 that stopped its hunter while flit lock holds would, at lock
       count 1, deliver a flit whose L0 data carries the marker at another
       offset and keep lock, where B1 drops lane lock, relocks, flushes the
       link and sets the sticky flag. No bench run puts a marker into L0
       data, and the sign-off's equivalence compares C0 only with its own
       RTL.
     - serious
     - C0 must equal B1 at every port in every cycle of functional mode, but
       for the don't-cares that the interface specification names.
       ``HUNT_OFFSETS`` stays 64 and the hunter compares every offset in
       every cycle; only its match registers stand still while they hold
       zeros.
     - The lockstep bench (``make c0-lockstep``), whose run ``marker`` puts
       the marker at another offset into L0 data at lock counts 1 and 4, and
       the equivalence of each C0 level with B1's RTL. The planted bug of the
       lockstep bench, a hunter that starts no candidate while locked, fails
       the runs ``marker``, ``relock``, ``lock`` and ``errors``
       (runs/release-1.1.rst).
   * - C2
     - A new ``ID`` value fails the locked model's ``test=config``, a
       reserved ``EVENTS`` bit fails the B1 bench's check of bits 31 to 9,
       and a new address breaks the rule that an unmapped address is
       malformed, so software could not be given a way to tell C0 from B1.
     - serious
     - C0 can't be told from B1 at its ports. The switch's own stepping
       identifier tells them apart, and the interface specification and the
       integration notes say so.
     - The locked bench, all twelve runs, passes on C0's RTL in the release
       1.1 sign-off (runs/release-1.1.rst).
   * - C3
     - The top's clock tree draws 6.4 of its 46.2 mW, but it is built after
       placement, so a clock gate or a buffer size judged at placement reads
       near zero and would count as a failed attempt at the power goal.
     - serious
     - Clock ideas are judged on the clock tree stage's database with the
       workload's activity, and the kept set on the routed sign-off power.
     - runs/power-recovery.rst, which lists each clock idea with its power
       at the clock tree stage.
   * - C4
     - A0 places about 2,285 um2 of cells beside the quad's four macros
       (52.1%). With the outline frozen, the floorplan check's 52% within 2
       points allows 2,154 to 2,401 um2, so removing more than about 130 um2
       from a quad fails it.
     - serious
     - The plan derives the window (section Revision C0), and every quad
       idea was judged against it at placement. No logic is added to fill
       it.
     - The floorplan check at each C0 quad placement: 52.0% in the release
       1.1 build.
   * - C5
     - With one flop taken from any of twelve A0 top groups that were
       tried, the farthest point lies 20.4 to 28.1 um from a group, so the
       same own check in the release 1.1 run would fail on A0.
     - serious
     - The rule is C0's own check only (``scripts/spare_cells.py
       --any-flop-taken`` in ``make own-checks-c0``). A0 and B1 keep their
       checks as released.
     - The rule's run on A0's final databases fails both levels, as its bad
       input (40.2 um in the top, 39.1 um in the quad, runs/own-checks.rst),
       and passes on C0 (18.4 um and 18.9 um).
   * - N1
     - At 480 um, 110 um quads have 27.5 um lane columns against the PHY's
       30 um slots, and spreading each lane's pins over its column, as A0
       does, leaves about five pins of eight lanes outside their slot. The
       limits hold only the die's size, the frozen table holds edges and
       order, and the floorplan check sorts each lane's mean position, so
       nothing would see it.
     - serious
     - Each lane's pins are spread over the part of its column that faces
       its own slot, and each top lane pin stands straight under its quad
       pin. The top's floorplan check holds every ``rx_lNN_data`` and
       ``rx_lNN_valid`` pin inside x = 40i to 40(i+1) um and each
       ``rxclk_qN`` inside its quad's four slots.
     - Floorplan check item ``lane_slots``, in CI (step ``floorplan-n0``,
       on N0's placement) and in ``make own-checks-n0`` (on N0's final
       top). Run with N0's settings on A0's placed top it fails, as its bad
       input (runs/own-checks.rst).
   * - N2
     - One more register stage in the crossbar makes x4 at -300 ppm take 23
       cycles against the 22 of the requirements, while the latency run,
       which rarely meets a hold, still reads 22. The lock holds the bench
       and model but no RTL, and the sign-off's equivalence compares N0 with
       whatever RTL its configuration names.
     - serious
     - N0 is built from C0's source files (``flow/n0.mk`` takes C0's file
       lists) and its configurations name C0's design. Every stage is placed
       anew and none is added.
     - The release record compares N0's synthesized netlists with C0's
       byte for byte, and the sign-off's equivalence checks of
       ``rxa_quad_n0`` and ``margay_rxa_n0`` prove N0's layout against C0's
       RTL (runs/release-1.2.rst).
   * - N3
     - The release check read only release 1.0's hashes of A0 and B1.
       Release 1.1 hashed no C0 file, and N0 changes flow files that C0
       reads, so a changed C0 would pass as released without a new
       sign-off.
     - serious
     - Release 1.1's commit was built from a clean clone before any N0
       change, and C0's final netlists and DEF of both levels are hashed
       into ``runs/release-1.1.sha256``. ``make signoff`` checks them with
       ``make release-check-c0`` and signs C0 off again, with its own
       checks, where one differs.
     - ``make release-check-c0`` in the release 1.2 run
       (runs/release-1.2.rst).
   * - N4
     - 480.0 x 160.0 um is 3.0:1, and the requirements ask for a top
       outline of about 5:1 with its long edges against the neighbours.
     - serious
     - The outline is the port's slot of the second die, 640.0 um of PHY
       row by a 128.0 um strip (5.0:1), locked as the goals
       ``die_width_um`` (639.9 to 640.0) and ``die_height_um`` (at most
       128.0).
     - The sign-off of ``margay_rxa_n0`` with its locked goals
       (runs/release-1.2.rst).
   * - N5
     - ``pin_order`` keeps A0's ``flit_data`` order, which follows A0's
       west-to-east macro order, so a buffer laid out in another order
       multiplies the reassembly's crossings (130 bytes instead of 22). At
       480 um, four quads with 10 um channels leave the core's ends about
       4 um wide where A0 had 20 um, and the lane band grows denser.
     - minor
     - N0 keeps A0's macro order and ``flit_data`` order, and its strip plan
       counts the wires with them and weighs the core's ends and the lane
       band before the quad width was fixed (plan, section Derivative N0).
     - The strip congestion check on N0's global route (``make
       own-checks-n0``) and the floorplan records of runs/n0-floorplan.rst.

Review of the N1 plan
---------------------

N1 adds the ``SKIP_CFG`` register to N0 by ECO stages on N0's routed
databases. The records of these rows are runs/n1-eco.rst for the ECO
stages, runs/n1-bench.rst for the bench runs and runs/own-checks.rst for the
project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A new flop on a gated ``core_clk`` leaf stops with its FIFO's clock
       gate, so a copy of the threshold keeps the old value while its link
       is parked, or never takes the reset value.
     - serious
     - Every new flop takes an ungated ``core_clk`` leaf. The ECO stage
       traces each new flop's clock back to ``core_clk`` and stops on a
       clock gate in the path.
     - The ECO stage's stop on a bad input with a gated copy
       (runs/n1-eco.rst), the sign-off's equivalence checks of
       ``rxa_quad_n1`` and ``margay_rxa_n1`` with clocks compared, and
       bench run ``test=skip_parked``, which writes the register while a
       link is parked (runs/n1-bench.rst).
   * - E2
     - The latency bound cannot set the threshold's range, because its
       definition leaves out the elastic fill above the low-water mark, and
       short runs never bring a lane's fill up to the threshold.
     - serious
     - The range of 22 to 51 words is derived from the lane FIFO in the
       interface specification (section Revision N1, Range of the
       threshold).
     - Bench runs ``test=skip_low`` and ``test=skip_high``, which start the
       early lanes near the threshold at each end of the range, at +300 and
       -300 ppm, and check the overshoot against the model
       (runs/n1-bench.rst).
   * - E3
     - N0's final database has a filler in every free site, so an ECO on it
       has no room for new cells, and a ``[frozen]`` table that starts from
       it counts every removed filler.
     - serious
     - The ECO base and the ``[frozen]`` start of both N1 configurations
       are N0's routed database before fillers
       (``build/n0/LEVEL/eco.def``). Fillers are inserted again after the
       ECO, and DRC and LVS run on the result.
     - runs/n1-eco.rst (fillers inserted again at each level) and the DRC
       and LVS checks of the ``rxa_quad_n1`` and ``margay_rxa_n1``
       sign-off runs.
   * - E4
     - A quad ``[frozen]`` table that keeps ports fails on the six new
       ``t2q_skip_threshold`` pins, and without one nothing holds N0's pins,
       on which the top's routing to the quads rests.
     - serious
     - The quad's ``[frozen]`` table keeps ports, pins, pin order and
       outline, with the six new pins as its one exception. The pin check
       holds every N0 pin of N1's quad to its N0 net, layer, shape and
       place.
     - The ``frozen`` check of ``rxa_quad_n1``, and ``make own-pins-held``
       in CI (step ``floorplan-n1``, on the quad after its ECO) and in
       ``make own-checks-n1``. Run on a copy of the quad's DEF with one N0
       pin moved by one track it fails, as its bad input
       (runs/own-checks.rst).
   * - E5
     - N1's ports differ from N0's from the first packet that addresses
       ``8'h0A``, not from the first write of ``SKIP_CFG``, because a read
       of it is answered in N1 and counted as malformed in N0.
     - minor
     - The interface specification words the equality with N0 up to the
       first use of ``8'h0A`` (section Revision N1, Equality with N0).
     - ``make n1-lockstep``, whose stimulus stays off ``8'h0A``, and bench
       run ``test=skip_resets``, which reads 24 in the first cycle after
       ``rst_n`` (runs/n1-bench.rst).

Faults found after release 1.3
------------------------------

Two faults of the RTL of every revision up to N1 were shown with failing
cases after release 1.3 and are mended in N2, and in C1 on the switch die.
F3 came from a probe of the first mend of F2. Both were faults against the
plan as written: the plan claimed that the receive settings change only while
their domain is in reset, and that a false park fails flit lock at the next
real boundary.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A ``rst_n`` pulse of 50 to 800 ps that starts just after a
       ``core_clk`` edge and ends before the next one, with a receive edge
       after its end in the same core period, releases the receive domain
       before the settings bundle takes the top's reset values, so the
       lanes keep the ``RX_CFG`` and ``POLARITY`` values from before the
       pulse.
     - serious
     - The receive synchronizer takes the quad's core reset at its
       asynchronous input (plan, section Resets).
     - Bench run ``test=short_reset``, failing on N1's and C0's RTL and
       passing on N2's and C1's (runs/n2-faults.rst, runs/c1-eco.rst), and
       the sign-off's crossing checks of ``rxa_quad_n2`` and ``rxa_quad_c1``.
   * - F2
     - After a flush, a lane whose FIFO holds a flit word with 8'h2D in
       bytes 0 and 1 parks on the word after it, or one word late when that
       word starts a flit, and the link is released out of step: flits mix
       one lane's words from other stream positions with flit lock held.
     - serious
     - The ``os`` tag takes a two-byte training-set match only inside a
       training group (plan, section Classifier and tags).
     - Bench runs ``test=ts_data`` and ``test=ts_boundary``, failing on
       N1's and C0's RTL and passing on N2's and C1's (runs/n2-faults.rst,
       runs/c1-eco.rst).
   * - F3
     - An x4 link whose flit words match a training-set symbol on three or
       four lanes of its quad at the same word: the quad vote removes the
       word. N1 lets every flit up to the next SKP set out one word off when
       the word starts a flit after a SKP set, and a first mend of F2 that
       changed only the boundary tag did so at any word.
     - serious
     - The same fix as F2: such a word is data in the FIFO, so the vote
       never removes it.
     - Bench run ``test=ts_vote``, failing on N1's and C0's RTL and on the
       first mend's and passing on N2's and C1's (runs/n2-faults.rst,
       runs/c1-eco.rst).
