Release 1.2
===========

Release 1.2 adds derivative N0, C0 laid out for the 640 um port of a second
switch die, to release 1.1's A0, B1 and C0. One ``make signoff`` ran on a
clean clone of commit c7a0d25 beside the project's folder, on 2026-12-22,
with::

    make -j3 signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record SIGNOFF_RELEASE=--release

The quad of N0 is signed off. The top of N0 is not: its first run failed two
checks that the earlier N0 layouts had passed, and its workload power misses
the goal, which signoff/pending lists (below).

A0, B1 and C0 unchanged
-----------------------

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

Sign-off of N0
--------------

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

Clock trees
-----------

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

Own checks of N0
----------------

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

DRC seeds
---------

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

Hand-off
--------

``make handoff-views HANDOFF_REV=N0 HANDOFF_BUILD=build/n0`` built N0's
GDS, LEF, Liberty, netlists, SPEF and SDC into ``build/handoff/N0`` from the
working build at 03:29, and checked each view before collecting it.

Power by unit
-------------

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

- N0's top is not signed off: the two failures above and the power goal.
- The clock balance moves the four quads together, so the west and east
  halves of the quads' branch can come out apart (45 ps in this layout).
- DRC ran on the sign-off command's samples of windows only.
- The worst bump alignment was chosen from runs that read the quads at no
  power (runs/n0-floorplan.rst, Bumps); at that alignment the top reads
  1.02%, within its 2.0% share, and the other three were not run again with
  the quads' current.
