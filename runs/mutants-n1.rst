Surviving mutants of N1
=======================

The sign-off's mutant check of both N1 levels passes its bars, with five
survivors in the quad (``rxa_quad_n1``) and four in the top
(``margay_rxa_n1``). The quad's draw and survivors are exactly C0's. The top
keeps C0's three and adds one in the new threshold logic, mutant 25, which no
run caught. A new run of the N1 bench, ``skip_lanes``, now catches it. Of the
other eight, five fail a run of the N1 lockstep bench, and three can't change
any port in functional mode.

Check results
-------------

Each level's check ran with ``--only mutants`` on 2026-12-22, from the working
tree with ``eco/n1-bench.patch`` as it stood before ``skip_lanes`` was added.
The release column is a copy of the top's configuration without its
``[[extra_bench]]``, so it counts the locked bench's twelve runs alone, as a
release run does.

.. list-table::
   :header-rows: 1

   * - level
     - started
     - all (bar 85%)
     - control (bar 70%)
     - survivors
   * - quad
     - 18:27
     - 28 of 30, 93.3% (1 equivalent)
     - 17 of 20, 85% (2 equivalent)
     - 1, 30, 96, 101, 104
   * - top, with the six SKIP_CFG runs
     - 18:32
     - 27 of 30, 90%
     - 19 of 20, 95%
     - 10, 11, 25, 98
   * - top, locked bench alone
     - 18:43
     - 27 of 30, 90%
     - 19 of 20, 95%
     - 10, 11, 25, 98

The draw and every verdict are the same with and without the extra bench.
The six SKIP_CFG runs catch no drawn mutant that the locked runs miss, so a
release run will pass the mutant bars with one mutant to spare at the top
(26 of 30 is the least that passes).

Only one drawn mutant lies in N1's new logic: top mutant 25, in the quads'
compare. The draw holds none in the parser's 8'h0A decode or range check, in
``u_cfg.u_regs.skip_threshold`` or in the quads' copy register, and none in
the quad's own draw. The check therefore says nothing about that logic. The
planted faults of ``make n1-planted`` test it instead.

Verdicts
--------

