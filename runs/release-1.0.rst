Release 1.0 run
===============

Release 1.0 is commit dcfe38d and holds revisions A0 and B1 of both levels.
This record gives the two runs that signed them off on 2026-12-21 and
excerpts of each verdict: a first ``make signoff`` that recorded the figures
in runs/signoff.csv, and a second one that compared every configuration with
that record and made the release runs. The design, constraints, flow and
sign-off configurations are the same files in commits 7c162ee, e055d80,
9ae2cb0 and dcfe38d, which differ in the sign-off rules of the Makefile
alone. The reports named here stay in the runs' build folders and are not
committed.

First run: recording the figures
--------------------------------

On a clean clone of commit 7c162ee beside the project's folder, with
``build`` a link to an empty folder::

    make -j2 signoff SIGNOFF_RECORD=--record SIGNOFF_RELEASE=--release \
        THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_PARALLEL=4
    make handoff THREADS=8

.. list-table::
   :header-rows: 1

   * - time
     - step
   * - 10:00 to 10:13
     - A0 of both levels from synthesis to GDS and views, then the B1 ECO
       stages, B1's resynthesis, GDS and views
   * - 10:13 to 10:43
     - sign-off of ``rxa_quad`` and ``rxa_quad_b1``, side by side, recorded
   * - 10:43 to 12:45
     - sign-off of ``margay_rxa`` and ``margay_rxa_b1``, side by side,
       recorded
   * - 12:45 to 12:54
     - ``own-checks`` on A0, then ``own-checks-b1`` on B1
   * - 12:54 to 13:01
     - ``make handoff``: the views of A0 and B1

At commit 7c162ee, ``make signoff`` started each release run beside its
recorded run and with ``--record``. The sign-off command refused all four at
once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Commit e055d80 makes each release run wait for the recorded run of its
configuration and run without ``--record``. The clone was moved to e055d80
after the quads' recorded runs had ended, and the release runs were made
there by the new rules, on the same build and reports, each with the
runs/signoff.csv that the recorded runs had just written::

    make build/signoff/logs/rxa_quad-release.status build/signoff/logs/rxa_quad_b1-release.status SIGNOFF_JOBS=4
    make build/signoff/logs/margay_rxa-release.status SIGNOFF_JOBS=7
    make build/signoff/logs/margay_rxa_b1-release.status SIGNOFF_JOBS=7

The quads' release runs went from 10:46 to 11:21, beside the tops' recorded
runs, and passed. The tops' release runs started at 12:44 and 12:45; at
13:39 they had passed 21 and 22 checks with no failure, and the machine was
shut down before they ended, so their verdicts were lost with the build
folder. Because of the refused first attempt, the make signoff command above
ended with exit status 2 though every recorded run passed.

Second run: comparing and releasing
-----------------------------------

On a clean clone of commit 9ae2cb0 beside the project's folder, on a machine
of 15 cores and 47 GB, with ``build`` a link to an empty folder::

    make -j2 signoff SIGNOFF_RELEASE=--release THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_PARALLEL=4

Without ``SIGNOFF_RECORD``, each of the eight runs compares its figures with
the committed runs/signoff.csv of the first run. Commit 9ae2cb0 started each
release run beside its configuration's first run, so four top runs went side
by side once the quads had ended, and at 14:25 and 14:27 the kernel killed
both B1 top runs for memory (exit status 137; the sign-off command held 7.6
and 8.9 GB in each). The two A0 top runs went on and passed, and the own
checks followed. Commit dcfe38d again runs two tops at a time unless
``SIGNOFF_TOP_RUNS=4``; the clone was moved to it and the two B1 top runs
were made again on the same build and quad reports, side by side::

    make -j2 build/signoff/logs/margay_rxa_b1.status build/signoff/logs/margay_rxa_b1-release.status \
        SIGNOFF_RELEASE=--release SIGNOFF_TOP_RUNS=4 THREADS=8 SIGNOFF_JOBS=7

