N0 floorplan and clock
======================

These runs of 2026-12-22 laid N0 out from C0's synthesized netlists, which
equal C0's byte for byte (quad ``da29380c``, top ``b9b1b919`` by SHA-256),
and judged each floorplan idea at placement or global routing before any
detailed routing. The plan's section Derivative N0 gives the outline that
came out of them.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - top setup at placement
     - global route overflow
     - top setup and FF hold, final
     - quads against the strip's mean, final SS
   * - 1 (00:22)
     - quads at a 160 um pitch
     - +39.9 ps (C0 +91.1)
     - 277 tracks, flow's route at a quarter held back
     - not routed
     -
   * - 2 (00:25)
     - pitch 159.984 um, full flow
     - as run 1
     - 0 tracks in the strip congestion check
     - +27.8 ps, +12.4 ps
     - -29.6 to -31.2 ps
   * - 3 (00:39)
     - clock trees' upper nets on M6 and M7
     - as run 1
     -
     - +11.3 ps, +12.1 ps
     - -24.6 to -28.0 ps
   * - 4 (00:45)
     - buffer at every output that a register drives alone
     - as run 1
     -
     - +27.8 ps, +11.2 ps
     - -13.1 to -34.2 ps
   * - 5 (01:02)
     - quads balanced after the global route's repairs, then routed again
     - as run 1
     - 0 tracks in the strip congestion check
     - +27.4 ps, +11.3 ps
     - +3.7 to +15.1 ps
   * - 6 (02:22)
     - rows kept in the channels between the quads
     - as run 1
     -
     - +36.7 ps, +11.7 ps
     - -12.9 to +9.4 ps
   * - 7 (02:45)
     - spare groups beside the quads moved into the channels (release 1.2)
     - as run 1
     - 0 tracks in the strip congestion check
     - +7.3 ps, +11.8 ps
     - -42.2 to +7.7 ps

Runs 1, 2, 6 and 7 used 8 threads and runs 3 to 5 used 6. The flow of run 5
at 8 threads (01:16, the working build) gave the same final netlists and DEF
of both levels byte for byte, and so did run 7 and the release 1.2 run's
build of the same commit.

Outline and pitch
-----------------

Run 1 placed the quads at 5.0 + 160q um. The placer snaps a block to a
0.048 um grid, rounding up, so quad 3 stood at 485.04 um and the channel
before it was 10.032 um, over the 10 um of the requirements, which the
floorplan check reported::

    FAIL partitions: 4 quads (channel of 10.0 um before u_quad3)

Run 2 set the pitch to 159.984 um (3,333 steps of the grid), quad 0 at
5.04 um, and every channel is 9.984 um. The quads then face their slots to
within 0.05 um, which the 1 um margin of each lane's pin range takes up.

The quad placed at 52.5% of its core (2,291 um2 of cells beside the macros),
inside the window of 2,137 to 2,383 um2, against 52.0% for C0.

Strip
-----

The buffer keeps A0's plan, because ``pin_order`` keeps A0's ``flit_data``
order and the plan's count of the crossings rests on it. The strip is 4.6 um
taller than A0's, which adds about 170 tracks at a buffer pair. In run 1 the
flow's global route of the placed top, with a quarter of each layer's tracks
held back, overflowed by 277 tracks, against 453 for A0's last route of that
kind. The strip congestion check, which routes the top's global route stage
again with every track, found no overflow on runs 2 and 5::

    strip congestion: 0 tracks of overflow on 0 gcells (none)
    strip congestion: PASS

No other buffer arrangement was tried, since the first one left no overflow
and A0's pin order would not suit another.

Paths to the crossbar register
------------------------------

``make xbar-paths`` reads the worst setup path from each quad's gathered word
to the crossbar register at the strip's centre, at placement. The quads'
centres lie 31 um further from the strip's centre than in C0, and the outer
quads lose about 60 to 80 ps of their margin:

.. list-table::
   :header-rows: 1

   * - quad
     - C0 (release 1.1 build)
     - N0 (run 2)
   * - 0
     - +273.8 ps
     - +194.7 ps
   * - 1
     - +388.8 ps
     - +396.4 ps
   * - 2
     - +467.5 ps
     - +433.7 ps
   * - 3
     - +297.6 ps
     - +241.4 ps

