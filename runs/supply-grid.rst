Supply grid and IR drop of the top
==================================

The release run of commit 71b2e33 signed off the quad but failed the top's IR
check by far, with the assumed bump map of that time::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 8.9211 % (at most 2), 62.4 mV at u_quad2 (363.945, 30.16)
            fail drop/VSS: 16.865 % (at most 2), 118 mV at u_quad2 (363.945, 32.86)

These runs, on 2026-12-21, settled the supply contract, the grid and the
power that the analysis draws, and found why VSS dropped more than VDD. Each
IR figure below is sign-off's IR check (``--only power,ir``), run with
``--out`` folders of their own on a rebuilt top.

Power
-----

The workload run drew 260 mW, 213.6 mW of it in macros. Each quad counted
36.1 mW, of which 27.4 mW were its four FIFO macros at 6.9 mW each. The
specification fixes an SRAM macro at 1.5 mW, which the locked limits add to
the macro view's own power, and the kit's register file view carries
placeholder tables of 1.345 pJ a clock edge on each of its two clocks and
129 uW of leakage. The sign-off configurations now read the kit's view with
its power groups removed (``scripts/macro_power_view.py``), so a macro counts
the specification's 1.5 mW.

.. list-table::
   :header-rows: 1

   * - share (mW)
     - 71b2e33
     - now
   * - quad, whole
     - 36.1
     - 15.0
   * - quad, macros
     - 27.4
     - 6.3
   * - top, clock
     - 6.5
     - 6.4
   * - top, sequential
     - 14.9
     - 14.9
   * - top, combinational
     - 25.0
     - 25.2
   * - top, macros (quads and buffer)
     - 213.6
     - 83.9
   * - top, whole
     - 259.9
     - 130.5

The clock, sequential and combinational shares of the top did not move, and
none of them is larger than its logic needs: the workload streams x16 flits
through the crossbar and the row staging every cycle. The first set of four
IR runs at 04:20 read 0.82 to 0.91% on VDD at 70.6 mW. That set is void,
because the quad's run beside it was a partial one, so the top took the
quads at 0 mW. The runs below give the quads the 14.96 mW of that partial
run (an exploration setting, not committed); a whole quad run gives it
itself.

Supply contract
---------------

The contract is written in the plan (section Supply contract). The block sits
in the switch die's core under its flip-chip array of supply bumps, and the
kit's stack ends at M9, so the chip feeds the M9 straps from the bumps. The
analysis takes 16 um pads in a 40 um square array with the nets alternating,
each pad joined to every M9 strap of its net under it. Shifting the array
by 40 um exchanges the nets, so the four shifts by 0 and 20 um in x and y
cover a 20 um grid of alignments with both nets, and sign-off runs at the
worst. The old map of rows alternating by net, which put the VDD row over the
quads and the VSS rows beside them, is kept in this record only.

Grid
----

A trial of 2.0 um M8 and M9 straps 0.7 um apart left 260 router markers.
Every one was a VDD to VSS spacing marker on M8 or M9, along the whole
length of the straps::

    violation type: Metal Spacing
        srcs: net:VDD net:VSS
        bbox = (6.7800, 6.0800) - (583.8800, 6.7800) on Layer M8

The technology LEF's spacing table asks 1.0 um between wires of 1.0 um and
wider over a parallel run of 1.8 um, so the straps are now 2.0 um wide and
1.0 um apart, one of each net every 6.0 um. The router left no marker, and
sign-off's DRC check of that top passed (3 of 3 items, 3,760 s).

.. list-table::
   :header-rows: 1

   * - build
     - grid
     - power
     - VDD
     - VSS
     - markers
   * - 71b2e33 release
     - M8, M9 1.6 um at 21.6 um; rows of bumps
     - 260 mW
     - 8.92%
     - 16.87%
     - 0
   * - trial, 02:45
     - M8, M9 2.0 um at 5.4 um
     - 260 mW
     - 2.08%
     - pass
     - 260
   * - s6, 04:00
     - M8, M9 2.0 um at 6.0 um; M7 12.8 um over the quads
     - 130.5 mW
     - 1.16 to 1.23%
     - 1.89 to 1.94%
     - 0
   * - s7, 05:05
     - as s6, M7 6.4 um over the quads
     - 130.5 mW
     - 1.05 to 1.12%
     - 1.19 to 1.23%
     - 0

The ranges are over the four alignments. In s7 they read:

.. list-table::
   :header-rows: 1

   * - array shift (um)
     - VDD
     - VSS
   * - 0, 0
     - 1.09%
     - 1.19%
   * - 20, 0
     - 1.05%
     - 1.23%
   * - 0, 20
     - 1.10%
     - 1.21%
   * - 20, 20
     - 1.12%
     - 1.20%

VSS with the array shifted 20 um in x is the worst, and sign-off now runs at
that alignment. ``scripts/bump_currents.py`` sums the current that leaves
each bump in the IR run's current file: 185.8 mA a net, 6.2 mA a bump on
average and 20.1 mA at most (VDD, the bump at 212.1, 32.0 um, over quad 1).

Why VSS dropped more
--------------------

In s6 VSS still read 1.6 times VDD, with bumps of both nets in every row, so
the bump map was not the cause. Every worst node of both nets was a quad's
own node at its centre, where the analysis draws the quad's whole current
from the M6 pin under it::

    VDD   8.64 mV  u_quad2 (363.945, 30.16)
    VSS  13.26 mV  u_quad3 (503.001, 32.86)

Over the quads only the quads' own M7 straps stood, one of each net every
12.8 um. For quad 2 the nearest VDD strap lay 1.3 um from that point (x =
365.28 um) and the nearest VSS strap 5.1 um (x = 358.88 um), so the VSS
current ran four times as far along the 0.288 um M6 pin. The M7 straps over
the quads now stand every 6.4 um for each net, which puts a strap of each net
within 1.6 um of the centre, and VSS fell from 1.94% to 1.23% at the worst
alignment.

Left open
---------

The analysis draws a quad's current at one point, so the top's figure is
pessimistic near the quads' centres. Nothing here was run at the SS or FF
corner, since the check runs at TT. The release run's own figures are in
the README.
