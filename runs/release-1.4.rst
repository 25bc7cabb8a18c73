Release 1.4
===========

Release 1.4 adds revision N2, N1 with two mends in the quad (runs/n2-faults.rst),
made by one scripted ECO stage on N1's routed quad (runs/n2-eco.rst), to
release 1.3's A0, B1, C0, N0 and N1. It is commit d8a441b. The N2 quad is
signed off with the release bars. The N2 top, whose netlists and DEF are N1's,
passes every check but the gate simulation item that N1's top fails too, which
stands in ``signoff/pending`` as a tool row (runs/n1-gatesim.rst), so its
recording run ends SIGNOFF OPEN and its release run fails.

The run
-------

On a clean clone of commit d8a441b beside the project's folder, with an empty
build folder::

    make -j3 signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_RECORD=--record SIGNOFF_RELEASE=--release

built A0, B1, C0, N0, N1 and N2 of both levels from synthesis (2026-12-23,
10:01 to 10:14), checked A0's, B1's, C0's, N0's and N1's files against their
releases, ran the sign-off command on ``rxa_quad_n2`` and ``margay_rxa_n2``
first recording their figures and then with the release bars (10:14 to
11:44), and ran the own checks of A0, B1, C0, N0, N1 and N2 (11:44 to 11:55).
Beside it ran the lane proof of the mutant proofs on N2's sources (proved in
982 s). A CI run of commit d1e3503, which adds to d8a441b only records and
the N2 release check, passed its 35 steps on another clean clone with an
empty HOME (12:08 to 12:17).

Earlier revisions unchanged
~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff: C0 equals release 1.1, whose sign-off stands
    signoff: N0 equals release 1.2, whose sign-off stands
    signoff: N1 equals release 1.3, whose sign-off record stands
    signoff: A0 and B1 equal release 1.0, whose sign-off stands

Commit 29cad91 renamed N1's ECO stage and added the core reset to the quad's
constraints before this run; N0 and N1 rebuilt from it had already matched
their hashes. N2's quad files are new, and its top's ``final.v`` and
``final.def`` have the same SHA-256 as N1's in runs/release-1.3.sha256
(runs/release-1.4.sha256).

Sign-off
~~~~~~~~

::

    signoff: rxa_quad_n2 ended at 10:22:11: SIGNOFF PASS rxa_quad_n2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: rxa_quad_n2-release ended at 10:32:55: SIGNOFF PASS rxa_quad_n2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: margay_rxa_n2 ended at 11:07:40: SIGNOFF OPEN margay_rxa_n2 (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: margay_rxa_n2-release ended at 11:44:33: SIGNOFF FAIL margay_rxa_n2 (not signed off): 29 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, faults

The top's gate simulation failed ``synth/test=config`` and
``final/test=config`` from all four starts at 1,006.5 ns ("a read header was
taken while the previous response was still waiting"), as N1's did; the other
22 items passed. The top has no frozen table, because the sign-off refuses a
start equal to the final layout.

.. list-table::
   :header-rows: 1

   * - figure
     - N1 (release 1.3)
     - N2
   * - quad setup SS, hold FF
     - +92.8 ps, +12.4 ps
     - +87.6 ps, +11.5 ps
   * - top setup SS, hold FF
     - +27.6 ps, +12.2 ps
     - +27.6 ps, +12.2 ps
   * - workload power, quad and block
     - 13.39 mW, 115.8 mW
     - 13.45 mW, 116.0 mW (goal at most 117.0)
   * - IR drop, quad and top
     - 0.82%, 1.27%
     - 0.83%, 1.28%
   * - quad cells added, removed, moved; nets rerouted (sign-off)
     - 102, 10, 0; 186
     - 289, 12, 0; 810
   * - quad mutants, all and control
     - 93.3%, 85.0%
     - 93.3%, 85.0% (survivors 2, 96, 101, 104, runs/mutants-n2.rst)

Own checks
~~~~~~~~~~

Every own check of every revision passed, except B1's spare cells, which stay
open on their row ``b1_spare_cells``. N2's:

.. list-table::
   :header-rows: 1

   * - check
     - N2
   * - scan shift
     - 16 chains a quad (longest 214), 108 at the top with the quads
       (longest 250), every chain shifts
   * - flat timing
     - setup SS +27.3 ps, hold SS +37.4 ps, hold FF +12.3 ps
   * - SLVT share
     - quad 1.7% of 20,398 cells, top 10.1% of 77,038
   * - spare cells, any one flop taken
     - quad 2.61% within 17.3 um, top 2.61% within 18.2 um
   * - respin reserve
     - lanes 0 to 3: 200.0, 209.8, 214.8, 171.9 ps (120 ps needed)
   * - strip congestion, four-state, top floorplan
     - pass; 0 of 1,044 lane and clock pins outside their slots
   * - quad pins held against N1
     - 623 of 623 kept, 0 new
   * - gate simulation of both top netlists over the N2 quads' RTL
     - 5 of 5 starts passed on each

DRC seeds
~~~~~~~~~

Each N2 level ran the DRC check twice more, with ``--only drc --seed 2`` and
``--seed 3`` and an output folder of its own, on this run's build (quad
about 4 minutes, top about 23 minutes each). The report names no window it
drew.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - violations
     - markers in rules that stock blocks break
   * - ``rxa_quad_n2``
     - release 1.4 run
     - 36 of 75
     - 0
     - 14,373
   * - ``rxa_quad_n2``
     - seed 2
     - 36 of 75
     - 0
     - 14,061
   * - ``rxa_quad_n2``
     - seed 3
     - 36 of 75
     - 0
     - 14,584
   * - ``margay_rxa_n2``
     - release 1.4 run
     - 167 of 832
     - 0
     - 195,965
   * - ``margay_rxa_n2``
     - seed 2
     - 167 of 832
     - 0
     - 200,374
   * - ``margay_rxa_n2``
     - seed 3
     - 167 of 832
     - 0
     - 197,025

Not run: DRC beyond these samples of windows, and the proofs' planted inputs
on N2's sources.