The worst paths of the top after its global route were elsewhere: in run 2,
before the repairs of that stage, ``q2t_lock`` of quad 3 to the link
control's ``parked_low`` registers (-223.2 ps) and quad 3's scan outputs to
the west edge (-218.9 ps). The repairs met both (+7.2 ps after the stage).

Clock
-----

At the tree stage the top balances the quads' branch against the strip's
register tree on placement estimates. Run 2 balanced the quads to -3.6 ps
there, and the global route then put them +38.4 ps after the strip's mean.
The router had laid the branch to the two west quads on 124 um of M4 and the
branch to the east quads on 123 um of M6, whose resistance per micron is 40%
lower (``clock_quads_west_clock`` and ``clock_quads_east_clock``).

- Run 2 balanced again on the first global route (two delay buffers, -1.4
  ps), but the repairs and the second route that follow moved the strip, and
  the quads ended -29.6 to -31.2 ps from its mean.
- Run 3 routed the clock trees' upper nets on M6 and M7 only. The quads ended
  -24.6 to -28.0 ps, and in run 4, with the same settings, the two halves
  came out 21 ps apart (-33.4 and -13.1 ps).
- Run 5 balanced after the repairs and the second global route, on its
  wires, and routed once more: +5.0 ps at the balance, and +3.7 to +15.1 ps
  at SS (+7.5 to +16.5 ps at FF) in the final database, inside A0's 16 to
  21 ps. The strip's own skew was 67.5 ps (C0 63.6 ps).
- Runs 6 and 7 kept that flow and changed the rows and spares beside the
  quads. Run 6 ended -12.9 to +9.4 ps. In run 7, which is release 1.2's
  layout, the two halves of the branch came out 45 ps apart: quads 0 and 1
  at -42.2 and -35.2 ps, quads 2 and 3 at +7.7 and +6.6 ps at SS, with the
  strip's skew at 52.0 ps. The global routes had them 35 ps apart already
  (-14.7 to +23.6 ps after the second balance).

What holds the quads' insertion is that split. The balance moves the four
quads together against the strip's mean, by delay buffers ahead of the
whole branch or of the strip, and nothing balances the west half of the
branch against the east half, whose routes change from one layout to the
next. A balance of each half on the global routes is the next step; it is
not in release 1.2's flow.

The clock report of each stage is ``reports/STAGE.clock.txt`` in the level's
build folder, and ``grt.before.clock.txt`` holds the offsets before the second
balance.

Port buffers
------------

The first sign-off run of N0's quad (run 2's quad) failed one item::

    FAIL  electrical   12 of 13 items passed, 402 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[12]

Chain 12 ended on a spare flop, whose output drove ``scan_out[12]`` with
nothing else on the net, and the tree stage buffers only outputs that meet
other logic. The same happened in A0's quad and C0's top at the tree stage,
where later repairs happened to add a buffer. N0 sets
``buffer_register_outputs``, which gives such an output a buffer at the tree
stage: two in the quad (``scan_out[3]`` and ``scan_out[12]``) and one in the
top. The quad's run on run 4's quad then passed the electrical check (13 of
13 items).

Rows in the channels
--------------------

The sign-off run of run 5's top stopped one item::

    ERROR placement    3 of 4 items passed, 313 s
            error legal: check_placement gave no verdict; see .../placement/legal.log
    RESULT 1 vector::_M_range_check: __n (which is 419) >= this->size() (which is 290)

The floorplan drops row pieces shorter than 14 um, which get no tap. A0's
and C0's core keeps 20 um at each end beside the quads, so rows stand at
every height. N0's channels leave 5.9 um of rows between the quads' halos and
its ends 2 um, so no row stood beside the quads at all: 288 distinct row
heights, from 1.08 to 126.63 um. The sign-off's placement check indexes its
rows by height and ran past the end of its table, while the flow's own
check, which reads rows differently, passed at every stage. N0 keeps row
pieces of 4 um and more (``min_row_length``), and each of the 534 channel
rows got a tap at each end. The routed top of 02:32 then has 466 row heights,
and the same check on its DEF gives a verdict (no violation). Its setup slack
is +36.7 ps, its hold slack +11.7 ps at FF, and the quads are clocked -12.9 to
+9.4 ps from the strip's mean at SS.

