Release 1.1
===========

Release 1.1 adds revision C0 to release 1.0's A0 and B1. It was signed off by
one ``make signoff`` on a clean clone of commit 8a65e0d beside the project's
folder, on 2026-12-21, with::

    make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_RECORD=--record SIGNOFF_RELEASE=--release

The later commits up to the release commit change the CI steps, the proof of
C0 against B1 and the documents, and no file that the run built from.

A0 and B1 unchanged
-------------------

The run built A0, B1 and C0 of both levels from synthesis (20:36 to 21:07,
slowed by a CI run and DRC runs beside it). A0's and B1's final netlists and
DEF equal those of release 1.0 byte for byte, so their sign-off of release
1.0 stands and the run did not sign them off again::

    sha256sum --check runs/release-1.0.sha256
    build/rxa_quad/final.v: OK
    build/rxa_quad/final.def: OK
    build/margay_rxa/final.v: OK
    build/margay_rxa/final.def: OK
    build/b1/rxa_quad/final.v: OK
    build/b1/rxa_quad/final.def: OK
    build/b1/margay_rxa/final.v: OK
    build/b1/margay_rxa/final.def: OK
    signoff: A0 and B1 equal release 1.0, whose sign-off stands

``runs/release-1.0.sha256`` was written by ``make release-hashes`` from the
build of the second release 1.0 run (commit dcfe38d). The project's own
working build, made with the same commits, gave the same C0 netlists and DEF
as this run's, byte for byte, and the DRC seeds and pictures below ran on it.

Sign-off of C0
--------------

The quad's first run records its figures, and its release run and the top's
first run follow it; the top's release run follows the top's first run.

.. list-table::
   :header-rows: 1

   * - run
     - started
     - ended
     - verdict
   * - ``rxa_quad_c0``, recording
     - 21:07
     - 21:25
     - SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels,
       faults, record
   * - ``rxa_quad_c0``, release
     - 21:25
     - 21:51
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels,
       faults
   * - ``margay_rxa_c0``, recording
     - 21:25
     - 22:39
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, faults,
       record
   * - ``margay_rxa_c0``, release
     - 22:39
     - 23:42
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults

Each release run compared its figures with the rows that the first run of
its configuration had written to runs/signoff.csv, and its record check
passed. The top's release run ended::

    SIGNOFF PASS margay_rxa_c0: 31 passed; not applicable: antenna, rebuilt, faults

Lines of the top's first run::

    PASS  frozen       4 of 4 items passed, 806 s
    PASS  power        7 of 7 items passed
    PASS  ir           2 of 2 items passed, 2582 s
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS margay_rxa_c0: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``frozen`` check found 0 changes in ports, pins, pin order and outline
against A0's routed layout at each level, and the goals read 128 bytes per
cycle (at least 128), 21 cycles (at most 22), a die of 76,780 um2 (at most
76,780) and 115.12 mW (at most 117).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (A0)
     - C0
   * - workload power of the block
     - 130.0 mW
     - 115.1 mW
   * - setup at SS, quad and top
     - +128.6 ps, +20.1 ps
     - +99.1 ps, +35.0 ps
   * - hold at FF, quad and top
     - +9.5 ps, +12.8 ps
     - +9.1 ps, +10.1 ps
   * - static IR drop, quad; top VSS and VDD
     - 0.78%; 1.23% and 1.05%
     - 0.76%; 1.11% and 0.96%
   * - quad utilization, routed
     - 55.2%
     - 55.3%
   * - cells at synthesis, quad and top
     - 16,851 and 37,523
     - 16,691 and 33,021
   * - placed cells, quad and top
     - 19,997 and 70,754
     - 20,170 and 73,841
   * - mutants killed, quad and top (control mutants)
     - 93.3% (90.0%) and 93.3% (95.0%)
     - 93.3% (85.0%) and 93.3% (95.0%)
   * - line and branch coverage, top
     - 99.5% and 99.2%
     - 99.5% and 99.2%
   * - DRC violations, router markers
     - 0, 0
     - 0, 0

