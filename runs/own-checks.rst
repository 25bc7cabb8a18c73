Own target checks
=================

These checks cover the targets that sign-off does not measure. Each reads the
final database that the flow left in ``BUILD`` and runs no flow stage, so you
can point them at any build folder::

    make own-checks BUILD=build THREADS=4

``own-checks`` runs every check into ``$(BUILD)/own-checks/logs`` and prints
``own PASS`` or ``own FAIL`` for each. A check that passes while its row is
still in ``signoff/pending`` also fails, so that the row is removed.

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
   * - ``own-four-state``
     - ``four_state``
     - the top's RTL with the register file's model, in four states
     - no control output is unknown once the reset has been released

Taps, fillers, macros and partitions are not cells for the SLVT share or the
spare area. The spares count in the cell area that they are measured against.
``own-flat-timing-quad`` runs the flat timing script on the quad alone.

Results of the release run
--------------------------

``make signoff`` ran the checks last, on the final databases of both levels
that it built from commit 3ced7f0 on 2026-12-21 (05:37 to 05:53), from 08:18
to 08:23. Every check passes. The four-state reset check of the RTL was not
yet one of them; it passed in CI on the same RTL, and ``own-checks`` runs it
from the next release on (target ``own-four-state``).

.. list-table::
   :header-rows: 1

   * - check
     - quad
     - top
   * - chains traced
     - 16, none off a chain
     - 108 with the quads', none off a chain
   * - scan shift
     - every marker on time
     - every marker on time, 60 chains on ``core_clk`` and 12 on each
       receive clock (440 cycles)
   * - flat timing (setup SS, hold SS, hold FF)
     - part of the top's run
     - +18.7, +35.8, +13.0 ps, with the quads' netlists and wires
   * - SLVT share
     - 0.8% (162 of 19,997)
     - 5.9% (4,174 of 70,754)
   * - spare area
     - 2.64% (64.4 of 2,439.6 um2)
     - 2.59% (240.8 of 9,300.1 um2)
   * - farthest point of the rows from a group
     - 19.1 um
     - 18.4 um
   * - B1 reserve, every reserved path
     - +292.0 ps (lane 1) or more
     -
   * - strip congestion at the full track count
     -
     - no overflow

The release run of commit 71b2e33 (00:01 to 02:24) passed the same checks,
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

Not checked
-----------

The B1 reserve is read on the quad alone, where all its paths lie. The shift
runs with zero delays, so it checks the chains' connections and clocking, not
their hold timing, which sign-off covers in the shift mode. The strip check
judges whether the wires fit the tracks, not how much margin detailed
routing has, which the router's marker count shows.
