Release 1.2
===========

Release 1.2 adds derivative N0, C0 laid out for the 640 um port of a second
switch die, to release 1.1's A0, B1 and C0. Two runs of ``make signoff`` were
made on clean clones beside the project's folder on 2026-12-22. The second,
of commit 0ed7c78, signed off both N0 levels with every goal and is the
release. The first, of commit c7a0d25, signed off N0's quad but not its top;
its record is kept below (First run, commit c7a0d25).

Second run, commit 0ed7c78
--------------------------

The run on a clean clone of commit 0ed7c78, with an empty build folder::

    make -j3 signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_RECORD=--record SIGNOFF_RELEASE=--release

built A0, B1, C0 and N0 of both levels from synthesis (10:36 to 10:43),
checked A0's, B1's and C0's files against their releases, ran the sign-off
command on ``rxa_quad_n0`` and ``margay_rxa_n0`` first recording their
figures and then with the release bars (10:43 to 12:05), and ran the own
checks of N0 (12:05 to 12:07).

A0, B1 and C0 unchanged
~~~~~~~~~~~~~~~~~~~~~~~

A0's and B1's final netlists and DEF equal release 1.0's, and C0's equal
release 1.1's, byte for byte, so their sign-off stands and the run did not
sign them off again::

    sha256sum --check runs/release-1.1.sha256
    build/c0/rxa_quad/final.v: OK
    build/c0/rxa_quad/final.def: OK
    build/c0/margay_rxa/final.v: OK
    build/c0/margay_rxa/final.def: OK
    signoff: C0 equals release 1.1, whose sign-off stands
    sha256sum --check runs/release-1.0.sha256
    ...
    signoff: A0 and B1 equal release 1.0, whose sign-off stands

N0's synthesized netlists are C0's, byte for byte (SHA-256 of ``synth.v``,
C0 and N0 of this run): quad ``da29380c68141b52f3df...``, top
``b9b1b9199039444d1440...``.

N0's hashes
~~~~~~~~~~~

This run recorded no hashes of N0. They were taken later, on a new clean clone
of commit 0ed7c78 built with ``make -j3 n0 THREADS=8`` (2026-12-22, 16:57 to
17:03), as ``make release-hashes-n0`` writes them, into
``runs/release-1.2.sha256``. ``make release-check-n0`` compares a build with
them, and ``make signoff`` signs N0 off again where one differs. A build of commit 86f7c91,
whose sources and flow are those of 0ed7c78, in another folder (17:00 to
17:05) gave the same four hashes::

    build/n0/rxa_quad/final.v: OK
    build/n0/rxa_quad/final.def: OK
    build/n0/margay_rxa/final.v: OK
    build/n0/margay_rxa/final.def: OK

Sign-off of N0
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - started
     - ended
     - verdict
   * - ``rxa_quad_n0``, recording
     - 10:43
     - 10:49
     - SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels,
       faults, record
   * - ``rxa_quad_n0``, release
     - 10:49
     - 11:02
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels,
       faults
   * - ``margay_rxa_n0``, recording
     - 10:49
     - 11:31
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, faults,
       record
   * - ``margay_rxa_n0``, release
     - 11:31
     - 12:05
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults

The recording runs wrote the same N0 figures as runs/signoff.csv held at
commit 0ed7c78, byte for byte. Lines of the top's recording run::

    PASS  frozen       2 of 2 items passed, 421 s      (ports: 0 changes, pin_order: 0 changes)
    PASS  equiv        6 of 6 items passed, 139 s      (10338 of 10338 registers' next states proved)
    PASS  slack        45 of 45 items passed, 1264 s
            setup/func/SS: 0.025845 ns, cfg_out_ready to u_cfg.u_parser.out_data[8]$_DFFE_PP_/D
            hold/func/FF: 0.012216 ns, spare_46_core_clk/QN to spare_27_f1_core_clk/SI
            removal/shift/FF: 0.015228 ns, rst_n to u_core_reset_sync.rst_stage1$_DFF_PN0_/RESETN
    PASS  electrical   13 of 13 items passed, 1264 s
    PASS  clocks       10 of 10 items passed, 2081 s
            port_skew/func/SS/core_clk: 0.042081 ns (at most 0.05)
    PASS  ir           2 of 2 items passed, 2146 s
            drop/VDD: 0.93786 % (at most 2), 6.56 mV at u_quad1 (240.003, 27.46)
            drop/VSS: 0.99429 % (at most 2), 6.96 mV at u_quad1 (240.003, 30.16)
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS margay_rxa_n0: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's goals read 128 bytes per cycle, 21 cycles of latency, a die of
640 x 128 um and 115.66 mW; the quad's read a die of 6,561 um2 (at most
6,600). The quad's worst setup path runs from a scan input port to the
first flop of its chain (+92.2 ps), its worst output path from a lane's fill
flag to ``q2t_fill_high`` (+101.4 ps), and its IR drop is 0.82% on VDD and
0.46% on VSS. In scan shift the worst removal path is now ``rst_n`` into the core's
reset synchronizer (+15.2 ps at FF); the flit path's synchronizer, which
failed that check in the first run, is no longer the worst.