.. list-table::
   :header-rows: 1

   * - time
     - step
   * - 13:44 to 13:55
     - A0 and B1 of both levels from synthesis to GDS and views
   * - 13:55 to 14:19
     - sign-off of ``rxa_quad`` and ``rxa_quad_b1``, each twice (first
       run and release run), four runs side by side
   * - 14:18 to 15:43
     - sign-off of ``margay_rxa``, first run and release run side by side;
       the B1 top runs started beside them were killed at 14:25 and 14:27
   * - 15:43 to 15:49
     - ``own-checks`` on A0, then ``own-checks-b1`` on B1
   * - 15:53 to 16:50
     - sign-off of ``margay_rxa_b1``, first run and release run side by
       side, at commit dcfe38d
   * - 16:54 to 16:59
     - ``make handoff THREADS=8`` at commit dcfe38d: the views of A0 and B1,
       every check passed as in the first run (below)

The make signoff command ended with exit status 2, because of the two
killed runs; every run that ended passed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - first run, recording (7c162ee)
     - first run, comparing (second run)
     - release run (second run)
   * - ``rxa_quad``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - ``margay_rxa``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - ``rxa_quad_b1``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - ``margay_rxa_b1``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed

Not applicable in every run: ``antenna`` (the kit has no antenna rules),
``rebuilt`` (no view is listed as rebuilt) and ``faults`` (none is
planted); ``frozen`` in A0's runs, as it applies to B1 alone; ``levels`` in
the quads', as it applies to the tops. A recording run writes its figures
and compares none, so its ``record`` check is not applicable; every run of
the second make signoff compared its figures with that record and passed it
(17 figures in A0's runs, 20 in B1's), so the figures below hold for both
runs. The quads' release runs at commit e055d80 gave the same verdicts as
those of the second run. ``drc`` runs the deck on a sample of windows, 36 of
the quad's 78 and 166 of the top's 826 in every run, and the windows it did
not draw were not checked.

Figures
-------

Setup is at SS and hold at FF, the worst over both modes; IR drop is the
larger of the two rails at the worst alignment of the bump array.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 quad
     - A0 top
     - B1 quad
     - B1 top
   * - setup slack
     - +128.6 ps
     - +20.1 ps
     - +128.7 ps
     - +18.2 ps
   * - hold slack
     - +9.5 ps
     - +12.8 ps
     - +9.8 ps
     - +12.8 ps
   * - static IR drop
     - 0.78%
     - 1.23% VSS, 1.05% VDD
     - 0.78%
     - 1.23% VSS, 1.05% VDD
   * - power in the workload
     - 14.96 mW
     - 130.04 mW
     - 14.96 mW
     - 130.05 mW
   * - placed cells, utilization
     - 19,997, 55.2%
     - 70,754, 52.6%
     - 19,997, 55.2%
     - 70,754, 52.6%
   * - DRC violations
     - 0
     - 0
     - 0
     - 0
   * - mutants caught (all, control)
     - 93.3%, 90.0%
     - 93.3%, 95.0%
     - 96.7%, 90.0%
     - 93.3%, 95.0%
   * - lines and branches covered
     - 99.3%, 98.6%
     - 99.5%, 99.2%
     - 99.3%, 98.6%
     - 99.5%, 99.2%
   * - latency, bench
     - 21 cycles
     - 21 cycles
     - 21; respin 20, at the new threshold 19
     - 21; respin 20, at the new threshold 19
   * - nets rerouted by the ECO
     -
     -
     - 57
     - 26

A0's figures equal those of the release run of commit 3ced7f0, row for row
in runs/signoff.csv. The B1 top's worst setup path is A0's, from ``cfg_in_valid`` to
``u_cfg.u_parser.word[25]``, 1.9 ps slower; which of the ECO's rerouted wires
or their neighbours slowed it was not read.

Excerpts
--------

