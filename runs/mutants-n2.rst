Surviving mutants of N2
=======================

The sign-off's mutant check of the N2 quad (``rxa_quad_n2``) passes its bars
in the release 1.4 run, with the locked bench's twelve runs and the patched
bench's ten as extra runs: 93.3% of the whole draw (bar 85%) and 85.0% of
the control draw (bar 70%). Its four survivors are the same mutations, in
place and change, as four of N1's (runs/mutants-n1.rst), in files that N2
does not change. N1's quad survivor 30 is caught in N2's draw.

.. list-table::
   :header-rows: 1

   * - mutant (N2)
     - N1's number
     - place
     - change
     - answer
   * - 2
     - 1
     - ``rxa_fifo_read.v:191``, ``u_read.g_lane[1].u_read.missed``
     - the flush loads ``missed`` with 1 instead of 0
     - proved equivalent on N2's sources (below)
   * - 96
     - 96
     - ``rxa_quad_read.v:171``, ``u_read.q2t_boundary``
     - ``~voted_os`` stuck at 1
     - proved equivalent on N2's sources (below)
   * - 101
     - 101
     - ``rxa_lane_fifo.v:78``, ``g_lane[1].u_fifo.tag_os``
     - the slot compare inverted for one entry's ordered-set tag
     - caught by the lockstep run ``dissent`` of N2 against N1 (below)
   * - 104
     - 104
     - ``rxa_quad_status.v:47``, ``u_status.g_lane[2].os_req``
     - the value kept when the condition is false stuck at 1
     - caught by the lockstep runs ``workload`` and ``dissent`` of N2
       against N1 (below)

Lockstep runs against N1
------------------------

N1's lockstep bench compares N1 with N0, so it does not serve N2. C0's
lockstep bench compares any two revisions' sources, and on 2026-12-25 it ran
N2 against N1 (``make c0-lockstep LOCKSTEP_B1_SOURCE=build/n1/source
LOCKSTEP_C0_SOURCE=build/n2/source LOCKSTEP_RUNS="dissent workload"``):
both runs gave equal outputs in every cycle (5,840 and 5,139 cycles). N1's
patches of the two mutants (``tests/n1/mutants/mutant-101-exact.patch`` and
``mutant-104.patch``) apply to N2's sources without fuzz, and each copy was
compared with N1 in the same two runs.

.. list-table::
   :header-rows: 1

   * - mutant
     - ``workload``
     - ``dissent``
   * - 101
     - passes
     - fails: ``st_flit_lock`` differs at cycle 672 (4'hf in N1, 4'h7)
   * - 104
     - fails: ``st_os_type`` differs at cycle 102
     - fails: ``st_os_type`` differs at cycle 79

Proofs on N2's sources
----------------------

``make mutant-proofs MUTANT_PROOF_SOURCE=build/n2/source`` runs C0's proofs
(runs/mutants-c0.rst) on N2's sources. Mutants 1 (N2's 2) and 96 rest on the
lemma that a word's ordered-set and boundary tags exclude each other
(``front-tags``), which the first mend of the boundary tag broke: on that RTL
``front-tags`` failed its assertion at depth 2 and ``lane`` did not
close in 900 s. N2 as released tags a training-set match outside its group as
data, so the tags exclude each other again.

.. list-table::
   :header-rows: 1

   * - proof
     - result on N2's sources (2026-12-23)
   * - ``front-tags``, ``read-rule``
     - proved, in 0 and 1 s
   * - ``lane``
     - not closed in 900 s with the machine loaded by the release run, then
       proved in 982 s with ``PROOF_TIMEOUT=2400``
   * - ``mutant-01``, ``mutant-01-exact``, ``mutant-96``
     - proved, in 2 s each
   * - ``mutant-98`` (top)
     - proved, in 16 s

The planted inputs of the proofs were run on N2's sources on 2026-12-25, each
with ``tests/mutants/prove/run_proof.sh`` and ``MUTANT_C0_SOURCE=build/n2/source``,
once the front-tag proof had a planted input for the mended front end
(``planted-front-mended.patch``; the first does not apply there). All eight
ended with a counterexample, in 1 to 7 s and, for ``mutant-98-caught``,
374 s.