The channel rows then failed the top's spare check on the working build of
02:32 (``make own-checks-n0``)::

    spare cells: 334388 points of the rows, the farthest 27.3 um from a group, at (157.1, 29.0)
    spare cells: FAIL a point of the rows lies 27.3 um from the nearest group, more than 20 um

The spare stage moves a grid point that falls on a quad to the nearest side
of the quad that has rows, 1.0 um past its halo. Its map of the rows counts
whole microns from each row's start, so it leaves out the last partial
micron of a channel row (the rows of channel 0 run from 157.09 to 162.97 um,
and the point beside quad 1 came to 162.02 um), and the groups beside the
channels went to the lane band and the strip instead. N0 moves such points
1.5 um past the halo (``spare_side_gap``), which lands in the channel rows,
and the spare stage of 02:48 then found every point within 18.1 um of a
group.

Bumps
-----

The IR analysis of the sign-off command ran on run 5's top at the four
alignments of the bump array (the sign-off runs of 01:37 to 02:41, ``--only
ir``):

.. list-table::
   :header-rows: 1

   * - array shift (um)
     - VDD
     - VSS
   * - 0, 0
     - 0.76%
     - 0.65%
   * - 20, 0
     - 0.76%
     - 0.62%
   * - 0, 20
     - 0.78%
     - 0.69%
   * - 20, 20
     - 0.76%
     - 0.64%

The array shifted 20 um in y is the worst for both nets, and N0's sign-off
runs there (``N0_BUMP_OFFSET``). These four runs read the quads at no power:
their quad report was of a quad run on another build of the same layout, so
the top's ``levels`` check did not accept it and took no current from the
quads. With the quads' current, release 1.2's first top run read 0.97% on
VDD and 1.02% on VSS at this alignment. The other three alignments were not
run again with the quads' current until the runs below. With the bump rows at
20, 60 and 100 um, 51 bumps reach the die against 68 at a shift of 0, 0. The
drops are lower than C0's 1.11% because the quads, which draw most of the
current, lie under a taller strip of straps at the same pitch and the die is
51 um longer.

Bumps with the quads' current
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four alignments were run again on 2026-12-22 with the quads' current, on
the build of release 1.2's commit 0ed7c78 from a clean clone. The top takes
each quad's power from the quad's own sign-off run, and its ``levels`` check
accepts only a whole run that passed, so the quad had a whole run first
(17:32 to 17:43). It passed 30 checks and read 13.37 mW, as in the release.
Its ``frozen`` check compares the quad with A0's, which that build does not
hold, so A0's quad was laid out from the same commit into a folder of its
own, and its ``final.def`` and ``final.v`` equal release 1.0's
(runs/release-1.0.sha256).

The runs were started in the project's folder, whose RTL, constraints and
sign-off settings equal those of commit 0ed7c78. Give the build's folders
relative to the project's root (``-D quad=../rel12/build/n0/rxa_quad``),
because the quad's run lists only such files among its inputs. With the same
folders given as absolute paths, the top's ``levels`` check found no run that
had judged the quad's GDS.

Each alignment then had a top run with ``--only ir``, from a copy of
``signoff/margay_rxa_n0.toml`` that includes that alignment's bump file,
written by ``scripts/bump_sources.py`` with the arguments of the Makefile's
N0 rule. The sign-off command reads a configuration outside ``signoff/``
and takes its paths from the project's root. The runs at 0, 0 and 0, 20 ran
from 17:44 to 17:54, and those at 20, 0 and 20, 20 from 17:56 to 18:07. In
each, the analysis drew 115.66 mW, of which 13.37 mW stood at each quad's
centre, and ``scripts/bump_currents.py`` counts 165.2 mA entering each net
through the bumps. At 0, 20 the report gives release 1.2's figures::

    drop/VDD: 0.93786 % (at most 2), 6.56 mV at u_quad1 (240.003, 27.46)
    drop/VSS: 0.99429 % (at most 2), 6.96 mV at u_quad1 (240.003, 30.16)

