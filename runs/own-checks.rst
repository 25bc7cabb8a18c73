Own target checks
=================

These checks cover the targets that sign-off does not measure. Each reads the
final database that the flow left in ``BUILD`` and runs no flow stage, so you
can point them at any build folder::

    make own-checks BUILD=build THREADS=4

``own-checks`` runs every check into ``$(BUILD)/own-checks/logs`` and prints
``own PASS`` or ``own FAIL`` for each. A check that passes while its row is
still in ``signoff/pending`` also fails, so that the row is removed, and one
that fails with its row there prints ``own OPEN``, as an open item does in
sign-off. ``own-checks-b1`` runs the scan shift, flat timing, spare cell and
four-state checks on B1's final databases and patched RTL into
``$(BUILD)/own-checks-b1``; there the spare check counts only the spares that
the changes left free (``--left``: every input but clock and scan still on
its group's tie net), a group that has lost its gates or its flop of a clock
counts for no reach, and the rows in ``signoff/pending`` start with ``b1_``.
``own-checks-c0`` runs every check on C0's final databases and RTL into
``$(BUILD)/own-checks-c0``, with rows that start with ``c0_``. Its spare check
adds C0's rule (``--any-flop-taken``): each spare flop is taken in turn, and
every point of the rows must still lie within 20 um of a group with gates and
a free flop of that flop's clock. A group that keeps a flop of the clock
counts from the centre of its other cells. ``own-checks-n0`` runs C0's
checks on N0's final databases into ``$(BUILD)/own-checks-n0``, with rows that
start with ``n0_``, and adds the top's floorplan check on its final DEF with
N0's settings, which holds each lane's pins in its 40 um slot of the PHY row.

.. list-table::
   :header-rows: 1

   * - target
     - pending row
     - what it reads
     - passes when
   * - ``own-scan-shift``
     - ``scan_shift``
     - final netlists, the top with the quads' netlists below it
     - every chain is traced from ``scan_in`` to its own ``scan_out`` with no
       fork or loose scan flop, at most 250 flops, and a shift with
       ``scan_en`` and ``scan_mode`` at 1 brings its marker out after exactly
       the traced length, one clock at a time
   * - ``own-flat-timing``
     - ``flat_timing``
     - final netlists and SPEF of the top and of each quad instance, the top's
       constraints and each quad's exceptions inside its instance
     - setup and hold at SS and hold at FF meet, one session a corner
   * - ``own-slvt-share``
     - ``slvt_share``
     - final DEF of each level
     - at most 32% of the logic cells of each level are SLVT
   * - ``own-spare-cells``
     - ``spare_cells``
     - final DEF and netlist of each level
     - spares take at least 2.5% of the final cell area, every group holds
       gates and a chained scan flop of each clock of its level, and every
       point of the rows lies within 20 um of a group's centre
   * - ``own-b1-reserve``
     - ``b1_reserve``
     - final netlist and SPEF of the quad at SS
     - every lane keeps 120 ps on all paths into its read-address and
       fill-high flops from the read pointers, the synchronized write
       pointers, the tag arrays and the release and skip-enable registers
   * - ``own-strip-congestion``
     - ``strip_congestion``
     - the top's database after its global route stage, routed once more
       with every track of each layer
     - that route finished and its report shows no overflow
   * - ``own-floorplan-top``
     - ``floorplan_top``
     - the top's final DEF, with the settings of the stepping (N0's lane
       slots)
     - every floorplan and scan item of ``scripts/check_floorplan.tcl``
       passes, and with N0's settings every ``rx_lNN_data`` and
       ``rx_lNN_valid`` pin lies within x = 40i to 40(i+1) um and each
       ``rxclk_qN`` within its quad's four slots (item ``lane_slots``)
   * - ``own-four-state``
     - ``four_state``
     - the top's RTL with the register file's model, in four states
     - no control output is unknown once the reset has been released

Taps, fillers, macros and partitions are not cells for the SLVT share or the
spare area. The spares count in the cell area that they are measured against.
``own-flat-timing-quad`` runs the flat timing script on the quad alone.

Results of the release 1.0 run
------------------------------

``make signoff`` ran the checks last, on the final databases of A0 and B1
that it built from commit 7c162ee on 2026-12-21 (10:00 to 10:13), from 12:45
to 12:54 (runs/release-1.0.rst). Every check of A0 passes, and on B1 all but
the spare check, which is open. The second release 1.0 run, on its own build
of commit 9ae2cb0, ran them again from 15:43 to 15:49 with the same verdicts,
and the figures below again, line for line.

