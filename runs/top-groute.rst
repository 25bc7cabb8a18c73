First global route of the top
=============================

The placed top of 2026-12-20, 17:52 (588.8 x 125 um, the buffer spread with
30 um channels and a 60 um channel at its middle) was routed globally on M2
to M7, with a quarter of each layer's tracks held back for detailed routing.
This is the check of the strip's height.

.. list-table::
   :header-rows: 1

   * - layer
     - usage
     - overflow (tracks)
     - most over on one edge
   * - M2
     - 25.6%
     - 144
     - 1
   * - M3
     - 19.9%
     - 10
     - 1
   * - M4
     - 37.0%
     - 393
     - 2
   * - M5
     - 17.0%
     - 10
     - 1
   * - M6
     - 39.4%
     - 409
     - 1
   * - M7
     - 12.6%
     - 107
     - 1
   * - total
     - 24.0%
     - 1,073
     -

::

    Tightest area (329.5, 98.0) (331.7, 100.3) um: 115% of what detailed routing can fill; 1.3% of the die is above 100%.

The overflow left is spread thinly along the buffer, thickest beside the
first east pair (``margay_rxa-congestion.png``). The strip's 125 um therefore
hold its east-west wires with the buffer spread as it is, though detailed
routing still has to show it. The horizontal layers carry most of the load
(M4 37%, M6 39%) against 17% and 13% on M5 and M7.

Timing on the global routes is worse than at placement, because the link
control's long nets take resistive layers and detours::

     slack levels  buffers  startpoint -> endpoint
    -209.9     12       10  u_link_ctrl.word_index[0]$_DFF_P_/QN -> u_flit_path.u_reassembly.row0[618]$_DFFE_PP_/D
    -200.4     10       11  u_link_ctrl.word_index[0]$_DFF_P_/QN -> u_flit_path.u_buffer.g_macro[9].u_ram.u_mem/wdata_in[42]
    -193.8     13        7  u_link_ctrl.link_flush[3]$_DFF_P_/QN -> u_flit_path.u_reassembly.row0[1018]$_DFFE_PP_/D
    -144.9     13        8  u_link_ctrl.t2q_soft_reset[3]$_DFF_P_/QN -> u_link_ctrl.parked_low[8]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - globally routed
   * - WNS (ps)
     - -163.5
     - -209.9
   * - worst ``core_clk`` path (ps)
     - +64.0
     - -209.9
   * - TNS (ps)
     - -272.6
     - -7,841.2

The link control's word index and flush select the row that the buffer and
the reassembly load, for all 1,024 bits of a row in the same cycle, and its
release decision takes each quad's flags back to all four quads in up to 14
levels. Both cross the strip. No timing repair ran after the global route.

Not checked: detailed routing, the clock tree and timing repair on routed
wires.
