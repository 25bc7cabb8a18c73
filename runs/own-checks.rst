Own target checks
=================

These checks cover the targets that sign-off does not measure. Each reads the
final database that the flow left in ``BUILD`` and runs no flow stage, so you
can point them at any build folder::

    make own-checks BUILD=build/be-final THREADS=2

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
     - the top's congestion report of its last global route stage
     - the stage finished and its report shows no overflow

Taps, fillers, macros and partitions are not cells for the SLVT share or the
spare area. The spares count in the cell area that they are measured against.
``own-flat-timing-quad`` runs the flat timing script on the quad alone.

Results on the routed quad
--------------------------

The checks ran on three final databases of the quad, all of 2026-12-20: in
``build/be-dev`` of 18:49, and in ``build/be-final`` of 19:02 and of 19:14.
The table shows the first and the last. The top reached no final database in
either folder, so every check of the top failed on a missing file.

.. list-table::
   :header-rows: 1

   * - check
     - ``be-dev``, 18:49
     - ``be-final``, 19:14
   * - chains traced
     - 16, with 3,020 scan flops, all stitched
     - 16, with 3,016 scan flops, and ``spare_2_core_clk`` on a dead branch
   * - chain lengths (``rx_clk``, ``core_clk``)
     - 205 to 209, 135 to 143
     - 205 to 208, 132 to 142
   * - scan shift
     - every marker on time
     - every marker on time
   * - flat timing, quad alone (setup SS, hold SS, hold FF)
     - +140.2, +29.0, +6.1 ps
     - +72.8, +33.4, +10.7 ps
   * - SLVT share
     - 2.7% (533 of 19,993)
     - 1.2% (233 of 19,890)
   * - spare area
     - 2.42% (58.5 of 2,419.8 um2)
     - 2.42% (58.5 of 2,415.7 um2)
   * - farthest point of the rows from a group
     - 19.0 um
     - 19.1 um
   * - B1 reserve, read-address flops
     - +174.8 ps (lane 1)
     - +272.8 ps (lane 0)
   * - B1 reserve, fill-high flags
     - +210.3 ps (lane 0)
     - +113.3 ps (lane 0), +119.5 ps (lane 3)

The flow's own report of the final quad, which times both corners in one
session, agrees with the flat timing script within 3 ps at 18:49 and 19:02, and
it gives the read-address slack of the B1 reserve exactly. At 19:14 the worst
path ends at ``scan_out[0]`` and reads +81.7 ps in the flow against +72.8 ps
here, because each session picks its own reference register for the port
budgets.

The B1 reserve fails at 19:14. The read-address flops rose from +129.7 ps at
19:02 to +272.8 ps, because the flow's setup repair now aims past the reserve
on them, while the fill-high flags of lanes 0 and 3 fell under it::

    b1_reserve: lane 0 worst 113.3 ps (short), from the synchronized write pointer to fill_high, g_lane[0].u_fifo.u_wgray_sync.sync_stage2[6]$_DFF_P_/QN -> u_read.g_lane[0].u_read.fill_high$_DFF_P_/D
    b1_reserve: lane 3 worst 119.5 ps (short), from the synchronized write pointer to fill_high, g_lane[3].u_fifo.u_wgray_sync.sync_stage2[6]$_DFF_P_/QN -> u_read.g_lane[3].u_read.fill_high$_DFF_P_/D

The first change of the respin rebuilds the fill threshold in front of these
flags, so the flow must hold the same reserve on the fill-high flops. Its
repair and its own report cover only the read-address flops.

The start groups take the registers of all four lanes, because the lanes share
one read decision. In ``be-dev`` the worst path into lane 2 started at lane 3's
read pointer (+230.7 ps), which a check of each lane's own registers would have
read as +258.3 ps.

Spare area
----------

The spare stage sizes the groups at 2.5% of the cell area it finds after
placement (2,249.6 um2 in ``be-final`` at 19:02, where it reports 2.60%). The
clock tree and the repairs then add about 106 um2 of buffers, so the same
58.5 um2 are 2.42% of the final cell area, spares included::

    spare cells: rxa_quad, 10 groups, 58.5 um2 of 2415.7 um2 of cells (2.42%, at least 2.5%)
    spare cells: 34595 points of the rows, the farthest 19.1 um from a group, at (100.1, 49.5)

The final cell area, spares included, is about 7% above the area that the
stage measures on this quad, so the groups need about 2.7% of the placed cell
area.

Spare flops off the chains
--------------------------

The spare stage puts each spare flop after the nearest chained flop of its
clock, and moves the scan inputs on that flop's output net to the spare's
output. Where the next scan input sits behind a repair buffer or inverter, no
scan input is on that net, so the spare takes the flop's output and drives
nothing. The chain itself still shifts, which is why the simulation passes
while the trace fails::

    scan chains: FAIL chain 12 has spare_2_core_clk on a dead branch after flop 142

In both databases of ``be-final`` the end of chain 12 reaches
``scan_out[12]`` through a repair inverter. The same fault hangs 19 of the
top's 73 spare flops on dead branches at its clock tree stage (``build/be-dev``,
18:58), for example two after flop 90 of chain 0. The spare stage should follow
the chain through buffers and inverters to the net that drives the next scan
input, and join the spare there.

Top
---

The top was routed globally twice while these checks were written. Neither
run finished its stage, so the congestion check reports the figures of the
last report and fails:

.. list-table::
   :header-rows: 1

   * - run
     - overflow (tracks)
     - overflowing gcells
     - worst 10 um square
     - tracks over there
   * - ``be-dev``, 18:59
     - 3,432
     - 2,528
     - x 320 to 330, y 60 to 70 um
     - 345
   * - ``be-final``, 19:12
     - 51,945
     - 13,401
     - x 280 to 290, y 50 to 60 um
     - 1,798

The report counts the layers of one direction in a gcell together, so its
total can be somewhat lower than the router's own sum over the layers.

To prove the checks of the top before its routing, the top's clock tree
database of ``build/be-dev`` (18:58) was written out as a netlist in the
scratch area. There the trace followed all 108 chains through the quads' ports
into the quads' netlists, finding the dead branches above, and the shift
brought every marker out on time in 16 s. The top's own cells were 8.2% SLVT (5.1% over the whole block), and its 73 spare
groups took 2.62% of the cell area within 18.2 um of every point of the rows.

The flat timing script was proven on a wrapper in the scratch area that holds
one quad instance. With the quad's exceptions applied inside the instance it
read +140.7 ps of setup, within 0.5 ps of the quad alone, and the same slack
on the inner hold paths that were compared. Paths from the wrapper's ports
read 4 to 5 ps less hold than the quad alone, because
the wrapper has no wires and the quad's boundary nets lose their inner
resistance when a SPEF is read below an instance. Without the quad's
exceptions the hold at SS fell from +24.0 to +12.6 ps, so those exceptions are
needed in the top's flat timing.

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

Not checked
-----------

Flat timing, the scan shift, the SLVT share and the spare cells of the routed
top wait for its final database. The B1 reserve is read on the quad alone,
where all its paths lie. The shift runs with zero delays, so it checks the
chains' connections and clocking, not their hold timing, which sign-off
covers in the shift mode.
