B1 metal-only ECO, first trial
==============================

The first change of the respin rests on the 120 ps slack reserve that A0
keeps on the read-address paths, which no ECO had tried. These runs, on
2026-12-21, made both B1 changes on rebuilt A0 databases (build s6: the
quad of this session's flow and the top with the 2.0 um M8 and M9 grid) by
the scripted stage ``flow/lib/metal_eco.tcl`` and checked them with the
sign-off command's ``equiv`` and ``frozen`` checks.

Spares taken
------------

``scripts/eco_gates.py`` read the two levels' ECO records::

    eco_gates PASS change1: 17 spare gates of at most 30 (5 AND2x2_ASAP7_75t_R, 12 OR2x2_ASAP7_75t_R)
    eco_gates PASS change2: 12 spare gates of at most 30 (1 AOI21xp5_ASAP7_75t_R, 2 INVx1_ASAP7_75t_R,
        1 NAND2xp5_ASAP7_75t_R, 7 NOR2xp33_ASAP7_75t_R, 1 SDFHx1_ASAP7_75t_R)
    eco_gates: 81 nets rerouted

The count includes the spare flop of change 2. The script failed, as it
should, on a copy of the quad's record with 14 more spare lines (31 gates).

In the quad the gates of each lane came from the spare groups nearest its
read logic (groups 5 to 9, all at y = 37.7 to 39.6 um), and the release
term's AND2 from group 7. In the top the
flag's flop is ``spare_31_core_clk``, in the configuration region at the
west end of the strip.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - spares
     - nets rerouted
     - router markers
     - setup at SS
     - hold at FF
     - equiv
     - frozen
   * - quad
     - 17
     - 56
     - 0
     - +106.9 ps (A0 +106.9)
     - +10.9 ps (A0 +10.8)
     - PASS, 6 of 6, 100 s
     - PASS, 6 of 6
   * - top
     - 12
     - 25
     - 0
     - +27.8 ps (A0 +27.8)
     - +12.7 ps (A0 +12.7)
     - PASS, 6 of 6, 172 s
     - PASS, 6 of 6, 434 s

The timing figures are the flow's own report of the ECO stage at the slow
and fast corners on extracted wires. The worst read-address path of the quad
went from 292.0 ps to 241.6 ps of slack, so change 1 took 50.4 ps of the
reserve and 121.6 ps of it is left. ``equiv`` proved each ECO netlist equal
to the resynthesized B1 RTL with the scan enable at 0, and ``frozen`` found
the ports, placement, base layers, pins, pin order and outline as in A0.

Bench
-----

The B1 bench (the A0 bench with ``eco/b1-bench.patch``) passed all twelve
runs on the B1 RTL, and again with the routed B1 quad netlist in place of
the quads' RTL (zero-delay cells from Liberty, 21.2 s for ``respin``). Its
``respin`` run failed on the A0 RTL, on a copy of the B1 RTL with the
threshold at 23 and on one with a flag that is not sticky, and it reports
``respin_latency_cycles 20`` (at most 22).

Trial sign-off
--------------

From 06:20 the same ECO stages ran by ``make b1`` on build s7, whose A0
quad and top equal those of the release run of commit 3ced7f0, and the
sign-off command ran on both B1 configurations there. The B1 quad passed
every check but one::

    PASS  frozen       6 of 6 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 225 s
    PASS  bench        16 of 16 items passed, 1435 s
    PASS  gatesim      24 of 24 items passed, 1988 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rxa_quad_b1: run once with --record, and commit it

The bench's figures include ``respin_latency_cycles`` 20 and
``respin_backlog_words`` 22.

Its setup slack is +128.7 ps at SS and its hold slack +9.8 ps at FF. The
record check needs a run with ``--record`` whose figures are committed,
which belongs to the release run of B1. The B1 top, run on the B1 quad's
views and that quad run's report, passed 29 checks, DRC, LVS, mutants,
``frozen``, ``equiv``, ``bench``, ``gatesim``, ``slack``, ``electrical`` and
``ir`` among them, and failed two, both of which follow from the quad's
unrecorded run::

    FAIL  levels       0 of 1 items passed, 0 s
            fail rxa_quad: build/s7/so-b1quad/report.json says FAIL
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL margay_rxa_b1 (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

Release 1.0
-----------

The release 1.0 run (runs/release-1.0.rst) made the same ECO stages again by
``make b1`` in a clean clone, on A0 databases equal to those of build s7, and
took the same spares::

    eco_gates PASS change1: 17 spare gates of at most 30 (5 AND2x2_ASAP7_75t_R, 12 OR2x2_ASAP7_75t_R)
    eco_gates PASS change2: 12 spare gates of at most 30 (1 AOI21xp5_ASAP7_75t_R, 2 INVx1_ASAP7_75t_R,
        1 NAND2xp5_ASAP7_75t_R, 7 NOR2xp33_ASAP7_75t_R, 1 SDFHx1_ASAP7_75t_R)
    eco_gates: 81 nets rerouted

The quad's ECO stage reported 0 read-address pins under the 120 ps reserve
and 241.6 ps on the worst of them (lane 3, ``raddr[1]``), and setup of
+106.9 ps at SS and hold of +10.9 ps at FF; the top's reported +25.8 ps and
+13.0 ps. Both B1 configurations were signed off there with their figures
recorded, and the own checks ran on B1 (runs/own-checks.rst).
