Routed quad
===========

The quad was built by ``make handoff`` from synthesis through spares, clock
tree, global and detailed routing, the routed repair and the final database,
then streamed to GDS and written as views at SS, TT and FF. The run used the
RTL of 2026-12-20, 18:55, in a build folder of its own, and the stages after
placement took 1.5 minutes on four threads. Timing below is setup at SS and
hold at FF with propagated clocks, on estimated wires up to global routing
and on extracted wires after it.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS at FF (ps)
     - overflow (tracks)
     - router markers
     - area (um2)
     - utilization
   * - spares, legalized
     - +36.1 (ideal clocks)
     -
     -
     -
     -
     - 53.4%
   * - clock tree and repair
     - +101.2
     - +15.0
     -
     -
     - 3,389
     - 55%
   * - global route and repair
     - +100.2
     - +12.9
     - 0
     -
     - 3,396
     - 55%
   * - detailed route
     - +104.2
     - +4.7
     -
     - 0
     - 3,396
     - 55%
   * - routed repair (ECO) and final
     - +104.2
     - +13.3
     -
     - 0
     - 3,397
     - 55%

These are the figures of the last run, at 21:29. Area counts the cells,
taps and the four FIFO macros (917 um2). Hold repair added 1,186 buffers
after the tree, most of them on scan links between neighbouring flops, which
shift mode needs as well, 112 at global route and 26 in the ECO stage. No pin
breaks a slew or load limit at any stage. The read-address reserve of the
respin holds with at least 234 ps.

The spares are ten groups on a 25.4 x 24.3 um grid, each a tie cell, a scan
flop on each clock and six or seven sets of twelve gates. They take
61.8 um2, 2.75% of the placed cell area, and every point of the rows lies
within 18.8 um of a group. The longest chain holds 208 flops with its spares.

.. list-table::
   :header-rows: 1

   * - clock, final
     - registers
     - latency at SS (ps)
     - skew at SS and FF (ps)
     - port registers, furthest from the mean (ps)
     - FIFO macros against the mean at SS (ps)
   * - ``core_clk``
     - 549
     - 130.0 to 140.5
     - 10.5, 5.8
     - 4.2
     - +0.4 to +7.4
   * - ``rx_clk``
     - 2,472
     - 153.4 to 163.8
     - 10.4, 10.0
     - 4.8
     - -17.2 to +31.0

Sign-off
--------

A first sign-off run on an earlier routed quad (slack and electrical) passed
slack and failed one electrical item::

    fail port_buffers: 11 ports meet logic with no buffer or pad between: rx_l0_valid, rx_l1_valid,
         rx_l2_valid, rx_l3_valid, scan_out[0] and 6 more

The valid inputs each fed an AND gate, and seven chain ends also drove
functional logic. The clock tree stage now puts a BUFx4 between each port
and the logic that it meets (39 ports), and leaves ports that reach a single
register alone.

On the quad of 20:17, sign-off took slack, electrical, clocks,
placement, routing, antenna, grid, macros, DRC and LVS in 16.5 minutes, and
every item of them passed but the rows of the pending list that the routed
quad has made stale::

    figures: cell_area_um2=2412.3 wire_length_um=97462 setup_slack_ns=0.10545 hold_slack_ns=0.012688
    FAIL  drc          3 of 4 items passed, 989 s
            fail pending/*: nothing fails under the pending row *:drc: remove the row

Sign-off's setup came 1.8 ps better and its hold 0.5 ps worse than the
flow's own figures, and the spares are 2.56% of that final cell area. DRC
ran on 36 of the die's 78 windows, and its stock markers are not judged.

In a later run the timing repairs took the buffer at ``rst_n`` out again and
put a NAND2 straight on the port, so the port buffers and their port nets are
now kept. On the quad of 21:29, slack and electrical passed every item
(105.9 ps of setup, 12.8 ps of hold). Not run: function, logic, power, IR
drop, parasitics, SDC and the project's own scripts. The routed quad is drawn
in ``rxa_quad-route.png`` (``flow/lib/picture.tcl`` on ``final.def``).
