N1 bench, planted faults and lockstep
=====================================

N1 reads the SKP removal threshold from ``SKIP_CFG`` (the interface
specification, section Revision N1). Its bench is C0's copy of the locked
bench with ``eco/n1-bench.patch``, which adds the register to the reference
model and six runs to the environment. The locked files stay as they are,
and ``make n1-source`` applies the patch to the copies in
``build/n1/source``. All runs below were made on 2026-12-22 with the
patch as committed and the RTL of ``eco/n1-rtl.patch``.

The runs
--------

Each run's seed is the bench's own, taken from its test name.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - seed
     - core cycles
     - seconds
   * - ``skip_low``
     - threshold 22 at +300 and at -300 ppm, x4 link released with link
       lane 0 16 words behind the others
     - 338317205
     - 7,012
     - 0.4
   * - ``skip_high``
     - the same at threshold 51
     - 1897773441
     - 8,427
     - 0.4
   * - ``skip_range``
     - writes at 22 and 51 and with bits 31:6 set, writes of 21, 52, 0, 1
       and 63, packets of the wrong length at ``8'h0A``, reads of
       ``CFG_ERRORS`` after each
     - -1289561794
     - 253
     - 0.0
   * - ``skip_stream``
     - writes of 51, 22 and 24 while an x16 link streams at a known fill,
       then writes while four x4 links stream
     - -1275416673
     - 3,579
     - 0.1
   * - ``skip_parked``
     - 51 lowered to 22 while links 1 and 3 wait for a lane 44 words late
       and links 0 and 2 stream
     - -1378845144
     - 993
     - 0.0
   * - ``skip_resets``
     - each quad's soft reset alone with ``SKIP_CFG`` at 37 and a read in
       the first cycle after it, removal at 37 and 38 words on link 3, then
       ``rst_n`` alone and a read in the first cycle out of reset, then
       removal at 24 and 25 words on an x16 link
     - -1317868253
     - 5,817
     - 0.2

The fill cannot be read at the ports. As in the respin run, the bench holds
a link at the low-water mark with a slow receive clock, takes the fill from
the latency of the next flits, and steers it with a 5% fast or slow clock
(``anchor_fill`` and ``steer_fill``). The model follows link lane 0. With a
programmed skew, lane 0 is the latest lane and the early lanes hold the lead
more, so the model uses the threshold less the lead.

In ``skip_low`` and ``skip_high`` the link is brought up at the threshold
under test with a skew of 16 words, and its release must not time out, which
checks the lower end of the range (3 + 3 + 16 = 22). The early lanes are
then steered to T words for +300 ppm and to T + 1 for -300 ppm. At +300 ppm
144 (``skip_low``) and 148 (``skip_high``) ordered sets passed at T with
nothing removed before the fill gained its word and the next set was
trimmed. At -300 ppm the first set was trimmed by the model's count. Every
flit of both phases is held to three bounds:

- latency less the backlog above the low-water mark at most 22 cycles,
- backlog at most T + 1 - 3 words,
- early-lane fill at most T + 6 words.

The ceiling of T + 6 is the upper-end table's terms seen from the read
side: the flag sets at T + 1, the loop to the first removal adds 4, and the
drift over the longest SKP interval adds 1. The two pointer synchronizers
(3 + 3) are the write side's share of T + 12, which the bench cannot see,
so overflow is judged by ``st_flush``, ``EVENTS`` and ``LINK_COUNT``
instead. The highest early fills seen were 23 at T = 22 and 52 at T = 51.

``skip_parked`` times the park timeout from the write. The write's data
word is taken at edge W, the flags of edge W + 4 are the first to compare
with 22, and the bench sees ``st_flush`` at W + 6 (``TIMEOUT_AFTER_WRITE``
in the model). Both parked links, in quads 1 and 3, were flushed at W + 6
(write at cycle 433, flushes at 439), while links 0 and 2 streamed on. The
window check requires the write 28 to 36 cycles after lane 0's boundary
reached its pin, so that the early lanes are above 22 words and below 51
at W + 4.

Results
-------

``make n1-bench``, run with the sources in a scratch ``N1_DIR``, passed
all eighteen runs in Verilator, the twelve locked runs first. ``signoff run
signoff/margay_rxa_n1.toml --only design,bench --out /var/cache/bench/so``
passed design (14 of 14) and bench (19 of 19) in 31.6 s, and a copy of the
configuration with the design description pointed at the final patched
copy passed the same in 30 s. Both ran the twelve locked runs only,
because the sign-off's bench check takes at most twelve runs: a design
description with a thirteenth failed ``bench/runs`` with "13 runs (at most
12)". The six ``skip_`` runs are therefore not in
``designs/margay_rxa_n1.json``. They can stand in an ``[[extra_bench]]``
entry of ``signoff/margay_rxa_n1.toml`` (top ``margay_rxa_tb``, the same
files, ``+test=skip_low`` to ``+test=skip_resets``), which the sign-off
validated, and which counts for coverage and mutants but not for the bench
check or a release.