``rxa_quad`` (recorded)::

    PASS  equiv        6 of 6 items passed, 230 s
    PASS  lvs          7 of 7 items passed, 241 s
    PASS  slack        42 of 42 items passed, 537 s
    PASS  bench        15 of 15 items passed, 983 s
    PASS  ir           2 of 2 items passed, 1252 s
    PASS  drc          3 of 3 items passed, 1602 s
    PASS  mutants      2 of 2 items passed, 1754 s
    SIGNOFF PASS rxa_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``margay_rxa`` (recorded)::

    PASS  equiv        6 of 6 items passed, 292 s
    PASS  bench        18 of 18 items passed, 491 s
    PASS  lvs          7 of 7 items passed, 1932 s
    PASS  slack        45 of 45 items passed, 2398 s
    PASS  ir           2 of 2 items passed, 3455 s
    PASS  mutants      2 of 2 items passed, 6804 s
    PASS  drc          3 of 3 items passed, 7240 s
    PASS  levels       1 of 1 items passed, 0 s
            rxa_quad: build/signoff/rxa_quad/report.json says PASS
    SIGNOFF PASS margay_rxa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``rxa_quad_b1`` (recorded)::

    PASS  frozen       6 of 6 items passed, 205 s
            ports, placement, base_layers, pins, pin_order, outline: 0 changes each
    PASS  equiv        6 of 6 items passed, 310 s
            3026 of 3026 registers' next states proved equal to the synthesised netlist
    PASS  slack        42 of 42 items passed, 461 s
    PASS  bench        16 of 16 items passed, 812 s
    PASS  drc          3 of 3 items passed, 1637 s
    PASS  goals        5 of 5 items passed, 0 s
            cells_added, cells_removed, cells_moved, cells_resized: 0 (at most 0)
    SIGNOFF PASS rxa_quad_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``margay_rxa_b1`` (recorded)::

    PASS  bench        19 of 19 items passed, 261 s
    PASS  equiv        6 of 6 items passed, 1089 s
            10329 of 10329 registers' next states proved equal to the synthesised netlist
    PASS  frozen       6 of 6 items passed, 1160 s
            ports, placement, base_layers, pins, pin_order, outline: 0 changes each
    PASS  slack        45 of 45 items passed, 2308 s
            setup/func/SS 0.018218 ns (at least 0), cfg_in_valid to u_cfg.u_parser.word[25]$_DFFE_PP_/D
    PASS  ir           2 of 2 items passed, 4057 s
            drop/VDD 1.0477 % (at most 2), 7.33 mV at u_quad0 (85.785, 30.16)
            drop/VSS 1.2267 % (at most 2), 8.59 mV at u_quad2 (363.945, 32.86)
    PASS  drc          3 of 3 items passed, 7318 s
    PASS  levels       1 of 1 items passed, 0 s
            rxa_quad: build/signoff/rxa_quad_b1/report.json says PASS
    SIGNOFF PASS margay_rxa_b1: 30 passed; not applicable: antenna, rebuilt, faults, record

The release runs of the second run::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxa_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rxa_quad_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 5017 s
            note: the deck ran on 166 of the die's 826 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS margay_rxa: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       6 of 6 items passed, 632 s
    PASS  slack        45 of 45 items passed, 1213 s
    PASS  drc          3 of 3 items passed, 2714 s
            note: the deck ran on 166 of the die's 826 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS margay_rxa_b1: 31 passed; not applicable: antenna, rebuilt, faults

Own checks
----------

runs/own-checks.rst gives the figures. Every check of A0 passed. On B1 the
scan shift (16 and 108 chains), flat timing (+18.6 ps setup at SS, +13.0 ps
hold at FF) and the four-state check of the patched RTL passed, and the check
of the spares left free failed on the top's reach (25.8 um against 20 um),
which ``signoff/pending`` lists as ``b1_spare_cells``::

    own OPEN spare-cells: it fails and is listed in signoff/pending as b1_spare_cells

Hand-off views
--------------

``make handoff`` found every stage of both revisions up to date and collected
the views of A0 into ``build/handoff/A0`` (12:54 to 12:58) and those of B1
into ``build/handoff/B1`` (12:58 to 13:01), sixteen files each with their
``SHA256SUMS``. Every check of the collection passed for both revisions::

    gds: rxa_quad placed 4 times, 187880 shapes and 245 child cells of its own      (A0)
    gds: rxa_quad placed 4 times, 188298 shapes and 245 child cells of its own      (B1)
    lef: 2449 signal pins, outline 588.8 x 130.4 um
    lef: VSS 98 M9 straps, 2 um wide, x 4.08 to 588.08 um, y 1.071 to 129.069 um, 0 shapes on other layers
    9764 original and 9764 hand-off port delays, 0 differ                            (func)
    handoff PASS margay_rxa.func.sdc
    9768 original and 9768 hand-off port delays, 0 differ                            (shift)
    handoff PASS margay_rxa.shift.sdc

The abstracts of A0 and B1 are the same file byte for byte, and the timing
views differ, as doc/integration.rst says. The second run's ``make handoff``
(16:54 to 16:59) built and collected both revisions' views again from its
own build; its check lines are the ones above, and its abstracts of A0 and
B1 are again the same file.