.. list-table::
   :header-rows: 1

   * - figure
     - C0 (release 1.1)
     - N0, first run (c7a0d25)
     - N0, release (0ed7c78)
   * - workload power of the block
     - 115.1 mW
     - 117.38 mW
     - 115.66 mW (goal at most 117.0)
   * - setup at SS, quad and top
     - +99.1 ps, +35.0 ps
     - +98.4 ps, +5.4 ps
     - +92.2 ps, +25.8 ps
   * - hold at FF, quad and top
     - +9.1 ps, +10.1 ps
     - +13.0 ps, -10.7 ps (removal in shift)
     - +12.4 ps, +12.2 ps
   * - static IR drop, quad; top VDD and VSS
     - 0.76%; 0.96% and 1.11%
     - 0.50%; 0.97% and 1.02%
     - 0.82%; 0.94% and 0.99%
   * - cell area, quad and top (um2)
     -
     - 2,459.4 and 9,632.6
     - 2,433.8 and 9,527.8
   * - placed cells, quad and top
     - 20,170 and 73,841
     - 20,092 and 79,437
     - 20,029 and 76,742
   * - mutants killed, quad and top (control mutants)
     - 93.3% (85.0%) and 93.3% (95.0%)
     - 93.3% (85.0%) and 93.3% (95.0%)
     - 93.3% (85.0%) and 93.3% (95.0%)
   * - DRC violations, router markers
     - 0, 0
     - 0, 0
     - 0, 0

The quad's survivors are C0's five (1, 30, 96, 101 and 104), and the top's
C0's three (10, 11 and 98); each is answered in runs/mutants-c0.rst.

A run of commit 742523b
~~~~~~~~~~~~~~~~~~~~~~~

The same command on a clean clone of commit 742523b (09:32 to 10:20) built
N0's final netlists and DEF of both levels byte for byte as the release run
did. Its quad passed (29 and 30 items). Its top's recording run failed one
check only::

    FAIL  goals        6 of 7 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row margay_rxa_n0:goals:power_mw: remove the row
    SIGNOFF FAIL margay_rxa_n0 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record

Commit 0ed7c78 removes that row from ``signoff/pending`` and takes the run's
N0 figures into runs/signoff.csv. The top's release run of 742523b was
stopped, since it would have failed the same way. The DRC seeds, the
hand-off views and the pictures below were made on that run's build.

Clock trees
~~~~~~~~~~~

The flow's clock report of each final database (``reports/final.clock.txt``,
written by ``flow/lib/clock_report.tcl``) in the release run's build:

.. list-table::
   :header-rows: 1

   * - level and clock
     - corner
     - registers
     - insertion delay
     - skew
   * - quad, ``core_clk``
     - SS / FF
     - 563
     - 135.3 to 149.1 ps / 72.4 to 83.3 ps
     - 13.7 ps / 10.9 ps
   * - quad, ``rx_clk``
     - SS / FF
     - 2,486
     - 181.9 to 209.3 ps / 96.0 to 113.6 ps
     - 27.4 ps / 17.6 ps
   * - top, ``core_clk``
     - SS / FF
     - 10,448
     - 560.0 to 640.0 ps / 331.4 to 375.7 ps
     - 79.9 ps / 44.3 ps

The quads' registers are clocked -15.6, -9.6, -4.1 and -10.5 ps from the
strip's mean at SS (-9.4 to +2.2 ps at FF). In C0 they were +39.6 to +52.5
ps, in A0 +15.9 to +20.5 ps: N0's quads stand nearer to the strip's mean
than A0's, but before it. The top's skew of 79.9 ps at SS is that of all
its registers, the flit buffer's macro pins among them (561.6 to 673.3 ps);
its port registers stand within 42.1 ps of their mean, under the sign-off's
50 ps.

