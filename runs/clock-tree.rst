Clock trees and macro clocks
============================

The clock tree stage was brought up on the placed databases of 2026-12-20,
17:52 (quad 129.36 x 50.76 um, top 588.8 x 125 um), in a build folder of
its own. Latencies below are the mean of early and late arrival at each
register clock pin, as the clock report of the stage writes them
(``reports/cts.clock.txt``).

Gated macro clocks
------------------

With the stock tree builder and the FIFO macros left on their gates, every
macro clock pin arrived far behind the registers, and hold into the macros
failed by 206 ps at the slow corner::

     12   14.4   31.6   44.3  133.7 ^ clkbuf_leaf_9_core_clk/Y (BUFx10_ASAP7_75t_R)
      1   30.2  471.6  213.3  347.1 ^ g_lane[0].u_fifo.u_rclk_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                357.3   28.6  375.7 ^ g_lane[0].u_fifo.u_ram.u_mem/rclk (fakeregfile_64x64)
                            -206.3   slack (VIOLATED)

Each macro clock pin takes 25 fF, and the ICGx1 gate drove it with a 470 ps
edge. The stage now does four things, in this order:

- The macro clock pins come off their gates before the tree is built, so
  each gate is a leaf of the register tree.
- After the tree, each gate moves beside its macro's clock pin, and a
  BUFx12f stands between the gate and the pin.
- Each gate then moves up the register tree to the net whose arrival puts
  its macro nearest the registers' mean, taking no clock from farther than
  80 um.
- The constraints are read again with the tree built, so that the port
  budgets count from the registers' mean.

.. list-table::
   :header-rows: 1

   * - quad, slow corner, macros against the registers' mean (ps)
     - stock tree
     - gate beside the pin, on its leaf
     - gate moved up the tree
   * - read clocks
     - about +240
     - +82 to +88
     - +5 to +10
   * - write clocks
     - about +230
     - +78 to +87
     - -17 to +33

The steps of the tree are 40 to 60 ps, so a macro stays up to about 30 ps
from the mean. A limit of 60 um kept lane 0's read gate on a lower branch,
and its macro came out 54 ps late after routing, so the limit is 80 um. The
figures in the last column are those of the routed quad. The hold repair of the stage then put
872 buffers into the quad, most of them on the scan links between
neighbouring flops, which shift mode needs as well.

Top trunk
---------

At the top the stock tree, with the quads' pins on it, reached the
registers at 491 to 534 ps, with 43 ps of skew and port registers up to
31 ps from the mean. It placed the quads' pins early by their insertion
delay, but through ten levels from the west pin.

The top now builds its tree in two parts. A trunk of three BUFx16f
repeaters, one every 110 um or less, runs from the ``core_clk`` pin down to
the first rows above the quads and along them to the middle of the quads'
pins. The strip's register tree grows from the trunk's end. A binary tree of
equal branches takes the clock from the same point to a tap above each
quad's pin. The quads' registers lag their pins by the insertion delay of
their views (130 ps at SS, 71 ps at FF), so the stage measures both sides at
the slow corner and puts delay buffers ahead of whichever side is early.

.. list-table::
   :header-rows: 1

   * - top
     - stock tree
     - trunk and balance
   * - strip registers at SS (ps)
     - 491 to 534
     - 572 to 608
   * - skew of the strip registers, SS and FF (ps)
     - 43, 41
     - 36, 42
   * - quads' registers against the strip's mean, SS (ps)
     - -16 to -26
     - -3.6 to -4.6
   * - quads' registers against the strip's mean, FF (ps)
     - -17 to +6
     - +0.3 to +1.2
   * - port registers, furthest from the mean at SS and FF (ps)
     - 31, 24
     - 23, 28
   * - flit buffer macros against the mean, SS (ps)
     -
     - -8 to +13

The four quads now get the clock within 1 ps of each other, so a release from
the top reaches all sixteen FIFOs on one edge. With the quads' branch on the
trunk's end, the quads were 31 ps late, and one BUFx6f ahead of the strip's
register tree brought them to 4 ps early. The trunk costs about 40 ps of
latency over the stock tree, which only the on-chip derates see.

After routing, in the last run of the RTL of 18:55 (``top-route.rst``),
the quads' registers came out 9 to 20 ps after the strip's mean at SS and 14
to 22 ps after it at FF, since the balance is made on estimated wires and
the routed branch to the quads is slower than estimated. The strip's own
registers spread over 50 ps at SS and 29 ps at FF, and the port registers
lie up to 31 ps from the mean at SS. Sign-off's clock check passed on the
routed top of 20:24, whose port registers lay up to 34 ps from the mean.

Not settled: the balance is not made again on the routed wires, and the
latency of the strip's register tree from the trunk's end varied from 192
to 321 ps between runs on slightly different placements.
