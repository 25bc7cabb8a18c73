Surviving mutants of C0
=======================

The sign-off's mutant check of the release 1.1 run left five mutants of the
quad (``rxa_quad_c0``) and three of the top (``margay_rxa_c0``) alive, the same
in each configuration's recording and release runs. Each was made again as a
patch on a copy of C0's sources and run on the lockstep bench, which compares
every output of C0 with B1's in every core cycle. Three of them can't change
any port in functional mode. Four are caught by runs that ``make
c0-lockstep`` already held, two of them only by the chance alignment of a
FIFO entry in one run. Two new runs, ``parkfull`` and ``dissent``, catch the
remaining mutant and those two on purpose, and ``make c0-lockstep`` now runs
them.

Verdicts
--------

The place and change follow the sign-off's mutants.csv of each level. Where
that wording leaves the bit open, the mutated netlist of the check was read.
The failing line is the first ``LOCKSTEP FAIL`` line of the run, from the
lockstep runs of 00:57 to 01:03 on 2026-12-22.

.. list-table::
   :header-rows: 1

   * - mutant
     - level, draw
     - place
     - change
     - answer
   * - 1
     - quad, all
     - ``rxa_fifo_read.v:191``, ``u_read.g_lane[1].u_read.missed``
     - the flush loads ``missed`` with 1 instead of 0
     - Equivalent. After a flush no lane reads until every lane of the quad
       has parked on its own boundary, so the first read takes four boundary
       words, the vote is a boundary and ``missed`` is loaded with 0, the
       inverse of lane 1's own boundary tag, before ``boundary_miss`` can use
       the flushed value. No run fails.
   * - 30
     - quad, all
     - ``rxa_lane_fifo.v:78``, ``g_lane[2].u_fifo.tag_boundary`` (entry 38)
     - ``wbin[2]`` stuck at 1 in entry 38's slot compare, so the write of
       entry 34 also writes entry 38's tags
     - ``parkfull`` (new):
       ``LOCKSTEP FAIL: st_flush differs at core_clk cycle 3980 (3980.500 ns): B1 4'h0, C0 4'h1``
   * - 96
     - quad, control
     - ``rxa_quad_read.v:162``, ``u_read.q2t_boundary``
     - ``~voted_os`` stuck at 1
     - Equivalent. The lane front end tags a word as an ordered set or as a
       boundary, never both, so three-of-four votes for both would need two
       lanes with both tags. No run fails.
   * - 101
     - quad, control
     - ``rxa_lane_fifo.v:78``, ``g_lane[1].u_fifo.tag_os`` (entry 22)
     - the slot compare inverted for the ordered-set tag of entry 22 only,
       which then holds the tag of the entry written next to it
     - ``dissent`` (new):
       ``LOCKSTEP FAIL: st_flit_lock differs at core_clk cycle 672 (672.500 ns): B1 4'hf, C0 4'h7``;
       also ``l0loss`` at cycle 1408, by chance
   * - 104
     - quad, control
     - ``rxa_quad_status.v:47``, ``u_status.g_lane[2].os_req``
     - the value that ``os_req`` keeps when the condition is false stuck at 1
     - every run, for example ``workload``:
       ``LOCKSTEP FAIL: st_os_type differs at core_clk cycle 102 (102.500 ns): B1 48'hd9ea281b56f6, C0 48'hd9ea281b5776``
   * - 10
     - top, all
     - ``rxa_lane_fifo.v:77``, ``u_quad1.g_lane[3].u_fifo.tag_os[0]``
     - stuck at 0
     - ``dissent`` (new):
       ``LOCKSTEP FAIL: st_flit_lock differs at core_clk cycle 1226 (1226.500 ns): B1 4'hf, C0 4'hd``;
       also ``ppm`` at cycle 64870, by chance
   * - 11
     - top, all
     - ``rxa_flit_read.v:171``, ``u_flit_path.u_read.read_valid``
     - the value after ``read_valid <= 1'b0;`` stuck at 0, so the read data
       counts as stale after any cycle without a read
     - ``backpressure``:
       ``LOCKSTEP FAIL: flit_valid differs at core_clk cycle 397 (397.500 ns): B1 1'h0, C0 1'h1``
   * - 98
     - top, control
     - ``rxa_flit_queue.v:86``, ``u_flit_path.u_queue.several``
     - ``count > 6'd2`` stuck at 0
     - Equivalent. ``several`` is read only as ``queue_several &&
       !take_second``, and ``pop`` is the registered first beat, so in every
       cycle with ``pop`` high the output holds a new beat 0 and
       ``take_second`` is high. No run fails.

