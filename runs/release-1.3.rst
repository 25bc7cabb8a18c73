Release 1.3
===========

Release 1.3 adds revision N1, N0 with the SKP removal threshold in the
configuration register ``SKIP_CFG`` (``8'h0A``), made by scripted ECO stages
on N0's routed databases, to release 1.2's A0, B1, C0 and N0. It is commit
83dc84a. The N1 quad is signed off with the release bars. The N1 top passes
every check but one item of the sign-off command's gate simulation, which
stands in ``signoff/pending`` as a tool row (runs/n1-gatesim.rst), so its
recording run ends SIGNOFF OPEN and its release run fails.

The run
-------

On a clean clone of commit 83dc84a beside the project's folder, with an
empty build folder::

    make -j3 signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_RECORD=--record SIGNOFF_RELEASE=--release

built A0, B1, C0, N0 and N1 of both levels from synthesis (2026-12-22, 23:00
to 23:15), checked A0's, B1's, C0's and N0's files against their releases,
ran the sign-off command on ``rxa_quad_n1`` and ``margay_rxa_n1`` first
recording their figures and then with the release bars (23:15 to 00:44),
and ran the own checks of A0, B1, C0, N0 and N1 (00:44 to 00:55). Beside it ran
a CI run of the same commit on another clean clone (23:00 to 23:12, 30 steps
passed) and, from 23:10 to 23:26, the lane proof of N1's mutant proofs.

Two earlier release 1.3 runs were stopped or superseded. The run of commit
b42d893 found a hold miss of 0.27 ps at FF on the N1 quad's new
paths, which commit d6a76b5 repairs with 40 ps of margin, and failed the N1
top's ``grid`` and ``ir`` checks, because fillers and new cells of the top
were on no supply net, and its ``gatesim`` check. The run of commit f9f3e09
(21:59) signed off the N1 quad (recording and release) and was stopped at
22:59 during the top's recording run, when the respin reserve check was
extended to the new compare (commit 83dc84a). The layouts of that run equal
this one's (same SHA-256 of every N1 ``final.v`` and ``final.def``).

A0, B1, C0 and N0 unchanged
~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff: C0 equals release 1.1, whose sign-off stands
    signoff: N0 equals release 1.2, whose sign-off stands
    signoff: A0 and B1 equal release 1.0, whose sign-off stands

N0's four files matched runs/release-1.2.sha256, which was written from a
clean build of release 1.2's commit 0ed7c78 before N1 changed any shared
flow file. N1's synthesized netlists are new (quad
``b7e56b90cec634ab53aa...``, top ``b3286be6768b68f11352...``); N0's equal C0's.

N1's hashes
~~~~~~~~~~~

``runs/release-1.3.sha256`` holds the SHA-256 of N1's final netlists and DEF
of this run's build, as ``make release-hashes-n1`` writes them, and
``make release-check-n1`` compares a build with them. The project's working
build of the same sources gave the same four hashes.

Sign-off of N1
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - started
     - ended
     - verdict
   * - ``rxa_quad_n1``, recording
     - 23:15
     - 23:21
     - SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels,
       faults, record
   * - ``rxa_quad_n1``, release
     - 23:21
     - 23:29
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels,
       faults
   * - ``margay_rxa_n1``, recording
     - 23:21
     - 00:03
     - SIGNOFF OPEN, 29 passed; open: gatesim; not applicable: antenna,
       rebuilt, faults, record
   * - ``margay_rxa_n1``, release
     - 00:03
     - 00:44
     - SIGNOFF FAIL, 30 passed; failed: gatesim (the release bars take no pending row); not applicable: antenna, rebuilt, faults

