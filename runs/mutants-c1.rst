Surviving mutants of C1
=======================

The sign-off's mutant check of the C1 quad (``rxa_quad_c1``) passes its bars
in the run of 18:38 on 2026-12-25 and in the release 1.5 run, with the design
description's twelve runs and the four fault runs as extra runs: 96.7% of the whole draw (93.3% by
the design's own bench, bar 85%) and 85.0% of the control draw (bar 70%).
Its four survivors are the same mutations, in place and change, as N2's
(runs/mutants-n2.rst) and as four of C0's (runs/mutants-c0.rst), in files
that the mends do not change.

.. list-table::
   :header-rows: 1

   * - mutant (C1)
     - C0's number
     - place
     - change
     - answer
   * - 2
     - 1
     - ``rxa_fifo_read.v:191``, ``u_read.g_lane[1].u_read.missed``
     - the flush loads ``missed`` with 1 instead of 0
     - proved equivalent on C1's sources (below)
   * - 96
     - 96
     - ``rxa_quad_read.v:162``, ``u_read.q2t_boundary``
     - ``~voted_os`` stuck at 1
     - proved equivalent on C1's sources (below)
   * - 101
     - 101
     - ``rxa_lane_fifo.v:78``, ``g_lane[1].u_fifo.tag_os``
     - the slot compare inverted for one entry's ordered-set tag
     - caught by the lockstep runs ``workload`` and ``dissent`` of C1
       against C0
   * - 104
     - 104
     - ``rxa_quad_status.v:47``, ``u_status.g_lane[2].os_req``
     - the value kept when the condition is false stuck at 1
     - caught by the lockstep runs ``workload`` and ``dissent`` of C1
       against C0

The top's draw (``margay_rxa_c1``, 93.3% of the whole draw and 95.0% of the
control draw in the release 1.5 run) leaves C0's three top survivors alive:
10 (``rxa_lane_fifo.v:77``, ``u_quad1.g_lane[3].u_fifo.tag_os[0]`` stuck at
0), 11 (``rxa_flit_read.v:171``, ``read_valid`` after a cycle without a read
stuck at 0) and 98 (``rxa_flit_queue.v:86``, ``count > 6'd2`` stuck at 0).
10 and 11 are caught by lockstep runs against C0 (below), and 98 is proved
equivalent on C1's sources.

Lockstep runs against C0
------------------------

C0's mutant patches ``tests/mutants/mutant-101.patch`` and
``mutant-104.patch`` apply to C1's sources without fuzz. Each was applied to a
copy of C1's sources, and C0's lockstep bench compared that copy with C0
(``make c0-lockstep LOCKSTEP_B1_SOURCE=build/c0/source
LOCKSTEP_C0_SOURCE=COPY LOCKSTEP_RUNS="dissent workload"``). Unmutated, C1
gives C0's outputs in every cycle of both runs (runs/c1-eco.rst). The top's
mutants 10 and 11 were run the same way with ``mutant-10.patch`` in
``dissent`` and ``mutant-11.patch`` in ``backpressure``, where unmutated C1
also equals C0 (3,580 cycles).

.. list-table::
   :header-rows: 1

   * - mutant
     - ``workload``
     - ``dissent``
   * - 101
     - fails: ``st_flit_lock`` differs at cycle 2683 (4'h1 in C0, 4'h0)
     - fails: ``st_flit_lock`` differs at cycle 290 (4'hf in C0, 4'hd)
   * - 104
     - fails: ``st_os_type`` differs at cycle 102
     - fails: ``st_os_type`` differs at cycle 79
   * - 10 (top)
     - not run
     - fails: ``st_flit_lock`` differs at cycle 395 (4'hf in C0, 4'h7)

``mutant-11.patch`` fails ``backpressure``: ``flit_valid`` differs at cycle
397 (1'h0 in C0, 1'h1).

Proofs on C1's sources
----------------------

``make mutant-proofs MUTANT_PROOF_SOURCE=build/c1/source
PROOF_TIMEOUT=2400`` ran C0's proofs (runs/mutants-c0.rst) on C1's sources on
2026-12-25, beside the C1 sign-off runs and the release build. Every proof
closed but ``lane``, which was undecided at 2,400 s; run again alone with
``PROOF_TIMEOUT=5400`` beside the release run's sign-off, it closed.

.. list-table::
   :header-rows: 1

   * - proof
     - result on C1's sources
   * - ``front-tags``, ``read-rule``
     - proved, in 2 and 3 s
   * - ``lane``
     - undecided at 2,400 s, then proved in 1,565 s
   * - ``mutant-01``, ``mutant-01-exact``, ``mutant-96``
     - proved, in 3 to 4 s each
   * - ``mutant-98`` (top)
     - proved, in 32 s

Each of the eight planted inputs of the proofs ended with a counterexample on
C1's sources, in 1 to 4 s and, for ``mutant-98-caught``, 188 s. The
front-tag proof takes ``planted-front-mended.patch`` there, because the
first planted patch's context holds C0's ordered-set type load, which the
mend changes.