Mutants 10, 30 and 101 need a second fault that the bench has to make. The
quad votes three of four on each word's ordered-set tag, so one lane's wrong
tag only shows when another lane of the quad dissents on the same word. Entry
38's boundary tag in mutant 30 is wrong only while a lane sits parked with its
FIFO nearly full, and it changes nothing unless a flush then makes the lane
discard past entry 38.

Making the mutants
------------------

``tests/mutants/`` holds the eight patches and four exact variants (below),
each headed as a mutant of the sign-off draw, and ``run_mutant.sh``, which
applies one to a copy of
``build/c0/source`` and runs the named lockstep runs on it. Each patch changes
one line, except mutant 101's, which changes two because entry 22's
ordered-set and boundary tags share the condition. Mutant 104's line keeps its
condition and loads 1 where the register would hold, and mutant 11's adds the
missing ``else`` that loads 0.

``rxa_fifo_read`` and ``rxa_lane_fifo`` have no lane index, so patches 1, 10,
30 and 101 change the named bit or entry in every lane, and patch 10 in every
quad as well. The quad's mutants were drawn on ``rxa_quad`` itself, so they
act in all four quads of the top's bench, as in the sign-off. Because every
lane then carries the fault, the vote no longer hides patches 10 and 101, and
they fail in many runs. Each of these four also has an exact variant
(``mutant-NN-exact.patch``), which adds a parameter and sets it from the
generate loop, and for mutant 10 from ``u_quad1`` alone. The exact variants
decide the verdicts above.

.. list-table::
   :header-rows: 1

   * - mutant
     - one-line patch
     - exact variant
   * - 1
     - 21 of 21 runs pass
     - 21 of 21 runs pass
   * - 30
     - fails ``parkfull`` alone
     - fails ``parkfull`` alone
   * - 96
     - 21 of 21 runs pass
     -
   * - 101
     - fails 14 of 21 runs
     - fails ``dissent`` and ``l0loss``
   * - 104
     - fails all 21 runs
     -
   * - 10
     - fails 17 of 21 runs
     - fails ``dissent`` and ``ppm``
   * - 11
     - fails ``backpressure`` alone
     -
   * - 98
     - 21 of 21 runs pass
     -

The runs that ``make c0-lockstep`` held before catch the exact mutants 10 and
101 once each. A probe of the quad votes showed why. In ``ppm`` the bit error
of one lane's SKP word in quad 1 lands at entry 0, where B1's head tags read
``1101`` (lane 3 to lane 0) and C0's ``0101``. In ``l0loss`` the false
ordered-set words on three lanes of quad 0 reach lane 1 at entry 22, where
B1's tags read ``1011`` and the link is flushed, and C0's read ``1001`` and it
is not. Rerun with the bench seeds 2 to 5 instead of the runs' own, neither
run caught its mutant, so these catches rest on the seeds alone.

New runs
--------

``dissent`` brings up four x4 links with an ordered set of one to three SKP
words after every flit. In every ordered set it corrupts the SKP end of one
lane of each link, taking a different lane from one set to the next, since a
lane that misses two voted boundaries in a row reports an error. A probe of
B1's quad reads counts, for each lane and FIFO entry, the reads in which the
lane takes the last word of an ordered set, with a data word behind it,
while exactly one other lane dissents. The run goes on until all 1,024 lane
entries are covered, and fails if 40,000 cycles pass first. Every link must
stream with no flush::

    LOCKSTEP STIMULUS 1 at cycle 5656: every lane read the last word of an ordered set against one dissenting lane at each of its 64 FIFO entries, in 5393 cycles
    LOCKSTEP DONE: 5840 core_clk cycles compared, 0 not compared (test mode until a reset), flit_valid high in 4155, cfg_out_valid high in 10, 0 differing edges