Power by unit
~~~~~~~~~~~~~

``scripts/power_units.py`` split the release run's per-instance tables as it
split C0's (mW); the tables equal those of the run of 742523b byte for byte:

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - C0
     - N0, first run
     - N0, release
   * - quad, each
     - lane front end with its hunter
     - 4.380
     - 4.508
     - 4.347
   * -
     - FIFO write side
     - 0.816
     - 0.806
     - 0.773
   * -
     - read side and byte gather
     - 2.199
     - 2.128
     - 2.026
   * -
     - reset, settings, status and spares
     - 0.240
     - 0.265
     - 0.223
   * - top
     - crossbar
     - 11.149
     - 12.754
     - 12.684
   * -
     - row staging
     - 3.285
     - 3.383
     - 3.350
   * -
     - flit path
     - 7.620
     - 7.714
     - 7.552
   * -
     - buffer control
     - 2.928
     - 3.012
     - 2.942
   * -
     - reassembly
     - 8.363
     - 8.237
     - 8.374
   * -
     - link control and configuration
     - 1.273
     - 1.315
     - 1.290
   * -
     - resets, spares and lane-pin buffers
     - 1.964
     - 2.132
     - 1.994
   * -
     - total
     - 36.581
     - 38.546
     - 38.187

The block reads 115.66 mW: the top's cells 38.19 mW, four quads of 13.37 mW
with their register files (7.37 mW of cells each), and the buffer's 16
register files at 1.5 mW. The repeaters on the wires from the quads to the
crossbar draw 9.18 mW over 211 um on average, against 9.26 mW in the first
run and 7.47 mW over 182 um in C0. The quads' cells fell by 0.34 mW each with the 70 ps clock edges, and the
top's by 0.36 mW with the narrow setup repair; runs/n0-floorplan.rst (Power
after release 1.2) gives the trials.

Own checks of N0
~~~~~~~~~~~~~~~~

``make own-checks-n0`` ran at the end of the release run (12:05 to 12:07):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - passed: 16 chains in the quad, 108 in the top with its quads, every
       chain traced and shifted
   * - SLVT share
     - passed: quad 1.2% (249 of 20,029 cells), top 9.9% (7,609 of 76,742)
   * - spare cells, any one flop taken
     - passed at both levels
   * - four-state
     - passed: no control output unknown after reset
   * - flat timing, respin reserve, strip congestion, floorplan of the top
       with the lane slots
     - failed to start: ``timeout: failed to run command
       'PNR_HOOKS=tools/pnr_hooks.tcl'``. The tools' make include put the
       hook variable's assignment in front of the layout tool, and these
       recipes put ``timeout`` in front of that. Commit 04131d0 runs the tool
       through ``env``. ``make own-checks-n0`` at commit 04131d0 on the
       release run's build (15:28 to 15:32) then passed all eight checks:
       flat timing setup +28.3 ps at SS, hold +37.6 ps at SS and +12.3 ps
       at FF; respin reserve 224.7, 214.0, 230.7 and 223.3 ps; no strip
       overflow; 0 of 1,044 lane and clock pins outside their slots and
       chains of at most 250 flops.

The CI run of commit 742523b on a clean clone passed its 24 steps, the
lane-slot check on N0's placement (step ``floorplan-n0``) among them.

DRC seeds
~~~~~~~~~

Each N0 level ran the DRC check twice more, with ``--only drc --seed 2`` and
``--seed 3`` and an output folder of its own, on the build of the run of
commit 742523b, whose N0 layouts equal the release run's (quad 10:12 to
10:19, top 10:37 to 11:06). The report names no window it drew.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - violations
     - markers in rules that stock blocks break
   * - ``rxa_quad_n0``
     - release run
     - 36 of 75
     - 0
     - 14,151
   * - ``rxa_quad_n0``
     - seed 2
     - 36 of 75
     - 0
     - 13,811
   * - ``rxa_quad_n0``
     - seed 3
     - 36 of 75
     - 0
     - 14,388
   * - ``margay_rxa_n0``
     - release run
     - 167 of 832
     - 0
     - 195,344
   * - ``margay_rxa_n0``
     - seed 2
     - 167 of 832
     - 0
     - 199,185
   * - ``margay_rxa_n0``
     - seed 3
     - 167 of 832
     - 0
     - 196,505

