Lane band, reset branches and the FIFO straps
==============================================

These runs of 2026-12-20, 21:55 to 23:45, took both levels from synthesis to
GDS and views several times, each in a build folder of its own, to clear what
the first whole sign-off runs had found (runs/signoff-first.rst): the top's
placement miss at ``flit_valid``, the quad's share of the IR drop, the top's
lane inputs without port buffer or hold margin, and the respin reserve of two
fill-high flags. Setup is at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
     - run
   * - top placement, worst setup
     - -118.5 ps (``flit_valid``)
     - +74.6 ps
     - 22:14
   * - top lane inputs, hold in sign-off
     - -66.1 ps at FF, 1,040 endpoints, no port buffer
     - met, a port buffer on every lane
     - sign-off timing checks on the routed top of 22:24
   * - quad IR drop, share 1.0%
     - 1.32%
     - 0.77%
     - quad sign-off run on the quad of 22:09
   * - respin reserve, fill-high flags
     - 113.3 ps
     - 339.8 ps or more (276.7 ps on the read address)
     - ``make own-b1-reserve`` on the quad of 22:09

Top placement
-------------

The core reset synchronizer stands at the west end of the strip with the
configuration unit, whose handshakes it gates. It also gated ``flit_valid``
at the north edge, about 300 um away, which left the 600 ps that the output
budget allows short by 118.5 ps. A second synchronizer on the same pin and
clock now gates ``flit_valid`` alone, and the placer puts it beside the flit
pins. The two may release one cycle apart, which does no harm, since no flit
reaches the output register within many cycles of a reset.

With the new synchronizer on ``rst_n``, the placer moved the quads' reset
branch buffer to the middle of the strip, and timing repair strung 26 buffers
from the pin to it and on to quad 3 (-327.9 ps against the 700 ps bound). The
buffer is now fixed beside the ``rst_n`` pin. The top's bound to the quads'
pins went from 700 to 800 ps, because the quad's own path from its pin to
its synchronizers measures 143 ps, not the 260 ps of the first estimate.
Flat timing of the routed levels holds the sum.

A bound of 200 ps on that path inside the quad was tried first. It changed
the quad's synthesis so that ``rst_n`` reached 152 functional flops outside
the ``scan_mode`` bypass, and the quad's crossing check failed on them. The
bound was dropped, and the synthesized quad came back to the structure that
passes.

Lane band
---------

The quad counts its lane budget from the mean arrival of ``rx_clk`` at its
registers (89 ps at FF), while the top, which has no register on the receive
clocks, counts it from the quad's pin. The quad's view therefore asks the top
for about 50 ps of hold delay on each lane at FF. The quads stood on the
core's south edge with no row below them, so the top had neither a port
buffer nor room for hold cells.

The quads now stand 5.4 um up, on a band of 20 rows, 12 of which hold cells
below the quads' halo. The die grew from 125 to 130.4 um (4.5:1). The flow
now counts a block's pin as logic when it buffers ports, so each lane gets a
port buffer, and hold repair adds two HB cells a lane::

    rx_l03_data[8] (in)                          1.0
    hold42194/Y (HB4xp67_ASAP7_75t_R)   34.3    35.3
    hold42195/Y (HB3xp67_ASAP7_75t_R)   31.6    66.9
    u_quad0/rx_l3_data[8] (rxa_quad)             67.0   data arrival
                                                 48.5   data required
                                                 18.5   slack (MET, FF)

Spare groups over a macro now move to the nearest side that has rows, so
the band holds groups too, and every point of the top's rows is within
18.3 um of one.

FIFO straps
-----------

The quad's worst drop was at its FIFO macros, whose eighteen M4 supply bars
of each net, 0.096 um wide, met only one or two of the core's M5 straps. Each
macro now has a grid of its own with M5 straps at half the core's pitch (four
of VDD and three of VSS) joined to the M6 straps. The drop fell from 1.32% to
0.77% of the supply, within the quad's 1.0% share.