``parkfull`` brings up x16 with an ordered set after every flit and puts one
lane, at position 0, 1 or 3 of its quad, in electrical idle. That lane never
parks, so the link stays up and waits while the other fifteen lanes park, fill
to 64 words and overflow. Every overflow flushes the link, and they park
again at the next boundary with the FIFO nearly full. A probe counts parks in
which one of the three entries written last, just behind the head, holds a
boundary while no entry from the head up to four entries past it does. The
run waits for that case at entry 34 of a lane at position 2, which is where
mutant 30 moves the next park to entry 38. It then spaces the ordered sets 16
to 24 flits apart. Each flush then discards more words than the 24 cycles
for which lane errors are ignored, so the next flush waits for the first lane
to overflow, and a lane parked one boundary early flushes the link early.
Last, the far end retrains, the idle lane returns and the link must come
back::

    103 flushes, 810 parks with a boundary just behind the head, at 630 of the 1024 lane entries
    LOCKSTEP STIMULUS 1 at cycle 3498: lanes at position 2 parked 4 times with a boundary at entry 34 just behind the head and none up to entry 38, in 3100 cycles
    LOCKSTEP STIMULUS 2 at cycle 7498: link 0 flushed 94 times in 4000 cycles with boundaries 16 to 24 flits apart
    LOCKSTEP DONE: 9164 core_clk cycles compared, 0 not compared (test mode until a reset), flit_valid high in 232, cfg_out_valid high in 6, 0 differing edges

A first version without the sparse phase reached the case and passed with
mutant 30 in. C0's lanes at position 2 parked at entry 38, one boundary
behind B1's, but with ordered sets after every flit each flush came when the
24 cycles ran out, whichever lane overflowed first.

With the bench seeds 2 to 9, ``parkfull`` passed on C0 and failed with the
exact mutant 30 each time. With seeds 2 to 7, ``dissent`` passed on C0,
covering the 1,024 entries in 6,484 to 10,194 cycles, and failed with each
exact mutant, 10 and 101.

The new probes run in the existing process of each quad. Sixteen processes
of their own changed the random draws of the other runs (``relock`` compared
2,102 cycles instead of 2,119), and ``marker`` then failed to place its
markers in a flit.

Commands
--------

The runs were made on the working tree from 00:57 to 01:06 on 2026-12-22,
each at four jobs, with the lockstep folders outside the repository::

    make b1-source c0-source
    make c0-lockstep LOCKSTEP_DIR=<folder>
    make c0-lockstep LOCKSTEP_C0_SOURCE=<mutated copy> LOCKSTEP_DIR=<folder>   # each of the 12 patches
    make c0-lockstep-planted LOCKSTEP_DIR=<folder>

The whole ``make c0-lockstep`` ran 21 runs in 33 s on unmutated C0::

    c0-lockstep: 21 passed, 0 failed of 21 runs

The planted difference is still caught::

    c0-lockstep-planted: PASS, the planted difference was caught in 4 of 21 runs: lock errors relock marker

To see a new run fail with its mutant, run for example::

    tests/mutants/run_mutant.sh tests/mutants/mutant-30-exact.patch parkfull
    tests/mutants/run_mutant.sh tests/mutants/mutant-10-exact.patch dissent
    tests/mutants/run_mutant.sh tests/mutants/mutant-101-exact.patch dissent

The script ends with ``mutants: NAME caught by N run(s)`` (exit 0) or
``mutants: NAME not caught`` (exit 1), and exits with 2 when the patch does
not apply or the bench does not run. Its copies go to ``build/mutants``, or
to ``MUTANT_DIR``.

Not run
-------

The sign-off's mutant check was not run again. It runs the locked bench, not
the lockstep bench, so its counts of killed mutants (93.3% at each level)
stay as recorded in the release 1.1 run. The three equivalences are argued
from the RTL and the interface description (section Revision C0). They were
not proved, and the equivalence checker was not run on them. The lockstep
bench, which ran them all without a difference, compares only functional
mode, so scan mode was not checked. Each new run was tried with 6 to 8 bench
seeds. ``make c0-lockstep`` itself runs each with the seed of its test name.
The CI step ``lockstep-c0`` was not run as a whole (``make ci``).