Hand-off
~~~~~~~~

``make handoff-views HANDOFF_REV=N0 HANDOFF_BUILD=build/n0`` built N0's
GDS, LEF, Liberty, netlists, SPEF and SDC into ``build/handoff/N0`` from the
build of the run of commit 742523b (10:38 to 10:39), and checked each view
before collecting it (GDS: the top's 640 x 128 um with four quads; LEF: 2,451
pins, 107 VDD and 106 VSS straps on M9).

First run, commit c7a0d25
-------------------------

The run on a clean clone of commit c7a0d25, with::

    make -j3 signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record SIGNOFF_RELEASE=--release

signed off N0's quad. The top's first run failed two checks that the earlier
N0 layouts had passed, and its workload power missed the goal; its release
run was stopped.

A0, B1 and C0 unchanged in the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run built A0, B1, C0 and N0 of both levels from synthesis (02:48 to
03:29). A0's and B1's final netlists and DEF equal release 1.0's, and C0's
equal release 1.1's, byte for byte, so their sign-off stands and the run did
not sign them off again::

    sha256sum --check runs/release-1.1.sha256
    build/c0/rxa_quad/final.v: OK
    build/c0/rxa_quad/final.def: OK
    build/c0/margay_rxa/final.v: OK
    build/c0/margay_rxa/final.def: OK
    signoff: C0 equals release 1.1, whose sign-off stands
    sha256sum --check runs/release-1.0.sha256
    ...
    build/b1/margay_rxa/final.def: OK
    signoff: A0 and B1 equal release 1.0, whose sign-off stands

``runs/release-1.1.sha256`` was written from a build of release 1.1's commit
0a5bcba on a clean clone (``make c0`` at 8 threads, 00:20 to 01:00), whose C0
files equal those of the release 1.1 run and of the working build.

N0's synthesized netlists are C0's, byte for byte:

.. list-table::
   :header-rows: 1

   * - netlist
     - SHA-256, C0 and N0 of this run
   * - quad, ``synth.v``
     - ``da29380c68141b52f3df...``
   * - top, ``synth.v``
     - ``b9b1b9199039444d1440...``

The project's working build of the same commit gave the same final netlists
and DEF of N0 as this run, byte for byte, and the DRC seeds, the hand-off
views and the pictures below ran on it.

Sign-off of N0 in the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - started
     - ended
     - verdict
   * - ``rxa_quad_n0``, recording
     - 03:29
     - 03:41
     - SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels,
       faults, record
   * - ``rxa_quad_n0``, release
     - 03:41
     - 04:00
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels,
       faults
   * - ``margay_rxa_n0``, recording
     - 03:41
     - 05:06
     - SIGNOFF FAIL, 27 passed; failed: slack, electrical; open: goals;
       not applicable: antenna, rebuilt, faults, record
   * - ``margay_rxa_n0``, release
     - 05:06
     - stopped at 05:11
     - not finished: a top run takes about 85 minutes here, so it could not
       end before this record was written, and the first run had failed

The quad's ``frozen`` check found its ports and pin order equal to A0's, and
its goal read a die of 6,561 um2 (at most 6,600). Lines of the top's first
run::

    FAIL  electrical   11 of 13 items passed, 2234 s
            fail slew/func/SS: 1 pins over; worst clock_quads_east/A 0.3215 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst clock_quads_east/A 0.3215 ns (at most 0.32)
    FAIL  slack        43 of 45 items passed, 2244 s
            fail removal/shift/TT: -0.007202 ns (at least 0), rst_n to u_flit_reset_sync.rst_stage2$_DFF_PN0_/RESETN; 2 of 4 endpoints miss, by 0.01434 ns in all
            fail removal/shift/FF: -0.010676 ns (at least 0), rst_n to u_flit_reset_sync.rst_stage2$_DFF_PN0_/RESETN; 2 of 4 endpoints miss, by 0.02129 ns in all
    OPEN  goals        5 of 6 items passed, 0 s
            fail power_mw: 117.38 (at most 117) [open: ...]
    SIGNOFF FAIL margay_rxa_n0 (not signed off): 27 passed; failed: slack, electrical; open: goals; not applicable: antenna, rebuilt, faults, record

