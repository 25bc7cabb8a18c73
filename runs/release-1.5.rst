Release 1.5
===========

Release 1.5 adds stepping C1 of the switch die, C0 with N2's two quad mends
(runs/n2-faults.rst), made by one scripted ECO stage on C0's routed quad
(runs/c1-eco.rst), to release 1.4's A0, B1, C0, N0, N1 and N2. It is commit
b8c4ad2. Both C1 levels are signed off with the release bars.

The run
-------

On a clean clone of commit b8c4ad2 beside the project's folder, with an empty
build folder::

    make -j3 signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_RECORD=--record SIGNOFF_RELEASE=--release

built A0, B1, C0, N0, N1, N2 and C1 of both levels from synthesis
(2026-12-25, 19:18 to 19:38), checked the files of A0 to N2 against their
releases, ran the sign-off command on ``rxa_quad_c1`` and ``margay_rxa_c1``
first recording their figures and then with the release bars (19:38 to
21:02), and ran the own checks of every revision (21:02 to 21:30). The machine
also carried, for part of that time, CI runs of commits 61818e1 and 842e4db
(each 40 of 40 steps passed with an empty HOME) and the sign-off runs and
proofs of the working tree. The later commits hold the C1 release record,
the release check of C1, a planted input of the mutant proofs for the
mended front end, and documents.

Earlier revisions unchanged
~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff: C0 equals release 1.1, whose sign-off stands
    signoff: N0 equals release 1.2, whose sign-off stands
    signoff: N1 equals release 1.3, whose sign-off record stands
    signoff: N2 equals release 1.4, whose sign-off record stands
    signoff: A0 and B1 equal release 1.0, whose sign-off stands

C1's quad files are new, and its top's ``final.v`` and ``final.def`` have the
same SHA-256 as C0's in runs/release-1.1.sha256 (runs/release-1.5.sha256).

Sign-off
~~~~~~~~

::

    signoff: rxa_quad_c1 ended at 19:47:03: SIGNOFF PASS rxa_quad_c1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: rxa_quad_c1-release ended at 19:59:21: SIGNOFF PASS rxa_quad_c1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: margay_rxa_c1 ended at 20:28:46: SIGNOFF PASS margay_rxa_c1: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: margay_rxa_c1-release ended at 21:01:51: SIGNOFF PASS margay_rxa_c1: 31 passed; not applicable: antenna, rebuilt, faults

The top's gate simulation passed every item on C0's top netlists, which are
C1's, and its frozen table found C1's ports, pins, pin order and outline
equal to A0's.

.. list-table::
   :header-rows: 1

   * - figure
     - C0 (release 1.1)
     - C1
   * - quad setup SS, hold FF
     - +99.1 ps, +9.1 ps
     - +98.9 ps, +9.5 ps
   * - top setup SS, hold FF
     - +35.0 ps, +10.1 ps
     - +35.0 ps, +10.1 ps
   * - workload power, quad and block
     - 13.64 mW, 115.1 mW
     - 13.69 mW, 115.4 mW (goal at most 117.0)
   * - IR drop, quad and top
     - 0.76%, 1.11%
     - 0.76%, 1.12%
   * - quad cells added, removed, moved; nets rerouted (sign-off)
     -
     - 260, 11, 0; 788
   * - quad mutants, all and control
     -
     - 96.7%, 85.0% (survivors 2, 96, 101, 104, runs/mutants-c1.rst)
   * - top mutants, all and control
     -
     - 93.3%, 95.0% (survivors 10, 11, 98)

Own checks
~~~~~~~~~~

Every own check of every revision passed, except B1's spare cells, which stay
open on their row ``b1_spare_cells``. C1's:

.. list-table::
   :header-rows: 1

   * - check
     - C1
   * - scan shift
     - 16 chains a quad (longest 211), 108 at the top with the quads
       (longest 250), every chain shifts
   * - flat timing
     - setup SS +26.0 ps, hold SS +27.4 ps, hold FF +10.5 ps
   * - SLVT share
     - quad 4.7% of 20,419 cells, top 5.2% of 73,841
   * - spare cells, any one flop taken
     - quad 2.59% within 18.9 um, top 2.69% within 18.4 um
   * - respin reserve
     - lanes 0 to 3: 248.0, 251.1, 229.1, 218.9 ps (120 ps needed)
   * - strip congestion, four-state
     - pass
   * - quad pins held against C0
     - 617 of 617 kept, 0 new

DRC seeds
~~~~~~~~~

Each C1 level ran the DRC check twice more, with ``--only drc --seed 2`` and
``--seed 3`` and an output folder of its own, on the working build, whose
C1 final netlists and DEF equal this run's. The report names no window it
drew.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - violations
     - markers in rules that stock blocks break
   * - ``rxa_quad_c1``
     - release 1.5 run
     - 36 of 78
     - 0
     - 14,076
   * - ``rxa_quad_c1``
     - seed 2
     - 36 of 78
     - 0
     - 13,906
   * - ``rxa_quad_c1``
     - seed 3
     - 36 of 78
     - 0
     - 13,487
   * - ``margay_rxa_c1``
     - release 1.5 run
     - 166 of 826
     - 0
     - 184,033
   * - ``margay_rxa_c1``
     - seed 2
     - 166 of 826
     - 0
     - 186,506
   * - ``margay_rxa_c1``
     - seed 3
     - 166 of 826
     - 0
     - 189,903

Not run: DRC beyond these samples of windows.