The recording runs wrote 18 figures of each level to runs/signoff.csv. Lines
of the top's recording run::

    PASS  equiv        6 of 6 items passed, 196 s      (10346 of 10346 registers' next states proved)
    PASS  frozen       4 of 4 items passed, 324 s      (ports, pins, pin_order, outline: 0 changes)
    FAIL  gatesim      22 of 24 items passed           (synth/test=config and final/test=config, from all four starts)
    PASS  slack        45 of 45 items passed, 1086 s
            setup/func/SS: 0.027622 ns, cfg_out_ready to u_cfg.u_parser.out_data[8]$_DFFE_PP_/D
            hold/func/SS: 0.03633 ns, u_cfg.u_regs.skip_threshold[1]$_DFFE_PP_/QN to u_cfg.u_regs.skip_threshold[0]$_DFFE_PP_/SI
            hold/func/FF: 0.012223 ns, spare_46_core_clk/QN to spare_27_f1_core_clk/SI
    PASS  clocks       10 of 10 items passed, 2018 s
            port_skew/func/SS/core_clk: 0.042059 ns (at most 0.05)
            slew/func/TT: 32.267 ps (at most 60), at u_cfg.u_regs.skip_threshold[4]
    PASS  ir           2 of 2 items passed, 2134 s
            drop/VDD: 1.2726 % (at most 2), 8.91 mV at u_quad2 (399.987, 27.46)
            drop/VSS: 0.95671 % (at most 2), 6.7 mV at u_quad2 (399.987, 30.16)
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF OPEN margay_rxa_n1 (not signed off): 29 passed; open: gatesim; not applicable: antenna, rebuilt, faults, record

The top's goals read 128 bytes per cycle, 21 cycles of latency, a die of
640 x 128 um, 115.8 mW (at most 117.0), 481 cells added (at most 767) and
none moved; the quad's read a die of 6,561 um2 (at most 6,600), 102 cells
added (at most 200) and none moved. The IR check ran at the bump alignment
shifted 20 um in x and y, which reads the largest drop with the quads'
current (runs/n0-floorplan.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - N0 (release 1.2)
     - N1, quad
     - N1, top
   * - setup at SS
     - quad +92.2 ps, top +25.8 ps
     - +92.8 ps, ``scan_in[9]`` to a tag flop's scan input
     - +27.6 ps, ``cfg_out_ready`` to ``u_cfg.u_parser.out_data[8]``
   * - hold at FF
     - quad +12.4 ps, top +12.2 ps
     - +12.4 ps
     - +12.2 ps
   * - workload power
     - quad 13.37 mW, block 115.66 mW
     - 13.39 mW
     - 115.8 mW for the block
   * - static IR drop
     - quad 0.82%; top 0.94% (VDD) and 0.99% (VSS)
     - 0.82% (VDD), 0.46% (VSS)
     - 1.27% (VDD), 0.96% (VSS)
   * - placed cells
     - 20,029 and 76,742
     - 20,121
     - 77,038
   * - cells added, removed, resized, moved (``frozen``)
     -
     - 102, 10, 0, 0
     - 481, 185, 0, 0
   * - nets rerouted (``frozen``)
     -
     - 186
     - 2,192
   * - mutants caught, all (control)
     - 93.3% (85.0%) and 93.3% (95.0%)
     - 93.3% (85.0%); survivors 1, 30, 96, 101, 104
     - 93.3% (95.0%); survivors 10, 11, 98
   * - DRC violations; markers in rules that stock blocks break
     - 0 and 0
     - 0; 14,239 in 36 of 75 windows
     - 0; 195,969 in 167 of 832 windows

The quad's ``frozen`` check lists the six ``t2q_skip_threshold`` pins as its
one ``except`` entry; every other port, pin, its order and the outline are
N0's, as for the top. ``equiv`` proved each ECO netlist against N1's RTL
resynthesized, at both levels. Each survivor is answered in
runs/mutants-n1.rst; the top's mutant check counted the seven runs of the
register (``[[extra_bench]]``), and ``skip_lanes`` among them caught mutant
25.

The stage reports of the ECO (runs/n1-eco.rst) gave the new paths at SS:
``t2q_skip_threshold`` to the quad's copy +157.1 ps, the copy to each lane's
``fill_high`` +579.8 ps, ``SKIP_CFG`` to the quads' pins +124.2 ps.

Gate simulation of the N1 top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both runs of the top failed the ``config`` run on both netlists from all four
starts, and passed the other eleven runs::

    synth/test=config: fail: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [1006.500 ns] FAIL: a read header was taken while the previous response was still waiting
    final/test=config: fail: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [1006.500 ns] FAIL: a read header was taken while the previous response was still waiting

runs/n1-gatesim.rst gives the cause that was read in the sign-off's own
build of the bench. The own check ``gate-sim`` runs the same run on both
netlists in the project's simulator (below).

Own checks
~~~~~~~~~~

The own checks of every revision ran at the end of the run (00:44 to 00:55),
each on its own final databases. Every check passed, but B1's spare check,
which fails on its listed row (``b1_spare_cells``, open):

.. list-table::
   :header-rows: 1

   * - revision
     - checks
     - result
   * - A0
     - scan shift, flat timing, SLVT share, spare cells, respin reserve,
       strip congestion, four-state
     - all passed; reserve 292.0 ps or more, SLVT 0.8% and 5.9%
   * - B1
     - scan shift, flat timing, spares left free, four-state
     - passed, but the spares: ``own OPEN spare-cells``, a point 25.8 um from
       a group of the top
   * - C0
     - A0's seven, with C0's spare rule
     - all passed; reserve 218.9 ps or more, SLVT 4.7% and 5.2%
   * - N0
     - C0's seven and the top's floorplan with the lane slots
     - all passed (below)
   * - N1
     - N0's eight, the quad's pin check and the gate-level check
     - all passed (below)

.. list-table::
   :header-rows: 1

   * - check
     - N0
     - N1
   * - scan shift
     - 16 chains a quad (3,045 scan flops), 108 in the top with its quads
       (10,444), each traced and shifted
     - 16 chains a quad (3,051), 108 in the top (10,452), each traced and
       shifted
   * - flat timing, setup at SS; hold at SS and FF
     - +28.3 ps; +37.6 ps and +12.3 ps
     - +27.1 ps; +37.4 ps and +12.3 ps
   * - SLVT share, quad and top
     - 1.2% (249 of 20,029) and 9.9% (7,609 of 76,742)
     - 1.6% (315 of 20,121) and 10.1% (7,802 of 77,038)
   * - spare cells, any one flop taken
     - quad 2.65%, 17.3 um; top 2.62%, 18.2 um
     - quad 2.64%, 17.3 um; top 2.61%, 18.2 um
   * - respin reserve, lanes 0 to 3
     - 224.7, 214.0, 230.7, 223.3 ps
     - 200.1, 209.5, 214.9, 171.9 ps; from the threshold copy to
       ``fill_high`` 616.8, 579.8, 590.4 and 594.9 ps
   * - strip congestion
     - no overflow
     - no overflow (N1's final top routed again)
   * - four-state
     - passed
     - passed, on N1's RTL
   * - floorplan of the top
     - 0 of 1,044 lane and clock pins outside their slots, longest chain 250
     - the same
   * - pins held (quad)
     -
     - 617 of 617 N0 pins held, 6 new pins, none on a held pin
   * - gate-level ``config`` run (top)
     -
     - 5 of 5 runs passed on each of ``synth.v`` and ``final.v`` (four
       states, all ones, random starts 1 to 3)

The N0 column answers the review of release 1.2: it is the first run at one
commit that ran every own check of N0, and its figures are those of the
release build (SLVT 1.2% and 9.9%, reserve 214.0 ps, flat hold +12.3 ps at
FF).

DRC seeds
~~~~~~~~~

Each N1 level ran the DRC check twice more, with ``--only drc --seed 2`` and
``--seed 3`` and an output folder of its own, on the build of the run of
commit f9f3e09, whose N1 final netlists and DEF equal this run's (quad 22:30
to 22:36, top 22:38 to 23:02). The report names no window it drew.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - violations
     - markers in rules that stock blocks break
   * - ``rxa_quad_n1``
     - release 1.3 run
     - 36 of 75
     - 0
     - 14,239
   * - ``rxa_quad_n1``
     - seed 2
     - 36 of 75
     - 0
     - 13,922
   * - ``rxa_quad_n1``
     - seed 3
     - 36 of 75
     - 0
     - 14,493
   * - ``margay_rxa_n1``
     - release 1.3 run
     - 167 of 832
     - 0
     - 195,969
   * - ``margay_rxa_n1``
     - seed 2
     - 167 of 832
     - 0
     - 200,325
   * - ``margay_rxa_n1``
     - seed 3
     - 167 of 832
     - 0
     - 197,027

Hand-off
~~~~~~~~

``make handoff`` on the project's working build, whose N1 final netlists and
DEF equal this run's, built the views of A0, B1, C0, N0 and N1 (21:58 to
22:09) and checked each before collecting it; N1's are in
``build/handoff/N1``: both GDS, the top's LEF, Liberty at SS, TT and FF,
netlists, SPEF of both levels at the three corners, and the SDC of both
modes.

Not run or open
---------------

- The N1 top is not signed off: the gate simulation item above stays open as
  a tool row, and the release run fails on it.
- N0's own checks ran in this run on a build whose N0 files equal release
  1.2's; N0's sign-off was not run again.
- Power was not split by unit for N1.
