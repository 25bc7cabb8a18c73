C1 quad ECO
===========

C1 is a stepping of the switch die that is C0 with the two quad mends of N2
(runs/n2-faults.rst). It was made by one scripted ECO stage on C0's routed
quad; the top is C0's routed top, unchanged. The figures below are from the
build of 18:33 on 2026-12-25 (``make c1 THREADS=8``) at commit dc16e4b, and
from the sign-off command's run of the quad on that build.

Sources and bench
-----------------

``eco/n2-rtl.patch`` changes only ``rxa_lane_rx.v`` and ``rxa_quad_reset.v``,
which C0's patch leaves as N1's patch does, so it applies to C0's sources
without fuzz. ``eco/n2-bench.patch`` does not apply to C0's bench: two hunks
of the testbench and the run list hold N1's runs as context. The C1 bench
patch is N2's with its four runs placed after C0's twelve, and with
``SKIP_CFG`` left out of the registers that ``short_reset`` reads back, since
that address is malformed in C0. The model's part applies unchanged.

``make c1-faults`` runs the four runs on C0's RTL, once more with the RTL
assertions off, and on C1's, each with C1's bench and model:

.. list-table::
   :header-rows: 1

   * - run
     - C0 RTL
     - C0 RTL, no assertions
     - C1 RTL
   * - ``short_reset``
     - fail: ``settings_static`` in quad 0
     - fail: no lane has word lock 288 cycles after release
     - pass
   * - ``ts_data``
     - fail: link 2's beat 0 at 2517.5 ns matches no sent flit, link lane 6
       from another word
     - fail, the same line
     - pass
   * - ``ts_boundary``
     - fail: link 2's beat 0 at 2551.5 ns matches no sent flit
     - fail, the same line
     - pass
   * - ``ts_vote``
     - fail: link 0's beat 0 at 2834.5 ns matches no sent flit
     - fail, the same line
     - pass

The C1 bench (``make c1-bench``) passes all 16 runs on C1's RTL: the locked
bench's eleven, B1's ``respin`` and the four fault runs.

Outputs against C0
------------------

C0's lockstep bench was run once as a probe with C0's sources in B1's place
and C1's in C0's (``make c0-lockstep LOCKSTEP_B1_SOURCE=build/c0/source
LOCKSTEP_C0_SOURCE=build/c1/source``), on the twelve bench runs and nine of
its own. 18 of the 21 runs gave equal outputs in every cycle. Each of the
other three stops at its first difference, and each difference is one that
the mends make:

.. list-table::
   :header-rows: 1

   * - run
     - first difference
     - cause
   * - ``resets``
     - cycle 2174, ``cfg_out_data`` 32'h0800_0000 in C0, 32'h0F00_0000 in
       C1: a read of ``STATUS`` after ``rst_n``
     - the receive domains leave reset after the core reset synchronizer,
       so ``STATUS`` bits 27:24 (quad held in reset) stay 1 one or two core
       cycles longer
   * - ``rstn``
     - cycle 296, ``cfg_out_data`` 32'h0400_0000 in C0, 32'h0F00_0000 in C1
     - the same
   * - ``lock``
     - cycle 15388, ``st_flush`` 4'h8 in C0, 4'h0 in C1, while every lane
       slips by whole bytes in training sets of one symbol
     - C0 takes the slipped training-set words outside their group as
       ordered sets and flushes link 3; in C1 they are data

The interface specification (Revision N2 and stepping C1) lists these cases.
The runs stop at their first difference, so what follows it in those three
runs was not compared. The probe is not a CI step, and no bench shows the
release delay of one or two cycles except through these reads.

Layout
------

``flow/lib/unfill.tcl`` removes C0's 77,225 fillers from its final quad,
which gives the start (``build/c1/rxa_quad-start``). ``scripts/eco_cones.py``
compares C0's and C1's synthesized quads, and ``flow/lib/function_eco.tcl``
copies the changed cones in with ``ECO_NAME=c1``. ``flow/rxa_quad/c1_eco.tcl``
reads N2's settings as they stand: C0's quad keeps the names of the registers
that the change rebuilds and of each lane's ``follows_os`` flop, the clock
reference of the new flag. No setting had to change, and the stage ran once.

.. list-table::
   :header-rows: 1

   * - figure
     - quad
   * - changed inputs found
     - 22: both reset pins of the receive synchronizer, and in each lane
       ``wr_os``, ``wr_boundary``, ``follows_os`` and the new
       ``in_training`` (D and clock)
   * - cells added (share of C0's placed cells)
     - 260 (1.29% of 20,174)
   * - of them registers, cone gates, repair cells
     - 4, 253, 3
   * - C0 cells removed, resized, moved
     - 11, 0, 0
   * - nets rerouted (stage)
     - 742
   * - routing violations, before and after fillers
     - 0, 0
   * - scan chains of the new flops
     - lane 0 on chain 9 (210 flops), lanes 1 to 3 on chains 7, 8 and 6
       (206 flops each)

The new paths, setup at SS on the extracted final wires: from the core reset
synchronizer to the receive synchronizer's reset pins 808.4 ps (bounded at
1.0 ns, no hold check), and from ``aligned_word`` to the four tags 146.0 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - C0
     - C1
   * - setup WNS SS (stage)
     - 98.3 ps
     - 98.2 ps
   * - hold WNS FF (stage)
     - 9.1 ps
     - 8.7 ps
   * - cells R, L, SL
     - 17,691, 1,524, 955
     - 17,901, 1,553, 965
   * - ``rx_clk`` at SS: registers, skew
     - 2,482, 27.1 ps
     - 2,486, 27.1 ps
   * - sign-off setup and hold (SS, FF)
     - +99.1 ps, +9.1 ps
     - +98.9 ps, +9.5 ps
   * - workload power
     - 13.64 mW
     - 13.69 mW

The respin reserve of every lane's read-address flop stays over 120 ps in
the stage's report (the least is 229.1 ps). The C0 column's sign-off figures
are release 1.1's record.

The sign-off run of the quad (18:38 to 18:50) passed every check but the
record, which had no row for ``rxa_quad_c1`` yet: frozen (4 of 4), equiv,
crossings, gatesim, bench (16 of 16), coverage, mutants, DRC and LVS among
them. The top's run on the same build (18:50 to 19:56, beside other runs)
passed every check but two: ``levels``, which reads the quad's verdict, and
``record``; gatesim passed all its items on C0's top netlists, and the
workload power of the block read 115.4 mW. The release run's figures are in
runs/release-1.5.rst. The routed C1 quad is drawn in
``rxa_quad_c1-route.png`` (``make c1-pictures``).