The top's clock tree holds 10,430 registers at SS with 63.6 ps of skew, and
the quads' pins are clocked 40 to 52 ps after the strip's mean, against 16 to
21 ps in A0, because the trees behind the new gates sit at the ends of the
strip's tree. The top's worst setup path runs from ``flit_ready`` to the
output register (34.7 ps in the flow's report), and the quad's worst path at
sign-off from a scan input port to the first flop of its chain (+99.1 ps).
The routed pictures are
``margay_rxa_c0-routed.png`` (the cells' density, drawn from the routed
top's DEF before fill) and ``rxa_quad_c0-route.png``: the top's cells crowd
the staging around the buffer as in A0, and the quad's lanes fill their
columns as in A0.

Own checks of C0
----------------

``make own-checks-c0`` ran after the sign-off runs (23:42 to 23:46), on C0's
final databases and RTL, and every check passed with no row in
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 16 chains in the quad with 3,037 scan flops, 108 in the top with its
       quads (10,426 of the top's own scan flops), every chain traced and
       shifted
   * - flat timing
     - setup +26.1 ps at SS, hold +27.4 ps at SS and +10.5 ps at FF
   * - SLVT share
     - quad 4.7% (955 of 20,170 cells), top 5.2% (3,865 of 73,841)
   * - spare cells, any one flop taken
     - quad 2.62% of the cells, every point within 18.9 um of a group, and
       within 18.9 um of a group with a free flop of its clock whichever
       spare flop is taken; top 2.69%, 18.4 um and 18.4 um
   * - respin reserve
     - every lane keeps 120 ps at SS: 248.0, 251.1, 228.9 and 218.9 ps
   * - strip congestion
     - no overflow in the full-capacity route of the top
   * - four-state
     - no control output unknown after reset

DRC seeds
---------

The DRC check draws a sample of windows. Each C0 level ran it twice more on
the same layouts, with ``--only drc --seed 2`` and ``--seed 3`` and an output
folder of its own (20:37 to 22:33). The report names no window it drew.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - violations
     - markers in rules that stock blocks break
   * - ``rxa_quad_c0``
     - release run
     - 36 of 78
     - 0
     - in the release run's report
   * - ``rxa_quad_c0``
     - seed 2
     - 36 of 78
     - 0
     - 13,885
   * - ``rxa_quad_c0``
     - seed 3
     - 36 of 78
     - 0
     - 13,375
   * - ``margay_rxa_c0``
     - release run
     - 166 of 826
     - 0
     - in the release run's report
   * - ``margay_rxa_c0``
     - seed 2
     - 166 of 826
     - 0
     - 186,462
   * - ``margay_rxa_c0``
     - seed 3
     - 166 of 826
     - 0
     - 189,903

C0 against B1
-------------

``make c0-lockstep`` ran on the release commit's sources at 21:40, with the
simulator at four jobs, in 41 s. Every run passed, each comparing every
output in every core cycle but the don't-cares:

.. list-table::
   :header-rows: 1

   * - runs
     - cycles compared
     - stimuli seen
   * - the twelve locked runs (``workload`` to ``respin``)
     - 5,139 to 69,003 a run, 414 cycles of ``resets`` in test mode left out
     -
   * - ``relock``: a lane slips to a new offset or polarity and retrains
     - 2,119
     - 10
   * - ``marker``: the marker at another offset in L0 data, lock counts 1
       and 4
     - 2,347
     - 23
   * - ``l0loss``: flit-lock loss in L0, sticky flag read and cleared
     - 1,611
     - 4
   * - ``ppm300``: +300 and -300 ppm, early removal and low-water holds
     - 17,901
     - 6
   * - ``softreset``: each quad's soft reset alone in traffic
     - 3,372
     - 14
   * - ``rstn``: ``rst_n`` alone in traffic
     - 1,419
     - 3
   * - ``stopped``: soft reset with the quad's receive clock stopped
     - 2,237
     - 12

``make c0-lockstep-planted`` applies ``tests/lockstep/planted.patch`` (a
locked lane's hunter starts no candidate) to a copy of C0 and passed by
failing four runs::

    c0-lockstep-planted: PASS, the planted difference was caught in 4 of 19 runs: lock errors relock marker
    LOCKSTEP FAIL: st_lane_lock differs at core_clk cycle 241 (241.500 ns): B1 16'hfff7, C0 16'hffff

``make c0-equiv`` (20:41 to 20:44) synthesized each level's C0 RTL and proved
the netlist against its own RTL and against B1's, all four proofs EQUIVALENT
(exit 0), with the registers free and the clock gates read as enables. The
quad compares 308 outputs and 576 register-file pins, the top 1,257 outputs
and 3,532 pins of its quads and register files. Planted changes ended
NOT-EQUIVALENT (exit 1) at each level: the hunter's gate without the held
complement matches (quad, 36 s) and R1's gate with its enable inverted (top,
204 s). The CI step ``equiv-c0`` passed in 190 s on a clean clone at 21:35.
The proofs leave out the placed and routed C0 netlists, which the sign-off's
``equiv`` check proves against C0's RTL, and scan mode, glitches on the gated
clocks and the converse direction of the free register relation.

Hand-off
--------

``make handoff`` in the project's working build (21:09 to 21:20) built the
views of A0, B1 and C0, each checked before it was collected. C0's abstract
equals A0's byte for byte, and its two SDC files read back with every port
delay equal to the block's own (9,768 in shift).

Not checked
-----------

The windows that no draw of the DRC check took were not checked. The proof
of C0 against B1 pairs no registers and leaves out scan mode and glitches on
the gated clocks. The power and IR figures count each register file at the
specification's 1.5 mW and leave out glitch power, which the activity of a
zero-delay run does not show.
