First synthesis by unit
=======================

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) on
2026-12-20, the quad at 16:14 and the top at 16:19, with the RTL of that
time. The counts by unit come from a second run of the same synthesis with
the units kept apart (``SYNTH_UNITS=1``), which gives the same totals. Each
count holds the unit's own cells and those of the units below it. Areas are
in um2 and include the register-file macros (229.3 um2 each).

Quad partition
--------------

At the planned ``HUNT_OFFSETS`` of 16:

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - area
     - flops
   * - ``rxa_lane_rx`` (with ``rxa_hunter``)
     - 4
     - 7,861
     - 1,045.4
     - 1,404
   * - ``rxa_lane_fifo`` (with the macro, clock gates and synchronizers)
     - 4
     - 2,701
     - 1,278.8
     - 708
   * - ``rxa_quad_read`` (with ``rxa_fifo_read``)
     - 1
     - 1,855
     - 285.1
     - 407
   * - ``rxa_quad_status``
     - 1
     - 164
     - 26.6
     - 60
   * - ``rxa_quad_settings``
     - 1
     - 106
     - 17.5
     - 40
   * - ``rxa_quad_reset``
     - 1
     - 17
     - 3.6
     - 9
   * - ``rxa_quad`` itself
     - 1
     - 824
     - 43.9
     - 0
   * - total
     -
     - 13,528
     - 2,700.9
     - 2,628

The four hunters take 3,158 cells of the 7,861 in the lane front ends.
Because every flop of the library has an inverted output and the registers
keep their polarity, 3,213 of the cells (24%) are inverters behind flops.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area
     - flops
   * - ``rxa_flit_path`` in all
     - 32,996
     - 8,814.1
     - 8,984
   * - of which ``rxa_stage`` (4 links)
     - 13,952
     - 2,273.3
     - 4,874
   * - of which ``rxa_reassembly``
     - 3,920
     - 793.2
     - 1,704
   * - of which ``rxa_xbar``
     - 3,035
     - 599.7
     - 1,024
   * - of which ``rxa_flit_queue``
     - 1,714
     - 220.8
     - 230
   * - of which ``rxa_flit_slots`` and ``rxa_flit_read``
     - 434
     - 61.6
     - 87
   * - of which ``rxa_buffer`` (16 macros, 32 clock gates)
     - 48
     - 3,677.6
     - 0
   * - of which the path's own logic (output register and write-data selection)
     - 9,893
     - 1,187.9
     - 1,065
   * - ``rxa_cfg_unit``
     - 1,592
     - 225.8
     - 384
   * - ``rxa_link_ctrl``
     - 614
     - 96.3
     - 191
   * - ``rxa_reset_sync``
     - 3
     - 0.8
     - 2
   * - total
     - 36,494
     - 9,194.9
     - 9,561

The top holds 9,561 flops, close to the 10,400 of the plan, but 36,494 cells
against the planned 19,000. About 9,900 of them are the inverters behind the
flops, and the flit path's own logic (the output register and the
selection of the buffer's write data) adds about 9,900 more.

Hunt offsets
------------

``HUNT_OFFSETS`` was overridden in scratch runs only, with the final
synthesis settings (the weak xp cells allowed, see the record on them) and
the RTL of 16:55. The receive-clock flops are those that the nine receive
chains must hold.

.. list-table::
   :header-rows: 1

   * - ``HUNT_OFFSETS``
     - cells
     - area
     - flops
     - receive flops
     - longest receive chain
   * - 8
     - 12,976
     - 2,491.6
     - 2,576
     -
     -
   * - 16
     - 13,397
     - 2,533.4
     - 2,632
     - 2,088
     - 232
   * - 32
     - 14,507
     - 2,634.4
     - 2,752
     - 2,208
     - 246
   * - 64
     - 16,882
     - 2,873.0
     - 3,004
     - 2,460
     - 274

No value reaches 22,000 cells. 64 comes nearest, at 16,882, but its receive
flops need chains of 274 flops, over the specification's 250, and the scan
stitching stopped there with ``rx_clk needs chains of 274 flops, more than
250``. 32 is the largest value that fits the nine receive chains. The RTL
now sets 64, with twelve receive chains (205 flops each) and four core
chains. The cell counts above are synthesis counts, and placement adds
about 7% to the quad (tie buffers and timing repair).