Proofs of the equivalent mutants
--------------------------------

Mutants 1, 96 and 98 are now proved equal to C0 at the ports of the unit that
holds them, in functional mode from reset. Each proof places the mutated unit
beside the real one, feeds both from the same nets and asserts that every
output of the two agrees. Where the outputs agree in every reachable state,
the rest of the design sees the same values from both, so the mutated
partition equals C0 at its ports. The model checker proves each assertion by
induction, together with lemmas that are asserted and proved in the same run.
This replaces the statement under Not run that the three equivalences were
not proved.

.. list-table::
   :header-rows: 1

   * - mutant
     - before
     - after
   * - 1, one-line patch and exact variant
     - equivalent by reading, 21 of 21 runs pass
     - proved on ``rxa_quad_read``
   * - 96
     - equivalent by reading, 21 of 21 runs pass
     - proved on ``rxa_quad_read``
   * - 98
     - equivalent by reading, 21 of 21 runs pass
     - proved on ``rxa_flit_path``

The proofs ran from 20:40 to 20:47 on 2026-12-22 on the working tree, with C0's
sources from ``make c0-source``. The depth is the number of steps over which
the induction runs.

.. list-table::
   :header-rows: 1

   * - proof
     - unit
     - proved
     - assumed
     - depth
     - time
   * - ``front-tags``
     - ``rxa_lane_rx``, with the hunter cut out
     - tag rule: after the receive reset, no word is written with both the
       ordered-set and the boundary tag
     - nothing
     - 2
     - 0 s
   * - ``read-rule``
     - ``rxa_quad_read``
     - read rule: a lane reads only a word that it holds, and two words when
       the read drops one
     - nothing
     - 2
     - 0 s
   * - ``lane``
     - one lane (``rxa_quad_reset``, ``rxa_lane_fifo`` and
       ``rxa_fifo_read``) on two free clocks
     - head rule: while the core side runs, a visible head never carries
       both tags, and it stays visible with its tags until the read pointer
       moves. 25 lemmas tie the pointers, their synchronized copies and the
       reset control together.
     - tag rule, read rule, and ``rst_n`` low from power-on through a core
       clock edge
     - 1
     - 399 s
   * - ``mutant-01``, ``mutant-01-exact``, ``mutant-96``
     - ``rxa_quad_read``
     - every output equal from the first reset edge, ``q2t_data`` from the
       second
     - head rule on each lane, and ``fifo_rst_n`` low in the first cycle
     - 3
     - 2 to 3 s
   * - ``mutant-98``
     - ``rxa_flit_path``, with the stages, crossbar, slot pool, buffer and
       reassembly cut out
     - every output of the queue and its reader equal from the first core
       edge
     - ``rst_n`` low in the first cycle, ``scan_en`` low, and the mutated
       queue and reader powering up in the state of the real ones
     - 2
     - 9 s

The read-side proofs rest on the head rule, which the lane proof gives. The
lane proof takes the tag rule and the read rule, and both of these are proved
without any assumption, so no proof assumes what it helps to prove.

For mutant 96 the head rule is enough, because a vote for both tags would
need two lanes whose heads carry both. For mutant 1 a lemma states that after
a flush, until the next read, every lane either discards or holds a boundary
at its head. The first read after a flush therefore takes four boundary
words and loads ``missed`` with 0 in both copies. For mutant 98 a lemma
states that the registered ``pop`` is high only in the cycle of a second beat
(``flit_valid`` high, ``flit_beat`` low), which hides ``several`` from the
reader.

The runs end with::

    proofs: lane: proved in 399 s
    mutant-proofs: PASS, 7 of 7 proved

