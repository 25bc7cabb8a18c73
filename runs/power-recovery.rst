C0 power recovery
=================

Release 1.0 drew 130.0 mW in the workload run of its top sign-off: 46.2 mW
in the top's own cells, 15.0 mW in each quad (9.0 mW of cells and 6.0 mW in
its four register files) and 24.1 mW in the flit buffer's sixteen register
files. The register files are fixed at the specification's 1.5 mW each, so
the 117.0 mW goal of C0 has to come out of about 82 mW of cells and clock.
These runs, on 2026-12-21, split that power by unit and class, judged each
idea on a stage database with the workload's activity, and kept the ideas
that paid.

Release 1.0 by unit and class
-----------------------------

``scripts/power_units.py`` read the per-instance power tables that the
sign-off command wrote in the second release 1.0 run (``rxa_quad`` and
``margay_rxa`` at commit dcfe38d, build of 13:44), with the routed netlists
of the same build. Registers, clock gates and macros go to a unit by their
RTL names. A combinational cell or repeater goes to the unit of the
registers, macro pins or output ports that it feeds (the unit with the most
of them), and a clock buffer to the unit of the registers it clocks. The
tables add up to the sign-off's total to the microwatt, and the script
failed, as it should, on a table cut short.

.. list-table:: One quad (four lanes), mW
   :header-rows: 1

   * - unit
     - clock tree
     - sequential
     - combinational
     - macro
     - total
   * - lane front end with its hunter
     - 0.942
     - 3.265
     - 0.921
     - 0
     - 5.128
   * - FIFO write side
     - 0.427
     - 0.795
     - 0.336
     - 0
     - 1.558
   * - read side and byte gather
     - 0.424
     - 0.845
     - 0.547
     - 0.256
     - 2.073
   * - reset, settings and status
     - 0.011
     - 0.133
     - 0.010
     - 0
     - 0.153
   * - spares
     - 0.023
     - 0.024
     - 0
     - 0
     - 0.047
   * - total
     - 1.827
     - 5.062
     - 1.813
     - 0.256
     - 8.958

The macro column of the quad is the switching of the register files' read
data nets. Their own 1.5 mW each is added by the sign-off command on top.

.. list-table:: Top, mW (repeaters are part of the combinational column)
   :header-rows: 1

   * - unit
     - clock tree
     - sequential
     - combinational
     - of it repeaters
     - total
   * - crossbar
     - 0.567
     - 1.984
     - 9.403
     - 8.918
     - 11.954
   * - row staging
     - 2.907
     - 6.027
     - 1.882
     - 1.699
     - 10.816
   * - flit path (output registers, queue, slots, read control)
     - 0.758
     - 2.646
     - 3.970
     - 3.189
     - 7.373
   * - buffer control
     - 0.330
     - 0.164
     - 1.909
     - 1.839
     - 2.493
   * - reassembly
     - 1.185
     - 3.118
     - 6.434
     - 5.536
     - 10.737
   * - link control
     - 0.118
     - 0.299
     - 0.028
     - 0.024
     - 0.445
   * - configuration
     - 0.250
     - 0.482
     - 0.007
     - 0.006
     - 0.739
   * - resets, spares, lane-pin buffers
     - 0.303
     - 0.135
     - 1.206
     - 1.206
     - 1.645
   * - total
     - 6.418
     - 14.855
     - 24.839
     - 22.416
     - 46.202

Buffer control also holds 0.091 mW of switching on the flit buffer's pins.
The repeaters sit on these connections, from the registers that drive them to
the registers they feed:

.. list-table:: Top repeaters by connection
   :header-rows: 1

   * - connection
     - repeaters
     - mW
     - mean distance (um)
   * - quads to crossbar
     - 4,353
     - 8.489
     - 179
   * - flit buffer read data to reassembly
     - 2,839
     - 2.045
     - 89
   * - within buffer control (write data, address)
     - 1,719
     - 1.812
     - 117
   * - crossbar to reassembly (cut-through rows)
     - 1,278
     - 1.743
     - 103
   * - crossbar to row staging
     - 1,202
     - 1.692
     - 68
   * - flit path to reassembly
     - 1,175
     - 1.690
     - 114
   * - flit path to the flit pins
     - 1,198
     - 1.656
     - 19

Three shares stood out. The row staging's 4,864 flops draw 6.0 mW from their
clock pins alone, and at x16, the workload's width, no staging word is ever
loaded. The quads' data reach the crossbar register at the strip's centre on
wires that toggle for every link shape, of which one is in use. And the
hunter's 512 match flops in each quad hold zeros in L0 data but take every
clock edge.

How the ideas were judged
-------------------------

``scripts/stage_power.tcl`` (``make stage-power``) gives a stage database
the activity of release 1.0's workload at its ports, its register pins, the
register files' pins and the quads' pins, matched by name, and lets the timer
propagate it through the logic and the clock gates. It reports at the
typical corner, as the sign-off command does, on estimated wires. On A0 it
read the cells' power as follows, against the sign-off:

.. list-table::
   :header-rows: 1

   * - A0
     - placement
     - clock tree stage
     - sign-off
   * - top, own cells
     - 35.87 mW
     - 42.99 mW
     - 46.20 mW
   * - quad, own cells
     - 7.12 mW
     - 9.00 mW
     - 8.96 mW

Placement has no clock tree, so logic ideas were judged there and clock
ideas on the clock tree stage. Every idea below ran on C0's RTL of its hour.

.. list-table:: Ideas, in the order they ran
   :header-rows: 1

   * - idea
     - share attacked
     - stage
     - before
     - after
     - kept
   * - gate the staging words, R0 and R1 (16 gates each) and the tag array
     - staging 10.8, reassembly 3.1, FIFO write 1.6 mW
     - placement
     - top 35.87, quad 7.12
     - top 27.31, quad 6.70
     - yes
   * - gate the hunter's match registers while they hold zeros
     - lane front end, 0.62 mW of match flops a quad
     - placement
     - quad 6.70
     - quad 6.03
     - yes
   * - no repair buffers during global placement
     - top repeaters, 22.4 mW
     - placement
     - top 27.31, WNS +71.6 ps
     - top 23.29, WNS -392.3 ps, TNS -53.6 ns
     - no: the buffers are needed for timing and would come back in repair
   * - give slack beyond the target to area and power in placement
     - top repeaters
     - placement
     - top 27.31
     - top 27.24, WNS -82.8 ps
     - no
   * - price power in placement's sizing (1% power for 1% area)
     - top repeaters
     - placement
     - top 27.31
     - top 27.31, WNS +79.0 ps
     - no: no gain
   * - gate each crossbar source at its quad's pins, one AND a bit and link
       shape (5,120), the gates placed beside the pins
     - quads to crossbar, 8.5 mW
     - placement
     - top 27.51, WNS -52.4 ps
     - top 26.26, WNS -743.4 ps
     - no: the region selects then cross the strip to the gates
   * - the same with a copy of the region selects at each quad
     - quads to crossbar
     - placement
     - top 27.51
     - top 27.10, WNS -425.2 ps
     - no
   * - build the trees behind the new gates with the register tree
     - clock tree
     - clock tree
     - unbuffered gated nets: hold -117.5 ps, 7,020 slew violations
     - top 35.08, 13,715 hold buffers
     - no: gated registers clocked up to 125 ps late
   * - build the gated trees first, so that the register tree balances them
     - clock tree, hold buffers
     - clock tree
     - top 35.08
     - top 35.10, 8,201 hold buffers, WNS +8.7 ps
     - yes
   * - one gate for all of R0 and one for R1, in place of 16 each
     - reassembly clock tree, 2.41 mW with 32 gates
     - clock tree
     - top 35.10
     - top 32.88, reassembly tree 1.20 mW
     - yes
   * - bound the top's clock skew to 50 ps
     - hold buffers
     - clock tree
     - top 32.88, skew 111.5 ps, 8,650 hold buffers
     - top 32.94, skew 73.4 ps, 8,547 hold buffers
     - no: no gain
   * - smaller clock buffers in the quad (BUFx4 to BUFx8)
     - quad clock tree, 1.83 mW
     - clock tree
     - quad 7.62
     - quad 7.56
     - no: 0.06 mW
   * - BUFx6 to BUFx10 and clusters of 40 sinks in the quad
     - quad clock tree
     - clock tree
     - quad 7.62, WNS +83.8 ps
     - quad 7.45, WNS +71.0 ps, latency +20 ps
     - no: 0.17 mW for a later tree that the top must balance
   * - give the quad's slack above 20 ps to power (power recovery sizing)
     - quad cells sized above the slack they need
     - clock tree
     - quad 7.62
     - quad 7.57, 24 read-address pins under the 120 ps reserve
     - no