.. list-table::
   :header-rows: 1

   * - array shift (um)
     - bumps on the die, VDD and VSS
     - VDD
     - VSS
   * - 0, 0
     - 34, 34
     - 1.15%
     - 0.67%
   * - 20, 0
     - 32, 32
     - 1.24%
     - 0.94%
   * - 0, 20
     - 26, 25
     - 0.94%
     - 0.99%
   * - 20, 20
     - 24, 24
     - 1.27%
     - 0.96%

Every worst node lies at a quad's centre, where the analysis draws the quad's
current. With no shift in x, a column of bumps runs through each quad's
centre. At 0, 20 a VDD bump stands 7.5 um below the VDD node, and at 0, 0 a
VSS bump stands 10 um above the VSS node while the VDD bump below lies on the
die's edge with half its pad off the die. With a shift of 20 um in x, each
centre lies midway between two columns, and VDD reads its largest drops.

VDD is worst at 20, 20 (1.27%, at quad 2) and VSS at 0, 20 (0.99%), so no
alignment is the worst for both nets. N1 signs off at 20, 20
(``N1_BUMP_OFFSET``), whose VDD drop is the largest of the eight figures.
Its VSS drop is 0.04 points under the worst one. Every alignment meets the
top's limit of 2%. With the quads' current, N0's worst drop lies above C0's
1.11%, so the comparison with C0 above holds only for the runs without that
current.

Only the IR check was run on the top at these alignments, at the typical
corner as the check does.

Power
-----