Every other check of the top passed: among them ``frozen`` (0 changes in
ports and pin order against A0's routed top), ``placement``, ``drc``,
``lvs``, ``equiv``, ``ir`` and ``levels``, which read the quad's first run.
The goals read 128 bytes per cycle, 21 cycles of latency, a die of 640 x 128
um and 117.38 mW.

Both failures come from the second clock balance of the top's global route
stage, which the earlier layouts had too, meeting the last changes of the
floorplan (the channel rows and the spare groups in them):

- It put three delay buffers ahead of the strip's register tree, so the
  strip's registers are clocked about 50 ps later than in the first N0
  layouts (mean 655.7 ps at SS against 604.2). ``rst_n`` reaches the flit
  path's reset synchronizer without the delay that the core's synchronizer
  has had since A0, and its clear now comes 10.7 ps too early for the
  removal check in scan shift at FF.
- The branch to the east quads starts at the root buffer at the strip's
  centre and ends about 160 um east of it, on M6 and M7 only. Its input
  slew reached 321.5 ps, 1.5 ps over the limit.

The flow's own reports cover the functional mode and the clock nets'
slew at the tree stage, so neither was seen before the run.

Commit ea1a723 puts the flit synchronizer's clear behind the same delay as
the core's (``release_delay_synchronizers``). Its top, rebuilt in the
working build, passed the sign-off's slack and electrical checks (``--only
slack,electrical``, 45 of 45 and 13 of 13 items, setup +19.4 ps, hold +10.9
ps), and every own check of N0. Its east branch's slew was within the limit,
since the route had changed. Commit da7ea79 then puts a repeater halfway
along each half of the quads' branch (``quad_branch_repeater``), so that
neither half drives 160 um alone. Its top passed the same checks (setup +34.6
ps, hold +10.7 ps) and every own check, with the quads -11.6 to -22.5 ps from
the strip's mean at SS. No whole sign-off run of either commit has been
made.

.. list-table::
   :header-rows: 1

   * - figure
     - C0 (release 1.1)
     - N0
   * - workload power of the block
     - 115.1 mW
     - 117.38 mW (goal 117.0, open)
   * - setup at SS, quad and top
     - +99.1 ps, +35.0 ps
     - +98.4 ps, +5.4 ps
   * - hold at FF, quad and top
     - +9.1 ps, +10.1 ps
     - +13.0 ps, -10.7 ps (removal in shift; +11.7 ps in ``func``)
   * - static IR drop, quad; top VDD and VSS
     - 0.76%; 0.96% and 1.11%
     - 0.50%; 0.97% and 1.02%
   * - die, quad and top
     - 129.36 x 50.76 um, 588.8 x 130.4 um
     - 150.0 x 43.74 um (6,561 um2), 640.0 x 128.0 um
   * - cells at synthesis, quad and top
     - 16,691 and 33,021
     - the same netlists
   * - placed cells, quad and top
     - 20,170 and 73,841
     - 20,092 and 79,437
   * - mutants killed, quad and top (control mutants)
     - 93.3% (85.0%) and 93.3% (95.0%)
     - 93.3% (85.0%) and 93.3% (95.0%)
   * - DRC violations, router markers
     - 0, 0
     - 0, 0

The quad's survivors are C0's five, and the top's C0's three; each is answered
in runs/mutants-c0.rst.

Clock trees in the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's clock report of each final database (``reports/final.clock.txt``,
written by ``flow/lib/clock_report.tcl``):

.. list-table::
   :header-rows: 1

   * - level and clock
     - corner
     - registers
     - insertion delay
     - skew
   * - quad, ``core_clk``
     - SS / FF
     - 563
     - 142.8 to 151.2 ps / 76.5 to 86.0 ps
     - 8.5 ps / 9.5 ps
   * - quad, ``rx_clk``
     - SS / FF
     - 2,486
     - 173.6 to 207.0 ps / 90.8 to 112.2 ps
     - 33.4 ps / 21.4 ps
   * - top, ``core_clk``
     - SS / FF
     - 10,448
     - 636.6 to 688.6 ps / 378.7 to 408.4 ps
     - 52.0 ps / 29.8 ps

The quads' registers are clocked -42.2, -35.2, +7.7 and +6.6 ps from the
strip's mean at SS (-12.8 to +27.2 ps at FF): the two halves of the branch
came out 45 ps apart, which runs/n0-floorplan.rst explains. In C0 they were
+39.6 to +52.5 ps, in A0 +15.9 to +20.5 ps.

