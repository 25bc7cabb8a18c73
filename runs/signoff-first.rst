First whole sign-off runs
=========================

The sign-off command ran on both levels on 2026-12-20, each level in a build
folder of its own, with the RTL and constraints of the commits of that
evening. The quad's run read the routed quad of about 19:14
(``runs/quad-route.rst``). The top's run read the routed top of 20:24
(``runs/top-route.rst``) with the quad's views from its routed database.

Quad partition
--------------

Every check of the quad passed except the static IR drop and the port buffer
on ``rst_n``. The other failures in the run's summary came only from rows of
the pending list that had nothing left under them, and those rows were then
removed. The run ended::

    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 1.3163 % (at most 1), 9.21 mV at g_lane[1].u_fifo.u_ram.u_mem (60.485, 27.768)
            fail drop/VSS: 1.2269 % (at most 1), 8.59 mV at g_lane[3].u_fifo.u_ram.u_mem (124.07, 27.768)
    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    PASS  bench        15 of 15 items passed
            note: tested through a level above, as margay_rxa_tb.dut.u_quad0 ... u_quad3

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +129.0 / +190.2 / +225.2 ps
   * - hold slack, func, SS / TT / FF
     - +34.2 / +18.8 / +12.3 ps
   * - clock skew, port skew, clock slew at TT
     - 13.5 ps, 4.8 ps, 26.0 ps
   * - mutants, all / control
     - 28 of 30 (93.3%), 18 of 20 (90%)
   * - coverage, lines / branches
     - 99.3%, 98.6%
   * - router violations, DRC markers beyond a stock block's
     - 0, 0
   * - cells placed, cell area, utilization
     - 20,001, 2,421 um2, 54.9%
   * - power on the workload, of which the macros
     - 36.2 mW, 27.4 mW (estimate: typical-only macro model and 1.5 mW a macro)
   * - static IR drop
     - 1.32% against the quad's share of 1.0%

Both misses have a plain cause. The quad's supply straps end on M6 and do not
pass over the FIFO macros, so each macro draws its 1.5 mW through the rails
beside it, and the drop peaks at the macros. The flow's port buffering leaves
``rst_n`` out, so the pin meets the reset synchronizers directly. Neither is
mended yet.

Top
---

The top's run had not finished when this record was written. Of the checks
it had reached, lock, size, design, bench, structure, antenna, equiv, rtl,
coverage, lvs, grid, placement, power, macros, parasitics and corners passed.
Crossings failed only on an entry that named the quads' ``rst_n`` pins, which
the top's check does not look into, and the entry was removed. Two checks
found real misses::

    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 1040 ports meet logic with no buffer or pad between: rx_l00_data[0], ...
    OPEN  slack        34 of 42 items passed
            fail hold/func/SS: -0.088885 ns (at least 0), rx_l00_data[4] to u_quad0/rx_l0_data[4]; 1040 of 23003 endpoints miss
            fail hold/func/FF: -0.066089 ns (at least 0), rx_l03_data[8] to u_quad0/rx_l3_data[8]; 1040 of 23003 endpoints miss
            fail output_setup/shift/SS: -0.093522 ns (at least 0), rst_n to flit_valid
            fail setup/shift/SS: -0.04134 ns (at least 0), rst_n to u_flit_path...g_spill.from_spill/D; 12 of 23007 endpoints miss

The lane pins run straight to the quads' pins as short stubs that the flow
leaves untouched, so there is neither a port buffer nor room for hold repair,
and the quads' input hold at the receive clock is not met. In shift mode
``rst_n`` reaches the functional resets through the test bypass, and its path
to ``flit_valid`` and into the flit path is 41 to 94 ps too long against the
shift budget. Routing, DRC, IR drop, clocks, the constraint checks and the
gate-level simulation of the top had not reported.