Respin reserve
--------------

Setup repair aimed 20 ps past the 120 ps reserve on the read-address and
fill flags, and routing took up to 27 ps of it on the fill-high flags of
lanes 0 and 3. Repair now aims 50 ps past it. Every reserved path of the
rebuilt quad keeps at least 276.7 ps.

Sign-off timing of the routed top
---------------------------------

The timing checks of the top on the routed top of 22:24 (about 50 minutes)
gave::

    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 20 items passed (the other: a stale pending row)
    PASS  exceptions   3 of 4 items passed (the other: a stale pending row)
    fail slew/func/SS: 4 pins over; worst u_link_ctrl.parked_low[14]$_DFF_P_/SE 0.324 ns (at most 0.32)
    fail removal/shift/SS: -0.020225 ns (at least 0), rst_n to u_core_reset_sync.rst_stage1$_DFF_PN0_/RESETN
    fail input_delay/shift: rst_n: no [[timing.port]] gives input_ns

The lane inputs met hold at every corner. The scan enable's slew was missed
because the routed repair checked slew with ``scan_en`` under case analysis,
and it now frees it for that check. In shift mode ``rst_n`` is now a test
input timed against ``core_clk``, and its release at the synchronizer beside
the pin came 20 ps early, so it now passes a hold cell. The sign-off settings
give ``rst_n`` its shift-mode budget.

Flat timing of the top
----------------------

With the quads' netlists and wires below the routed top of 23:25, flat timing
missed setup by 116.9 ps on the functional scan inputs of quad 3's
receive-clock chains, which the top's own timing met (runs/own-checks.rst).
The top's setup repair now aims 200 ps past the budget of those 48 ports, and
the release run reads +11.9 ps of setup at SS and +12.1 ps of hold at FF
flat.

Release run
-----------

``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of commit
71b2e33 from 00:01 on 2026-12-21. The quad passed every check::

    SIGNOFF PASS rxa_quad: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The clone stands outside the project's own folder, so the lock check found
no locked copy to compare and reads not applicable; CI's clean clones do the
same. In the top's run two checks failed::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 32 pins over; worst spare_4_core_clk/SE 0.5115 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 8.9211 % (at most 2), 62.4 mV at u_quad2 (363.945, 30.16)
            fail drop/VSS: 16.865 % (at most 2), 118 mV at u_quad2 (363.945, 32.86)

The slew misses lie on one branch of the scan enable, from the strip down to
the spare flops that now stand in the lane band. The routed repair sized its
driver and stopped there. It now buffers the nets that sizing leaves over a
limit, holding every other net, and the top rebuilt with that change passed
the electrical and slack checks run alone (13 of 13 and 45 of 45 items).

The worst IR node of each net lies at the centre of quad 2. The analysis's
current file shows where the drop builds up. The quad's current enters the
node there from several M6 segments (6.4 mA at the centre point on VSS, so
it is spread over the quad's pins), while the largest losses lie on the M9
straps under the bumps, which carry 9 to 13 mA each over 20 um runs down to
the M8 straps above the quads::

    current    segment
    1.29e-02   M9 (81.2,38.1) -> (81.2,58.3)
    1.08e-02   M9 (383.6,38.1) -> (383.6,58.3)
    9.99e-03   M9 (340.4,38.1) -> (340.4,58.3)

A 1.6 um M9 strap has 0.25 ohm per um, so each such run loses 50 to 65 mV.
The block draws 260 mW on 0.077 mm2 (3.4 W/mm2). The M8 and M9 straps carry
only power, but the technology allows them 2.0 um at most, so they can only
stand closer. A trial build at 02:45, whose settings are not committed, put
M8 and M9 straps of 2.0 um at a 5.4 um pitch and moved the bumps onto them.
Its IR check read 2.08% on VDD (at a flit buffer macro) and passed VSS, but
its detailed route left 260 router markers, so that grid is not taken as it
stands.
