N2 quad ECO
===========

N2 mends two faults of the quad (runs/n2-faults.rst) by one scripted ECO
stage on N1's routed quad. The top is N1's routed top, unchanged. The
figures below are the stage's own reports on the build of 09:57 on
2026-12-23 (``make n2 THREADS=8``), with the RTL of the committed
``eco/n2-rtl.patch``.

Method
------

``flow/lib/unfill.tcl`` reads N1's final quad and removes its 75,519 fillers,
which gives the start (``build/n2/rxa_quad-start``). ``scripts/eco_cones.py``
compares N1's and N2's synthesized quads, and ``flow/lib/function_eco.tcl``
(with ``ECO_NAME=n2`` and ``flow/rxa_quad/n2_eco.tcl``) copies the changed
cones in, as for N1 (runs/n1-eco.rst). Each lane's new ``in_training`` flop
is placed beside its ``follows_os`` flop, on the same ``rx_clk`` leaf, and
stitched into the ``rx_clk`` chain just ahead of it.

The first attempt stopped in the stage: the patterns that name each lane's
clock reference were written for the generator's ``fnmatch`` (``[[]``),
which Tcl's ``string match`` reads otherwise. The settings now use ``?`` for
the brackets. The second, at 09:20, built the first mend of the boundary tag
(274 cells added, runs/n2-faults.rst), which a probe showed to be wrong. The
third, on the RTL as committed, also changes each lane's ``wr_os`` tag, which
the generator found and the settings then listed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - quad
   * - changed inputs found
     - 22: both reset pins of the receive synchronizer, and in each lane
       ``wr_os``, ``wr_boundary``, ``follows_os`` and the new
       ``in_training`` (D and clock)
   * - cells added (share of N1's placed cells)
     - 289 (1.44% of 20,125)
   * - of them registers, cone gates, repair cells
     - 4, 256, 29
   * - N1 cells removed, resized, moved
     - 12, 0, 0
   * - nets rerouted (stage)
     - 750
   * - routing violations, before and after fillers
     - 0, 0
   * - scan chains of the new flops
     - lane 0 on chain 9 (214 flops), lanes 1 to 3 on chain 7 (208 flops)

N1's netlist holds each lane's ordered-set compares only merged into its
``os`` tag and type code, so no net of the start computes "a full-word
ordered set" or "an EIEOS" alone. The generator found 10,553 nets of N2's
netlist in the start, but the new tags need those two functions, and most of
the cone gates rebuild them from the aligned word's flops, about 64 a lane.
For the first mend, writing the logic on the old ``os`` tag and the type code
instead gave 220 cone gates against 241 in a trial synthesis, because the new
netlist does not keep those nets either, so the plainer RTL was kept.

New paths, setup at SS on the extracted final wires:

.. list-table::
   :header-rows: 1

   * - path
     - worst slack (ps)
   * - ``u_reset.u_core_reset.rst_stage2`` to the receive synchronizer's
       reset pins
     - 809.8 (bounded at 1.0 ns, no hold check)
   * - ``aligned_word`` to ``wr_os``, ``wr_boundary``, ``follows_os`` and
       ``in_training``
     - 137.5

Level figures, N1 start against N2:

.. list-table::
   :header-rows: 1

   * - figure
     - N1
     - N2
   * - setup WNS SS (stage)
     - 76.9 ps
     - 79.4 ps
   * - hold WNS FF (stage)
     - 11.7 ps
     - 12.3 ps
   * - cells R, L, SL
     - 18,586, 1,220, 315
     - 18,805, 1,238, 355
   * - ``rx_clk`` at SS: registers, skew
     - 2,486, 27.4 ps
     - 2,490, 27.5 ps
   * - sign-off setup and hold (SS, FF)
     - +92.8 ps, +12.4 ps
     - +88.2 ps, +12.35 ps
   * - workload power, IR drop
     - 13.39 mW, 0.82%
     - 13.45 mW, 0.82%

The sign-off run of the quad (09:23 to 09:31) passed every check but three:
coverage and mutants could not build the extra bench runs, whose file list
lacked the top's RTL around the quad, and the record check found no row yet.
With the file list mended, coverage and mutants passed alone (09:33 to
09:38). The release run's figures are in runs/release-1.4.rst.
