Placement at both levels
========================

This run took both levels from synthesis through global placement on
2026-12-20 at 17:52, with ``HUNT_OFFSETS`` at 64 and sixteen chains a quad,
and the top through its first global route. The quad is 129.36 x 50.76 um
and the top 588.8 x 125 um. Every flop but the reset synchronizers' is a
scan flop, the chains are stitched, and timing is at the slow corner on
estimated parasitics with ideal clocks, 5% derates and 30 ps of uncertainty,
as the constraints set them. The floorplan check passes at
both levels (7 and 6 items).

.. list-table::
   :header-rows: 1

   * - level
     - cells placed
     - SLVT
     - utilization
     - WNS (ps)
     - TNS (ps)
     - hold WNS, ideal clocks (ps)
   * - quad
     - 18,003
     - 2.7%
     - 52.3%
     - +126.9
     - 0
     - -8.7
   * - top
     - 60,605
     - 4.3%
     - 53% with the quads
     - -163.5 (+64.0 without the quads' reset pins)
     - -272.6
     - -9.3

Quad
----

The worst quad paths take the fill flags from the synchronized Gray
pointer, in 17 to 18 levels of logic::

     slack levels  buffers  startpoint -> endpoint
     126.9     17        0  g_lane[0].u_fifo.u_wgray_sync.sync_stage2[6]$_DFF_P_/QN -> u_read.g_lane[0].u_read.fill_low$_DFF_P_/D
     129.7      2        0  u_read.g_lane[3].u_read.fill_low$_DFF_P_/QN -> q2t_fill_low[3]
     142.0      2        0  u_status.q2t_lock[2]$_DFF_P_/QN -> q2t_lock[2]
     154.8     18        0  g_lane[0].u_fifo.u_wgray_sync.sync_stage2[6]$_DFF_P_/QN -> u_read.g_lane[0].u_read.fill_high$_DFF_P_/D

Every read-address pin keeps at least 247 ps, over the 120 ps that the first
change of the respin needs. At ``HUNT_OFFSETS`` 16 and a 115.56 um quad the
same report showed three pins short (62.4, 71.6 and 113.9 ps), where one
lane's read pointer reached another lane's read-address flop through the
quad's vote in 14 to 19 levels. The reserve therefore hangs on the quad's
placement as much as on its logic, and the report runs in every placement.

Top
---

The only failing paths of the placed top run from ``rst_n`` to the quads'
``rst_n`` pins::

     slack levels  buffers  startpoint -> endpoint
    -163.5      0       13  rst_n -> u_quad3/rst_n
     -89.2      0       11  rst_n -> u_quad2/rst_n
     -19.9      0        8  rst_n -> u_quad1/rst_n
      12.7      0        8  rst_n -> u_quad0/rst_n
      64.0      2        8  u_link_ctrl.st_link_up[3]$_DFF_P_/QN -> st_link_up[3]
      64.8      2       10  u_link_ctrl.st_drop[3]$_DFF_P_/QN -> st_drop[3]
      74.4      1       20  u_quad3/scan_out[9] -> scan_out[101]

The quad's timing view turns the quad's one-period bound on ``rst_n`` into
setup arcs of about 400 ps to ``core_clk`` and 800 ps to ``rx_clk``, while
the path inside the quad takes about 225 ps. The top therefore asks for
``rst_n`` at the quad pins about 295 ps after the edge. The real budget is
the period less the 225 ps inside, about 775 ps, and all four paths meet
it. The longest, to quad 3, arrives at 460 ps.

``rst_n`` also clears the core reset synchronizer, whose output gates
``cfg_in_ready``, ``cfg_out_valid`` and ``flit_valid`` at once. While one
buffer tree served the synchronizer and the four quads, these three paths
missed by up to 67 ps. The quads now hang on a branch of their own, a
buffer that the flow inserts and keeps, and the three paths meet.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
     - scan flops
     - longest chain
     - plain flops
   * - quad
     - 0 to 11
     - ``rx_clk``
     - 2,460
     - 205
     - 2 (receive reset synchronizer)
   * - quad
     - 12 to 15
     - ``core_clk``
     - 540
     - 135
     - 2 (core reset synchronizer)
   * - top
     - 0 to 43
     - ``core_clk``
     - 9,587
     - 218
     - 2 (core reset synchronizer)

Each chain ends at its west end, near the scan ports, because its last flop
drives the scan output in functional mode too. No chain ends on a
synchronizer's first stage.

Not run: clock tree, timing repair, legalization and detailed routing, so hold
is only the ideal-clock figure.