Each proof was also run on a bad input, from 20:49 to 20:51. A bad input
takes a search for a counterexample of up to 24 steps, and it must find one.
The planted patches in ``tests/mutants/prove/`` are headed as deliberate test
bugs.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - failing assertion
     - step
   * - ``front-tags-planted``
     - ``planted-front.patch``, a word after an ordered set is tagged as a
       boundary even where it is an ordered set
     - tag rule
     - 6
   * - ``read-rule-planted``
     - ``planted-read-rule.patch``, the quad reads on the command alone
     - read rule, two words for a read that drops one
     - 0
   * - ``lane-planted``
     - ``planted-lane.patch``, the FIFO stores the boundary tag of an
       ordered-set word as set
     - lemma on the tags written since the receive reset
     - 8
   * - ``read-planted``
     - ``planted-read.patch`` in place of a mutant, a lane reports its first
       boundary miss instead of its second in a row
     - ``q2t_error`` equal
     - 4
   * - ``mutant-01-unassumed``, ``mutant-01-exact-unassumed``
     - mutant 1 without the head rule
     - lemma on ``missed``
     - 5
   * - ``mutant-96-unassumed``
     - mutant 96 without the head rule
     - ``q2t_boundary`` equal
     - 3
   * - ``mutant-98-caught``
     - mutant 11's patch in place of mutant 98's
     - register pairs of the queue and reader
     - 5

::

    mutant-proofs-planted: PASS, 8 of 8 bad inputs ended with a counterexample

With mutant 30's patch in the lane FIFO, the lane proof did not close. Its
induction failed at the head rule after 61 s. A counterexample from reset
would need the FIFO to wrap, and it was not searched for.

Limits of the proofs
~~~~~~~~~~~~~~~~~~~~

- Scan mode is not covered, because ``scan_mode`` and ``scan_en`` are held
  at 0.
- The synchronizers are modelled without metastability, so each stage takes
  the value from before the edge. The two clocks run at any ratio and phase,
  and edges in the same step are included.
- ``rst_n`` is held low from power-on through at least one ``core_clk`` edge
  and released once, on an edge of either clock. A later reset that spans a
  core edge leads to the same states, because power-on may leave any state.
  A reset pulse that spans no core edge is not covered. The interface
  specification (section Resets) states no minimum length for it.
- The lane unit (``tests/mutants/prove/lane.sv``) copies ``rxa_quad``'s
  wiring of one lane. This copy was checked by reading. It uses the clock
  gate model of ``tb/models``.
- The register files are cut out. Their read data is free and reaches both
  copies alike. A cut-out block gives any value in every step, which includes
  every value that the real block can give.
- The queue's and the reader's own RTL assertions are taken out of the
  ``mutant-98`` run, because they hold only with the stages in place.
- Before the first reset edge the copies hold unrelated power-up values, so
  the comparisons start at that edge.

Earlier attempts
~~~~~~~~~~~~~~~~

The equivalence checker was tried first, in its mode that compares both
designs from reset. On the whole quad with mutant 96 (17:10 to 17:17) and on
``rxa_flit_path`` with mutant 98 (17:19 to 17:23) it gave no answer within its
300 s budget, with exit 2, and mutant 1 was not tried. These jobs were written
by hand in the build folder and are not kept. The model checker's
reachability engine, which needs no lemmas, did not finish within 15 minutes
on the whole quad with mutant 96, within 15 minutes on one lane, or within
10 minutes on ``rxa_quad_read`` with mutant 96. The proofs therefore use
induction with written lemmas.

Running the proofs
~~~~~~~~~~~~~~~~~~

``tests/mutants/proofs.mk`` holds two targets::

    make mutant-proofs
    make mutant-proofs-planted

``mutant-proofs`` passes only when all seven proofs close. A counterexample,
a timeout (``PROOF_TIMEOUT``, 900 s by default) or a run that cannot start
fails it. ``mutant-proofs-planted`` passes only when each of the eight bad
inputs ends with a counterexample. To run one proof, use
``tests/mutants/prove/run_proof.sh NAME``, which exits with 0 when the proof
closes, 1 on a counterexample and 2 when it is undecided or cannot run. Each
run writes its job and log to ``build/mutant-proofs/NAME``, or to
``MUTANT_PROOF_DIR``. The runs above were made with that folder outside the
repository and with ``tests/mutants/proofs.mk`` read as a second makefile
(``make -f Makefile -f tests/mutants/proofs.mk``). The sign-off's mutant check
was not run again.