The six runs also passed with ``+seed=1`` to ``+seed=40`` (240 runs). An
earlier state of the patch failed ``skip_low`` at seeds 23 and 30 at -300
ppm ("removed 3 words of a set of 9 at 23 words, the model removes 4"). The
RTL had removed 4 words, and lane 0, 16 words behind, then reached the
low-water mark and held one read, which the flit times count against the
removal. The model now gives the held read.

Planted faults
--------------

``make n1-planted`` (``tests/n1/run_planted.sh``) first runs the listed runs
on a clean copy, then applies each patch of ``tests/n1/planted/`` to a copy
of ``build/n1/source`` and runs the runs that its ``Fails:`` line names. All
13 expected failures were caught, in 152 s:

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - failing line
   * - ``threshold-constant``: the compare reads 24
     - ``skip_low``
     - link 1 removed no ordered-set word within 5000 cycles
   * -
     - ``skip_high``
     - no ordered set passed link 1 with its early lanes at 51 words
   * -
     - ``skip_stream``
     - link 0 removed 3 words of an ordered set of 5 at 30 words, the model
       removes 0
   * -
     - ``skip_parked``
     - parked link 1 was first flushed at cycle 434, 1 cycles after the
       write, its timeout was due after 6
   * -
     - ``skip_resets``
     - link 3 removed 3 words of an ordered set of 5 at 33 words, the model
       removes 0
   * - ``range-low``: 21 accepted
     - ``skip_range``
     - register 0a reads 00000015, expected 00000025
   * - ``range-high``: 51 refused
     - ``skip_range``
     - register 0a reads 00000016, expected 00000033
   * -
     - ``skip_high``
     - no ordered set passed link 1 with its early lanes at 51 words
   * - ``copy-gated``: the copy loads only in read cycles
     - ``skip_parked``
     - parked link 1 was first flushed at cycle 443, 10 cycles after the
       write, its timeout was due after 6
   * - ``copy-late``: one register more on the copy
     - ``skip_parked``
     - parked link 1 was first flushed at cycle 440, 7 cycles after the
       write, its timeout was due after 6
   * - ``reset-zero``: ``rst_n`` resets ``SKIP_CFG`` to 0
     - ``skip_range``
     - register 0a reads 00000000, expected 00000018
   * -
     - ``skip_resets``
     - SKIP_CFG reads 0 in the first cycle out of reset, expected 24
   * - ``soft-reset-clears``: a ``SOFT_RESET`` write resets ``SKIP_CFG``
     - ``skip_resets``
     - SKIP_CFG reads 24 after the soft reset of quad 0, 37 was written

A copy reset by the quad's soft reset was not planted. It would differ
from the register only while the quad's FIFOs are held in reset with their
flags cleared, and it reloads on the edge at which they leave it, so no
port can show it.

Locked bench
------------

``make n1-locked-bench`` copies N1's RTL beside C0's copy of the locked
bench and model and runs its twelve runs. All twelve passed in Verilator
(``ppm`` 3.1 s, the others 0.1 to 0.7 s).

Lockstep against N0
-------------------

``make n1-lockstep`` (``tests/n1/run_lockstep.sh``) runs N1's RTL, renamed
``n1_*``, beside N0's (C0's RTL in ``build/c0/source``) under the bench of
N0. The shadow ``tests/n1/rxa_n1_shadow.sv`` compares every output in every
``core_clk`` cycle in functional mode, ``flit_data`` and ``cfg_out_data``
included while their valid is low, because the specification allows no
don't-care there. The stimulus of the locked bench and of the lockstep
bench's own runs uses fixed register addresses and never addresses
``8'h0A``, so ``SKIP_CFG`` stays at 24. The shadow also fails a run at the
first packet header that addresses ``8'h0A``.

All 21 runs passed with the simulator (seed 1, 12 s of runs at four jobs),
from 1,419 cycles compared (``rstn``) to 69,003 (``ppm``), with 414 cycles of
``resets`` in test mode left out.

``make n1-lockstep-planted`` showed both checks failing on a bad input:

- With ``reset-zero.patch`` in N1's copy, all 21 runs differed, for
  example "st_flush differs at core_clk cycle 287 (287.500 ns): N0 4'h0, N1
  4'h2" in ``stopped``.
- With the N1 bench driving (``--touch``), ``skip_range`` and
  ``skip_stream`` stopped at "the stimulus addresses 8'h0A at core_clk cycle
  13 (13.500 ns), header 247c0a0a" and at cycle 1633.

Not run
-------

- The six runs in the sign-off's bench check, which takes twelve runs at
  most, and the ``[[extra_bench]]`` entry in a full coverage or mutants run.
- Gate-level runs of the new runs, since no N1 netlist had passed its checks
  when these ran.
- The quad's bench (``designs/rxa_quad_n1.json``), which keeps the twelve
  locked runs.
- The flag table rows at a fill equal to the old or the new threshold at
  edges W + 3 and W + 4. ``skip_parked`` times only a fill above both.