The kept set still takes 5,400 more hold buffers than A0, because the gated
registers are clocked later than the rest. At the clock tree stage they draw
0.24 mW more than A0's, and bounding the skew removed only about 100 of them.

Result at sign-off
------------------

The kept set (staging words, R0 and R1, the tag array and the hunter's
matches behind clock gates, the gated trees built first, and two spare flops
of each clock in every group) was laid out from synthesis and signed off in
the release 1.1 run (runs/release-1.1.rst). The sign-off command's workload
power of the whole block fell from 130.0 to 115.1 mW, under the goal of
117.0 mW:

.. list-table::
   :header-rows: 1

   * - part
     - release 1.0 (A0)
     - C0
   * - top's own cells
     - 46.20 mW
     - 36.58 mW
   * - each quad's cells
     - 8.96 mW
     - 7.64 mW
   * - each quad with its four register files
     - 14.96 mW
     - 13.64 mW
   * - flit buffer, 16 register files
     - 24.09 mW
     - 24.08 mW
   * - whole block
     - 130.0 mW
     - 115.1 mW

``scripts/power_units.py`` split C0's tables as it split A0's:

.. list-table:: One quad, mW
   :header-rows: 1

   * - unit
     - A0
     - C0
     - change
   * - lane front end with its hunter
     - 5.128
     - 4.380
     - -0.748
   * - FIFO write side
     - 1.558
     - 0.816
     - -0.742
   * - read side and byte gather
     - 2.073
     - 2.199
     - +0.126
   * - reset, settings, status and spares
     - 0.200
     - 0.240
     - +0.040
   * - total
     - 8.958
     - 7.635
     - -1.323

.. list-table:: Top, mW
   :header-rows: 1

   * - unit
     - A0
     - C0
     - change
   * - crossbar
     - 11.954
     - 11.149
     - -0.805
   * - row staging
     - 10.816
     - 3.285
     - -7.531
   * - flit path
     - 7.373
     - 7.620
     - +0.247
   * - buffer control
     - 2.493
     - 2.928
     - +0.435
   * - reassembly
     - 10.737
     - 8.363
     - -2.374
   * - link control and configuration
     - 1.184
     - 1.273
     - +0.089
   * - resets, spares and lane-pin buffers
     - 1.645
     - 1.964
     - +0.319
   * - total
     - 46.202
     - 36.581
     - -9.621

By class the top's clock tree fell from 6.42 to 4.31 mW, its flops from
14.86 to 8.99 mW and its other cells from 24.84 to 23.20 mW. The staging
flops keep 1.0 mW, drawn at their data pins, which the crossbar's words still
reach in every cycle, and the spares' second flops add 0.3 mW of clock. The
quads' data still reach the crossbar on wires that toggle for every link
shape, 7.5 mW in 4,091 repeaters; gating them at the quads' pins was tried
and dropped above.