.. list-table::
   :header-rows: 1

   * - check
     - A0 quad
     - A0 top
     - B1 quad
     - B1 top
   * - chains traced
     - 16, none off a chain
     - 108 with the quads', none off a chain
     - 16
     - 108
   * - scan shift
     - every marker on time
     - every marker on time, 60 chains on ``core_clk`` and 12 on each
       receive clock (440 cycles)
     - every marker on time
     - every marker on time
   * - flat timing (setup SS, hold SS, hold FF)
     - part of the top's run
     - +18.7, +35.8, +13.0 ps, with the quads' netlists and wires
     - part of the top's run
     - +18.6, +35.9, +13.0 ps
   * - SLVT share
     - 0.8% (162 of 19,997)
     - 5.9% (4,174 of 70,754)
     - not run (no cell added or resized)
     - not run
   * - spare area (B1: free spares)
     - 2.64% (64.4 of 2,439.6 um2)
     - 2.59% (240.8 of 9,300.1 um2)
     - 2.58% (62.9 um2, 17 spares in use)
     - 2.58% (239.8 um2, 12 spares in use)
   * - farthest point of the rows from a group
     - 19.1 um
     - 18.4 um
     - 19.2 um
     - 25.8 um, at (166.6, 59.5): FAIL, open
   * - B1 reserve, every reserved path
     - +292.0 ps (lane 1) or more
     -
     - not run; the ECO stage reads 241.6 ps or more (runs/b1-eco.rst)
     -
   * - strip congestion at the full track count
     -
     - no overflow
     -
     - not run (global route is A0's)
   * - four-state reset check of the RTL
     -
     - passed
     -
     - passed on the B1 RTL

The figures of A0 equal those of the release run of commit 3ced7f0. B1's
quad reach grew from 19.1 to 19.2 um because the centres of groups 5 to 8,
measured over their free cells, moved as their used gates dropped out. In the top, change 2 takes ``spare_31_core_clk``, the only spare flop
of group 31, so that group no longer counts, and the nearest group with a
free flop lies 25.8 um from the rows at (166.6, 59.5)::

    spare cells: 12 spares in use, the rest free: spare_31_0 (INVx1_ASAP7_75t_R), ...
    spare cells: margay_rxa, 94 groups, 239.8 um2 of 9300.1 um2 of cells (2.58%, at least 2.5%) free
    spare cells: group 31 holds 32 gates and flops on [] free, so it counts for no reach
    spare cells: 292032 points of the rows, the farthest 25.8 um from a group, at (166.6, 59.5)
    spare cells: FAIL a point of the rows lies 25.8 um from the nearest group, more than 20 um

A metal-only change can't add a flop. The groups stand about 25 um apart with
one spare flop of each clock, and a one-off script (not kept in the project)
over the twelve groups of the A0 top nearest group 31, sampling the rows every
1 um, found that taking the flop of any one of them leaves a point 20.4 um
(group 54) to 28.1 um from the nearest remaining group, so no other choice of
flop keeps 20 um. The miss stays listed in ``signoff/pending`` as
``b1_spare_cells``. A further respin near the configuration region would take
its flop from a group up to 25.8 um away.

The release run of commit 3ced7f0 (05:37 to 08:23) gave the same figures for
A0, without the four-state check. The release run of commit 71b2e33 (00:01 to 02:24) passed the same checks,
with flat timing at +11.9, +35.8 and +12.1 ps and the top's SLVT share at
5.5%.

Earlier runs of these checks failed on three counts, each fixed in the flow
(runs/lane-band.rst). The fill-high flags of lanes 0 and 3 kept only 113.3 and
119.5 ps of the respin reserve at 19:14, so the repair now aims 50 ps past it.
The spares were 2.42% of the quad's final cell area and 2.49% of the top's,
because the clock tree and repairs grow the cell area 10 to 12% after the
spare stage, so the stage now counts 15% of growth. The spare check found 88
of the top's spare flops without a clock, because its trace stopped at the
CKINVDC cells of the register tree; it now passes clock inverters.

Flat timing of the routed top missed setup by 116.9 ps at 23:25 on the
functional scan inputs of quad 3's receive-clock chains::

    Startpoint: scan_in[102] (input port clocked by rxclk_q3)
    Endpoint: u_quad3/g_lane[2].u_fifo.tag_boundary[23]$_DFFE_PP_ (SI)
      167.8   clock arrival at the reference register inside quad 3
      267.8   input external delay of 100 ps
     1201.8   data arrival time
     1084.9   data required time
     -116.9   slack (VIOLATED)

The top's own timing counts these ports from the quads' pins, since its views
show no register of the receive clocks, while flat timing counts them from
the mean arrival of the quads' registers, 160 ps later at SS. The top's setup
repair now aims 200 ps past these budgets, and the release run reads +11.9 ps.

Results of the release 1.1 run (C0)
-----------------------------------

``make own-checks-c0`` ran after the sign-off runs (23:42 to 23:46), on C0's
final databases and RTL, and every check passed with no row in
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 16 chains in the quad with 3,037 scan flops, 108 in the top with its
       quads (10,426 of the top's own scan flops), every chain traced and
       shifted
   * - flat timing
     - setup +26.1 ps at SS, hold +27.4 ps at SS and +10.5 ps at FF
   * - SLVT share
     - quad 4.7% (955 of 20,170 cells), top 5.2% (3,865 of 73,841)
   * - spare cells, any one flop taken
     - quad 2.62% of the cells, every point within 18.9 um of a group, and
       within 18.9 um of a group with a free flop of its clock whichever
       spare flop is taken; top 2.69%, 18.4 um and 18.4 um
   * - respin reserve
     - every lane keeps 120 ps at SS: 248.0, 251.1, 228.9 and 218.9 ps
   * - strip congestion
     - no overflow in the full-capacity route of the top
   * - four-state
     - no control output unknown after reset

The same checks on the project's working build, whose C0 netlists and DEF
equal the release run's byte for byte, gave the same figures at 22:44.

Strip congestion
----------------

The flow's global route keeps a quarter of each layer's tracks for detailed
routing. Against that reduced count its last route of the top overflows by
about 2,400 to 2,900 tracks along the buffer pairs, on edges that all keep
free tracks, and detailed routing then finishes with no marker. The check
therefore routes the top's database once more with every track and counts
the overflow of that route, which is none. On the flow's own report of the
reduced count it still fails (2,401 tracks on the top of 22:21, 2,460 in the
release run of 3ced7f0).

Failures on bad inputs
----------------------

Each check was run once on an input made bad on purpose from the quad of
``be-dev`` or the top's reports, in ``/var/cache/margay-build/own/``:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - scan shift
     - one flop of chain 13 with ``SE`` tied low
     - trace passed, shift failed with 176 wrong bits on chain 13
   * - scan shift
     - one flop of chain 13 with ``SI`` tied low
     - trace failed after 68 flops, 67 scan flops on no chain
   * - scan shift
     - chain 0 listed 2 flops too long
     - shift failed, the marker came out early
   * - flat timing
     - the quad's constraints at 800 ps
     - setup at SS failed at -59.8 ps
   * - SLVT share
     - every RVT cell of the quad made SLVT
     - failed at 93.7%
   * - spare cells
     - group 3 of the quad renamed
     - failed at 2.17% and 27.6 um
   * - spare cells, free spares (``--left``)
     - the B1 quad with the share bar raised to 2.6%
     - failed at 2.58%
   * - spare cells, free spares (``--left``)
     - the B1 top
     - failed at 25.8 um, as above
   * - spare cells, any one flop taken (``--any-flop-taken``)
     - A0's final databases, which equal release 1.0's byte for byte
       (runs/release-1.0.sha256)
     - failed at both levels: in the top 92 of the 94 flops leave a point
       farther than 20 um, the worst 40.2 um at (1.1, 128.9) with
       ``spare_71_core_clk`` taken; in the quad every flop does, the worst
       39.1 um at (1.1, 1.2) with ``spare_0_core_clk`` or ``spare_0_rx_clk``
       taken
   * - B1 reserve
     - 150 ps of setup uncertainty
     - every lane failed, lane 1 at +54.8 ps
   * - strip congestion
     - the top's report of 18:59, with the stage marked finished
     - failed at 3,432 tracks
   * - strip congestion
     - a marker of the report made unreadable
     - failed on the unread marker
   * - strip congestion
     - the flow's own report of the top of 22:21, at the reduced track count
     - failed at 2,401 tracks
   * - floorplan, lane slots
     - A0's final top (release 1.0) checked with N0's settings, ``make
       own-floorplan-top BUILD=build STEPPING=n0``
     - ``lane_slots`` failed: 624 of 1,044 lane and clock pins outside their
       slots, the first ``rx_l00_data[37]`` at 40.37 um against the slot of
       0.0 to 40.0 um; every other item passed

Not checked
-----------

The B1 reserve is read on the quad alone, where all its paths lie. The shift
runs with zero delays, so it checks the chains' connections and clocking, not
their hold timing, which sign-off covers in the shift mode. The strip check
judges whether the wires fit the tracks, not how much margin detailed
routing has, which the router's marker count shows.

Own checks of N1
----------------

``make own-checks-n1`` runs every check of ``own-checks-n0``, with N0's
settings and spare rule, on N1's final databases and patched RTL into
``$(BUILD)/own-checks-n1``, with rows in ``signoff/pending`` that start with
``n1_``. N1's top has no global route stage of its own, so the strip check
routes N1's final top database again, which holds N0's placement and the
ECO's cells. On a quad with the ``t2q_skip_threshold`` port the respin
reserve adds the quad's copy of the threshold (``u_read.skip_threshold_q``)
as a start group that must reach each lane's ``fill_high``, so that the new
compare is held to the same 120 ps. N1 adds two checks:

.. list-table::
   :header-rows: 1

   * - target
     - pending row
     - what it reads
     - passes when
   * - ``own-pins-held``
     - ``pins_held``
     - N1's final quad DEF and N0's (``build/n0/rxa_quad/final.def``)
     - the units and die are N0's, every N0 pin keeps its net, direction,
       layer, shape and place, the only new pins are the six
       ``t2q_skip_threshold`` bits, and none of them lies on an N0 pin
   * - ``own-gate-sim``
     - ``gate_sim``
     - N1's synthesized and final top netlists, the cells modelled from their
       Liberty, the quads as their RTL, and the bench
     - the bench's ``config`` run ends in BENCH PASS on both netlists from
       four states, from all ones and from three random starts, in the
       project's simulator (runs/n1-gatesim.rst)

CI runs the pin check as step ``floorplan-n1``, on the quad that the N1 ECO
made from N0's routed quad in the same CI run, and the gate-level run of the
synthesized top with its planted fault as step ``gate-sim-n1``.

The results of the release 1.3 run are in runs/release-1.3.rst.

Earlier, on the N1 quad of ``make n1-quad`` at 17:54, whose six new pins stood
between ``t2q_read`` and ``q2t_data[128]`` (85.788 to 87.756 um), the pin
check passed (617 N0 pins held) and the respin reserve failed: lane 2 kept
118.8 ps at SS on the path from its synchronized write pointer
(``sync_stage2[6]``) to ``fill_high``. The pins then moved east of the north
edge's last pin (runs/n1-eco.rst), and the reserve of that quad, from 171.9
ps at lane 3 up, is in the release record.

Run on bad inputs, in ``/var/cache/cfg/pins/``, the pin check failed as it
should:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - a copy of that N1 quad DEF with ``q2t_data[0]`` moved one M5 track
       (48 nm) east
     - ``held`` failed: 616 of 617 pins held, ``q2t_data[0]`` placed at
       (2.316, 43.698), now (2.364, 43.698)
   * - N0's quad DEF with six ``t2q_skip_threshold`` pins added, one of them
       renamed and one placed on ``q2t_data[0]``, whose own pin was moved
       one track
     - ``held``, ``new`` (one unexpected pin, one expected pin absent) and
       ``new_clear`` (``t2q_skip_threshold[0]`` on ``q2t_data[0]``) failed

The new parts of the N1 checks failed on bad inputs as they should (2026-12-22,
on the build of commit 976c1cf):

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - ``make gate-sim-planted``: a copy of N1's synthesized top whose NOR4
       ``_56424_`` (the read-header decode from ``cfg_in_data[31:29]`` and
       ``cfg_in_last``) has its output held at 0
     - the ``config`` run failed from four states: ``[985.500 ns] FAIL: a
       read header was taken while the previous response was still
       waiting``, as in sign-off's gate simulation of the real netlists
   * - the respin reserve on a copy of N1's final quad netlist and SPEF with
       ``skip_threshold_q`` renamed
     - failed: ``lane 0 has no register for the threshold copy
       (u_read.skip_threshold_q*)``