The place and change follow each level's mutants.csv. Each mutant was run as
a patch on a copy of N1's sources (below). The lockstep lines come from the
runs of 18:48 to 18:50 and compare N1 with N0, and the bench line from the
run of 19:10.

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
     - Proved equivalent on N1's sources (below). After a flush no lane
       reads until all four lanes of the quad have parked on a boundary, so
       the first read loads ``missed`` with 0 before ``boundary_miss`` can use
       it. All 21 lockstep runs pass.
   * - 30
     - quad, all
     - ``rxa_lane_fifo.v:78``, ``g_lane[2].u_fifo.tag_boundary`` (entry 38)
     - ``wbin[2]`` stuck at 1 in entry 38's slot compare
     - lockstep ``parkfull``:
       ``LOCKSTEP FAIL: st_flush differs at core_clk cycle 3980 (3980.500 ns): N0 4'h0, N1 4'h1``
   * - 96
     - quad, control
     - ``rxa_quad_read.v:171``, ``u_read.q2t_boundary``
     - ``~voted_os`` stuck at 1
     - Proved equivalent on N1's sources (below). A word is tagged as an
       ordered set or as a boundary, never both, so both votes can't pass
       together. All 21 lockstep runs pass.
   * - 101
     - quad, control
     - ``rxa_lane_fifo.v:78``, ``g_lane[1].u_fifo.tag_os`` (entry 22)
     - the slot compare inverted for the ordered-set tag of entry 22
     - lockstep ``dissent``:
       ``LOCKSTEP FAIL: st_flit_lock differs at core_clk cycle 672 (672.500 ns): N0 4'hf, N1 4'h7``
   * - 104
     - quad, control
     - ``rxa_quad_status.v:47``, ``u_status.g_lane[2].os_req``
     - the value kept when the condition is false stuck at 1
     - lockstep ``workload``:
       ``LOCKSTEP FAIL: st_os_type differs at core_clk cycle 102 (102.500 ns): N0 48'hd9ea281b56f6, N1 48'hd9ea281b5776``
   * - 10
     - top, all
     - ``rxa_lane_fifo.v:77``, ``u_quad1.g_lane[3].u_fifo.tag_os[0]``
     - stuck at 0
     - lockstep ``dissent``:
       ``LOCKSTEP FAIL: st_flit_lock differs at core_clk cycle 1226 (1226.500 ns): N0 4'hf, N1 4'hd``
   * - 11
     - top, all
     - ``rxa_flit_read.v:171``, ``u_flit_path.u_read.read_valid``
     - the value after ``read_valid <= 1'b0;`` stuck at 0
     - lockstep ``backpressure``:
       ``LOCKSTEP FAIL: flit_data differs at core_clk cycle 397 (397.500 ns)``, first differing byte 43
   * - 25
     - top, all
     - ``rxa_fifo_read.v:182``, ``u_quad3.u_read.g_lane[1].u_read.fill_high``
     - bit 3 of the threshold stuck at 1 in ``fill > {1'b0, skip_threshold}``
     - N1 bench ``skip_lanes`` (new):
       ``[61240.500 ns] FAIL: link 3 removed no ordered-set word within 5000 cycles``
   * - 98
     - top, control
     - ``rxa_flit_queue.v:86``, ``u_flit_path.u_queue.several``
     - ``count > 6'd2`` stuck at 0
     - Proved equivalent on N1's sources (below). ``several`` is read only
       as ``queue_several && !take_second``, and ``take_second`` is high in
       every cycle that pops. All 21 lockstep runs pass.

Mutant 25 raises quad 3 lane 1's threshold by 8 whenever bit 3 of SKIP_CFG is
0. The reset value 24 has bit 3 set, so the locked runs can't see it.
``skip_low`` and ``skip_high`` use link 1 alone. ``skip_stream`` (22 and 51)
and ``skip_resets`` (37) do reach quad 3, but a link removes ordered-set words
when any of its lanes flags its fill, and there the other lanes have random
skews and flag with lane 1 or before it.

The new run
-----------

``skip_lanes`` takes each of the 16 lanes in turn as the only early lane of
its x4 link, 16 words ahead of the other three, so that its flag alone
decides the removal. It reuses the steps of ``skip_low``. Each case steers
the early lane to one word above the threshold with the receive clocks at
-300 ppm, and the first ordered set must then lose a word, as many as the
model gives. Each lane is tried at 22 and at 41, whose six bits are each
other's complement. A copy or compare bit of any lane that reads 1 where
SKIP_CFG holds 0 therefore delays that lane's first removal, and the run
fails.

Two changes to the bench support it. ``bring_up`` takes the early link lane
from ``lead_lane``, which is -1 in every other run, and draws its random skews
as before, so the other runs see the same values. ``skip_end`` takes the link
and the quad lane as optional arguments, whose defaults give
``skip_low`` and ``skip_high`` as before. Where the lane under test would be
link lane 0, which the model follows, the link is reversed. The run lasts
67,590 core cycles, so its watchdog is raised to 90,000 cycles, as for
``ppm``. It takes about 3.3 s.

Note that ``skip_lanes`` holds a lowered compare only to the model's count of
removed words, which a bit that reads 0 for 1 need not change. Bit 0 of quad 3
lane 1 forced to 0 was tried, and the run passed with it. No drawn mutant is
of this kind.

The top's ``[[extra_bench]]`` lists ``skip_lanes`` since commit 0f2cd18.
With it, the recording run of release 1.3 (runs/release-1.3.rst) left
mutants 10, 11 and 98 alive at the top and caught mutant 25. A release run
counts the design description's twelve runs alone, where mutant 25 lives.

Making the mutants
------------------

``tests/n1/mutants/`` holds one patch for each survivor and
``run_mutant.sh``. The script applies a patch to a copy of
``build/n1/source`` and runs the runs on the patch's ``Runs:`` line, or those
given on its command line. A plain name is a run of the N1 bench, and
``lockstep:NAME`` a run of the N1 lockstep bench with the copy in N1's place.
It ends with ``mutants: NAME caught by N of M run(s)`` (exit 0) or
``mutants: NAME not caught`` (exit 1), and exits with 2 when the patch does
not apply or a bench does not run. Its copies go to ``build/n1/mutants``, or
to ``MUTANT_DIR``::

    tests/n1/mutants/run_mutant.sh tests/n1/mutants/mutant-25-exact.patch
    tests/n1/mutants/run_mutant.sh tests/n1/mutants/mutant-30-exact.patch

The patches for mutants 1, 10, 30, 101 and 25 are exact. A parameter confines
each change to the drawn lane, entry or quad, because the modules have no
lane index. The others change one line, as C0's did.

.. list-table::
   :header-rows: 1

   * - patch
     - runs
     - result
   * - ``mutant-01-exact``
     - 21 lockstep runs
     - 21 pass
   * - ``mutant-30-exact``
     - ``parkfull``
     - fails
   * - ``mutant-96``
     - 21 lockstep runs
     - 21 pass
   * - ``mutant-101-exact``
     - ``dissent``
     - fails
   * - ``mutant-104``
     - ``workload``
     - fails
   * - ``mutant-10-exact``
     - ``dissent``
     - fails
   * - ``mutant-11``
     - ``backpressure``
     - fails
   * - ``mutant-98``
     - 21 lockstep runs
     - 21 pass
   * - ``mutant-25-exact``
     - ``skip_lanes`` and the six SKIP_CFG runs
     - fails ``skip_lanes`` alone

Commands
--------

The runs were made on 2026-12-22, at six jobs for the sign-off and four
otherwise::

    make n1-source
    signoff run -j 6 -D macro_lib=build/macro/fakeregfile_64x64.lib signoff/rxa_quad_n1.toml --only mutants --out <folder>/quad
    signoff run -j 6 -D macro_lib=build/macro/fakeregfile_64x64.lib signoff/margay_rxa_n1.toml --only mutants --out <folder>/top
    signoff run -j 6 -D macro_lib=build/macro/fakeregfile_64x64.lib <folder>/margay_rxa_n1.toml --only mutants --out <folder>/top-release
    make n1-lockstep N1_LOCKSTEP_DIR=<folder>
    tests/n1/mutants/run_mutant.sh tests/n1/mutants/<patch>      # each of the nine
    make n1-bench N1_BENCH_DIR=<folder>
    make n1-planted N1_PLANTED_DIR=<folder>

N1 against N0 passed all 21 lockstep runs at 18:48 (8 s). With
``skip_lanes`` added, ``make n1-bench`` passed at 19:05::

    19 passed, 0 failed

and ``make n1-planted`` still caught every planted fault at 19:08::

    n1-planted: 13 caught, 0 missed (133 s)

With bench seeds 2 to 6 (``+seed=N``), ``skip_lanes`` passed on N1 and failed
with mutant 25 each time, always at link 3.

Not run
-------

The sign-off's mutant check was not run again after ``skip_lanes`` was added,
and it does not list that run. The three equivalences are argued from the RTL,
as for C0. They were not proved, and the equivalence checker was not run on
them. The lockstep bench compares functional mode only, so scan mode was not
checked. ``make n1-lockstep-planted`` and the CI steps ``mutants-quad-n1`` and
``mutants-top-n1`` were not run.

Proofs on N1's sources
----------------------

The proofs of C0's equivalent mutants (runs/mutants-c0.rst, Proofs of the
equivalent mutants) were run on N1's sources, with
``MUTANT_PROOF_SOURCE=build/n1/source``, on 2026-12-22. N1's read side has
the threshold input, which the shadow of the read-side proofs now takes too
(commit f262f34); before that change the read-side proofs of N1 ended with
counterexamples at the shadow's compare of ``q2t_fill_high``, since the
shadow's threshold was left free.

.. list-table::
   :header-rows: 1

   * - proof
     - result on N1's sources
   * - ``front-tags``, ``read-rule``
     - proved (22:53, ``make mutant-proofs``)
   * - ``lane``
     - undecided after its 900 s limit in that run, with a release run and
       CI beside it; proved in 936 s in a run of its own with
       ``PROOF_TIMEOUT=2400`` (23:10 to 23:26)
   * - ``mutant-01``, ``mutant-01-exact``, ``mutant-96``, ``mutant-98``
     - proved (23:08, in the same run)
   * - the eight bad inputs of ``make mutant-proofs-planted``
     - each ended with a counterexample (22:49 to 22:53)

So mutants 1 and 96 of the quad and 98 of the top are proved equivalent from
reset on N1's sources, as on C0's. The proofs take the lane proof's head
rule as an assumption in the read-side proofs, as for C0.