The quad's worst setup path at sign-off runs from a scan input port to the
first flop of its chain (+107.6 ps), and its worst output path from a lane's
fill flag to ``q2t_fill_high`` (+98.4 ps).

Own checks of N0 in the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-checks-n0`` was started by hand in the release clone after the
top's release run was stopped, on the same build (05:11 to 05:16), and every
check passed with no row of its own in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 16 chains in the quad with 3,045 scan flops, 108 in the top with its
       quads (10,444 of the top's own scan flops), every chain traced and
       shifted
   * - flat timing
     - setup +3.8 ps at SS, hold +26.7 ps at SS and +11.8 ps at FF
   * - SLVT share
     - quad 2.1% (424 of 20,088 cells), top 13.0% (10,306 of 79,417)
   * - spare cells, any one flop taken
     - quad 2.63% of the cells, every point within 17.3 um of a group with a
       free flop of its clock whichever spare flop is taken; top 2.59% and
       18.2 um
   * - respin reserve
     - every lane keeps 120 ps at SS: 217.2, 216.9, 219.8 and 229.2 ps
   * - strip congestion
     - no overflow in the full-capacity route of the top
   * - four-state
     - no control output unknown after reset
   * - floorplan of the top, lane slots
     - every item passed; 0 of 1,044 lane and clock pins outside their
       slots, 44 chains of at most 250 flops

DRC seeds in the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each N0 level ran the DRC check twice more, with ``--only drc --seed 2`` and
``--seed 3`` and an output folder of its own, on the working build's layout
of the released commit (quad 02:38 to 02:55, top 03:30 to 04:41). The GDS
files of the working build and of the release run differ only in the
timestamps of their structures (1,542 and 1,504 bytes of equal-sized files).
The report names no window it drew.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - violations
     - markers in rules that stock blocks break
   * - ``rxa_quad_n0``
     - release run
     - 36 of 75
     - 0
     - 14,049
   * - ``rxa_quad_n0``
     - seed 2
     - 36 of 75
     - 0
     - 13,636
   * - ``rxa_quad_n0``
     - seed 3
     - 36 of 75
     - 0
     - 14,154
   * - ``margay_rxa_n0``
     - release run
     - 167 of 832
     - 0
     - 200,528
   * - ``margay_rxa_n0``
     - seed 2
     - 167 of 832
     - 0
     - 204,510
   * - ``margay_rxa_n0``
     - seed 3
     - 167 of 832
     - 0
     - 201,312

Hand-off in the first run
~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-views HANDOFF_REV=N0 HANDOFF_BUILD=build/n0`` built N0's
GDS, LEF, Liberty, netlists, SPEF and SDC into ``build/handoff/N0`` from the
working build at 03:29, and checked each view before collecting it.

Power by unit in the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/power_units.py`` split N0's tables as it split C0's (mW):

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - C0
     - N0
   * - quad, each
     - lane front end with its hunter
     - 4.380
     - 4.508
   * -
     - FIFO write side
     - 0.816
     - 0.806
   * -
     - read side and byte gather
     - 2.199
     - 2.128
   * -
     - reset, settings, status and spares
     - 0.240
     - 0.265
   * - top
     - crossbar
     - 11.149
     - 12.754
   * -
     - row staging
     - 3.285
     - 3.383
   * -
     - flit path
     - 7.620
     - 7.714
   * -
     - buffer control
     - 2.928
     - 3.012
   * -
     - reassembly
     - 8.363
     - 8.237
   * -
     - link control and configuration
     - 1.273
     - 1.315
   * -
     - resets, spares and lane-pin buffers
     - 1.964
     - 2.132
   * -
     - total
     - 36.581
     - 38.546

The crossbar takes the rise: the repeaters on the wires from the quads to it
draw 9.26 mW, against 7.47 mW in C0, over 213 um on average against 182 um.
The block reads 117.38 mW: the top's cells 38.55 mW, four quads of 13.71 mW
with their register files, and the buffer's 16 register files at 1.5 mW.

Not run or open
---------------

- DRC ran on the sign-off command's samples of windows only.
- The worst bump alignment was chosen from runs that read the quads at no
  power (runs/n0-floorplan.rst, Bumps); at that alignment the top reads
  0.99% in the release run, within its 2.0% share, and the other three
  alignments were not run again with the quads' current.
- The quads' clock pins stand before the strip's mean, where A0's stand
  after it; the sign-off's timing of every path between them passes.