The first top run of release 1.2 (run 7's layout) read 117.38 mW against
the goal of 117.0. In run 5 the sign-off runs read the top's cells at
39.5 mW (C0 36.6) and each quad at 13.7 mW with its register files (C0
13.6), which with the flit buffer's 24.0 mW makes 118.3 mW; that top run took
no power from the quads, since its ``levels`` check did not accept their
report, so the sum was made from the two runs' tables. ``scripts/power_units.py`` puts the
rise in the crossbar (13.8 against 11.1 mW), where the repeaters on the
wires from the quads to the crossbar draw 10.1 mW against 7.5 mW in C0
(4,906 against 4,091 repeaters, 204 against 182 um on average). Every quad's
gathered word ends in the crossbar at the strip's centre, which the design
puts there for the reversed x16 path: the sinks of each quad's nets lie
within 30 to 44 um of x = 324 to 347 um, so the words of quads 0 and 3 run
244 and 213 um (C0 219 and 174 um). The quads stand 160 um apart to face
their slots, against 139 um in C0, which sets that distance.

Three ideas were tried against it, each laid out from the global route stage
of run 5 and judged by the workload's power at the routed repair stage
(``make stage-power POWER_STAGE=eco`` with the activity of the run 5 sign-off
run, in which run 5 reads 88.28 mW for the top with its register files):

.. list-table::
   :header-rows: 1

   * - idea
     - why
     - top at the routed repair
     - final setup
     - kept
   * - power recovery sizing after the global route's repairs, with 40 ps
       kept in hand
     - the repeaters of the quads' words were sized up for other paths
     - 88.35 mW
     - -5.8 ps
     - no
   * - M4 half held back in the global route, so long east-west wires take
       M6
     - M6 has 7% less capacitance per micron than M4
     - 88.60 mW
     - +48.1 ps
     - no
   * - pin channels of 22 um instead of 30 um in the buffer
     - the taller strip has tracks to spare, and the buffer's and the
       reassembly's wires get shorter
     - 88.43 mW
     - +40.0 ps
     - no

None cut the power, so the workload power of N0 stayed over the goal of
117.0 mW in release 1.2's first run, and ``margay_rxa_n0:goals:power_mw``
stood in signoff/pending with this cause until the changes of the section
Power after release 1.2 met the goal. The quads' wires could only be shortened by moving the crossbar's
register off the strip's centre or by gating the quads' words at their source
(tried in C0 and dropped on timing), and both change what N0 must keep as C0.

After release 1.2
-----------------

Release 1.2's first top run failed the removal check of ``rst_n`` into the
flit path's reset synchronizer in scan shift (-10.7 ps at FF) and the slew
at ``clock_quads_east/A`` (321.5 ps against 320) (runs/release-1.2.rst).
Two changes followed, each laid out on the working build and checked there
with the sign-off's ``--only slack,electrical`` and ``make own-checks-n0``:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - slack, electrical
     - setup, hold
     - quads against the strip's mean, SS
   * - 8 (04:28, ea1a723)
     - ``rst_n`` delayed into the flit synchronizer as into the core's
     - 45 of 45, 13 of 13
     - +19.4 ps, +10.9 ps
     - -17.2 to -28.9 ps
   * - 9 (04:54, da7ea79)
     - and a repeater halfway along each half of the quads' branch
     - 45 of 45, 13 of 13
     - +34.6 ps, +10.7 ps
     - -11.6 to -22.5 ps

Every own check of N0 passed on both. Neither has had a whole sign-off run.

Power after release 1.2
-----------------------

Release 1.2's first top run read 117.38 mW for the whole block: 62.55 mW in
the top's cells and flit buffer and 13.71 mW in each quad. The cause of the
miss was found in the router's log. Its setup repair before detailed routing
sizes every cell that lies on a path it works on, not only the worst: at the
top's global route it resized 7,534 cells, 4,880 of them upwards, and in the
quad it took the lanes' word repeaters from BUFx5 to BUFx12f. The earlier
power recovery idea had sized cells back only after that. Two changes follow
from it: setup repair that stops once a path meets its target and touches the
fewest cells, and, in the quad, clock edges held to 70 ps at the registers so
that the tree needs fewer and smaller buffers. Each run below started from
the working build of commit da7ea79 (top part 62.73 mW, quad 13.71 mW) and
was judged with the sign-off's ``--only power,slack,electrical,clocks``;
the quad's tree variants were judged first by ``make stage-power
POWER_STAGE=eco`` (quad cells and macros, 29.35 mW at da7ea79).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - power
     - setup, FF hold
     - kept
   * - 10
     - top: narrow setup repair at the global route and the routed repair
     - top part 62.32 mW, block 117.15 mW with da7ea79's quads
     - +19.1 ps, +11.8 ps
     - yes
   * - 11
     - quad: narrow setup repair after the tree, at the global route and
       the routed repair
     - quad 13.62 mW
     - slack and electrical passed
     - no (run 12)
   * - 12
     - run 11's quads under run 10's top
     - top part 62.67 mW, block 117.17 mW
     - slack and electrical passed
     - no: the top lost what the quads gained
   * - 13
     - run 12 with the two halves of the quads' clock branch balanced by
       delay buffers and a smaller repeater on the early half
     - not read
     - the project's clock report read +5.6 to +33.0 ps for the quads
       against +4.9 to +13.7 ps in run 12
     - no: the global route's estimate, from which the balance was set,
       disagreed with the extracted wires
   * - q1
     - quad tree with clusters of 40 sinks
     - quad at the routed repair 29.66 mW
     -
     - no
   * - q2
     - quad tree with 70 ps edges at the registers
     - 29.03 mW at the routed repair; 13.37 mW at sign-off
     - +92.2 ps, +12.4 ps; electrical and clocks passed
     - yes
   * - q3
     - clusters of 40 and the tree built from BUFx4, BUFx6f and BUFx8
     - 29.22 mW at the routed repair
     -
     - no
   * - 15
     - q2's quads under run 10's top (commit 6d6d06b)
     - signed off in release 1.2's second run (runs/release-1.2.rst)
     - +40.3 ps, +12.8 ps in the flow's final report
     - yes

In q2 the quad's trees read 139.5 to 144.9 ps of insertion on ``core_clk``
and 210.6 to 230.0 ps on ``rx_clk``, with 19.4 ps of skew and a worst edge
of 69.8 ps. Run 15's quads stand 4.1 to 15.6 ps before the strip's mean at
SS in the project's clock report. Run 15's own sign-off run was cut off with
the machine; its figures come from the release run of its layout, which
read 115.66 mW for the block (top part 62.19 mW, quads 13.37 mW each), setup
+25.8 ps and hold +12.2 ps at the top (runs/release-1.2.rst). The
narrow repair and the tree's edge are options of the router, set in its
hooks; the flow names the stages that use them (``setup_repair_few_cells``
in the top's N0 settings, ``clock_sink_slew`` in the quad's).

Not checked
-----------

Only the first buffer arrangement was routed, and only runs 2 and 5 got the
strip congestion check. Runs 1 to 5 were not signed off except as noted.
