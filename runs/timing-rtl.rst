RTL changes for timing
======================

These runs took both levels from synthesis through global placement, and the
top through its global route, on 2026-12-20 at 18:19 and 18:28. They used the
flow and settings of the 17:52 runs in "Placement at both levels", with
``HUNT_OFFSETS`` at 64, so only the RTL and the constraints changed. The outlines are the same,
129.36 x 50.76 um for the quad and 588.8 x 125 um for the top. The first run
has the changes below except the registered configuration pulses of the link
control, which the second run adds. The RTL of the second run is the one
committed.

Causes and changes
------------------

After the 17:52 global route, the worst paths selected the flit path's rows
with the link control's word index and flush. These were registered in the
cycle after the quad word arrived, and they selected rows across all 1,024 bits
in 10 to 13 levels (-209.9 ps). The quad decides each read two cycles before
its word reaches the edge register, so it now drives ``q2t_valid``,
``q2t_skip`` and ``q2t_boundary`` one cycle ahead of ``q2t_data``. The link
control registers the word controls in the cycle in which the quad word
arrives, and the flit path makes its stage, write-grant and slot decisions in
that cycle. It registers them for the data cycle as one-hot picks beside each
buffer macro's 64 bits and as quarter loads for each 64-bit group, so the data
cycle only moves words. The link control now sees the word flags one cycle
earlier than its other inputs. A flush for another cause (a lane error, lost
lock or a park timeout) therefore cancels the unfinished flit one word later
than before, and a flit-lock failure reaches the quads one cycle earlier.

The link control's release, read, skip and flush decisions took 13 to 17 levels
from the quads' flags and ``t2q_soft_reset``, and the path crossed the strip
twice. The bifurcation is now decoded into a registered link shape when
``LINK_CFG`` is written. Each quad's four lane flags are reduced before the
link combines its quads. The flag freshness, the hold-off after a hold and the
mask of live quads come from registers. A changed ``LINK_CFG`` and a newly set
soft reset arrive as registered pulses from the configuration registers, so
the flush decision no longer compares the settings. Every ``t2q_`` and word
control acts in the same cycle as before.

``flit_ready`` arrives 400 ps into the cycle and reached the flit queue and the
slot pool through 8 to 10 levels and 5 or 6 buffers. It now only holds the
output register and the slot of the beat in it. The queue pops one cycle after
the output takes a first beat, and until then it shows the entries behind the
pending pop. A slot is freed one cycle after its second beat is taken. R1 now
takes the whole second beat (128 bytes instead of 85) together with the first,
and R0 no longer holds while a first beat waits. With ``flit_ready`` high, beat
1 still follows beat 0 and the bench measures 128 bytes a cycle.

The quad's timing view gave ``rst_n`` setup arcs of 433 ps to ``core_clk`` and
704 ps to ``rx_clk``, so the top had to deliver ``rst_n`` to the quad pins
within 296 ps. The arcs stayed the same when the view was written without the
``set_max_delay`` on ``rst_n``. They come from real netlist paths from
``rst_n`` to flop D pins, which pass through the reset synchronizers' test
bypass::

     7.9    7.9 ^ rst_n (in)
    21.3  124.8 v _17550_/Y (INVx1_ASAP7_75t_R)
    74.4  199.1 ^ _18109_/Y (AOI222xp33_ASAP7_75t_R)
    ...
     0.0  669.2 ^ g_lane[3].u_rx.wr_boundary$_DFF_P_/D (SDFHx2_ASAP7_75t_R)

Synthesis folded the bypass into the reset logic as a redundant term, and
``_18109_`` takes ``scan_mode``, its complement and the inverted ``rst_n``.
Case analysis on ``scan_mode`` can't cut the redundant term, although the path
is false in functional mode. The view sessions set ``CORNER``, and in them the
quad's constraints now give ``rst_n`` a setup false path, so the pin carries no
arcs. The top bounds its own path from ``rst_n`` to the quads' pins at 700 ps,
because inside the quad the reset takes 187 to 262 ps to the receive
synchronizer in the placements so far.

Results
-------

Timing is at the slow corner on estimated parasitics with ideal clocks, before
any timing repair, as in the earlier records.

.. list-table::
   :header-rows: 1

   * - figure
     - 17:52
     - 18:19 (changes)
     - 18:28 (with pulses)
   * - quad WNS, placement (ps)
     - +126.9
     - +132.4
     - +132.4
   * - quad TNS, placement (ps)
     - 0
     - 0
     - 0
   * - top WNS, placement (ps)
     - -163.5
     - +31.4
     - -142.0
   * - top TNS, placement (ps)
     - -272.6
     - 0
     - -198.5
   * - top WNS, global route (ps)
     - -209.9
     - -388.3
     - -218.7
   * - top TNS, global route (ps)
     - -7,841.2
     - -4,616.8
     - -2,301.5
   * - global-route overflow (tracks)
     - 1,073
     - 342
     - 135
   * - top area (um2)
     - 38,044
     - 38,470
     - 38,476

The worst path of each group after the global route, before and after:

.. list-table::
   :header-rows: 1

   * - endpoints
     - 17:52 (ps)
     - 18:28 (ps)
   * - R0, R1, the output and the buffer's write data
     - -209.9
     - +54.2
   * - link control, ``t2q_`` commands
     - -142.7
     - -46.4
   * - link control, ``parked_low``
     - -144.9
     - -113.6
   * - output register from ``flit_ready``
     - +102.0 (queue entries)
     - +128.4 (``flit_data``)
   * - quads' ``rst_n`` pins
     - -120.9 (view arcs)
     - -136.8 (700 ps bound)
   * - scan outputs
     - -100.3
     - -15.2
   * - configuration counters
     - met
     - -218.7

The worst paths of the 18:28 top, placed and then routed::

     slack levels  buffers  startpoint -> endpoint
    -142.0     11       13  u_core_reset_sync.rst_stage2$_DFF_PN0_/QN -> u_cfg.u_regs.link[3].u_flush_count.count[15]$_DFFE_PP_/D
     -56.5      0       20  rst_n -> u_quad3/rst_n
      63.3      0       17  rst_n -> u_quad2/rst_n
      94.6      2        7  u_link_ctrl.st_flit_lock[2]$_DFF_P_/QN -> st_flit_lock[2]

    -218.7     11       13  u_core_reset_sync.rst_stage2$_DFF_PN0_/QN -> u_cfg.u_regs.link[3].u_flush_count.count[15]$_DFFE_PP_/D
    -136.8      0       20  rst_n -> u_quad3/rst_n
    -113.6     14        9  u_quad3/q2t_parked[2] -> u_link_ctrl.parked_low[4]$_DFF_P_/D
     -46.4     12        9  u_quad3/q2t_parked[2] -> u_link_ctrl.t2q_flush[3]$_DFF_P_/D

The bench passes all 11 runs with a worst latency of 21 cycles, and the
four-state reset check passes.

Read-address and fill-high reserve
----------------------------------

The metal-only respin needs 120 ps at the D pin of every lane's read-address
and fill-high flops. Both runs have the same quad netlist. The table gives each
lane's worst pin.

.. list-table::
   :header-rows: 1

   * - lane
     - ``raddr``, 17:52 (ps)
     - ``raddr``, 18:19 (ps)
     - ``fill_high``, 17:52 (ps)
     - ``fill_high``, 18:19 (ps)
   * - 0
     - 257.3
     - 164.6
     - 154.8
     - 149.0
   * - 1
     - 247.4
     - 158.4
     - 293.2
     - 297.8
   * - 2
     - 330.6
     - 159.2
     - 219.9
     - 137.6
   * - 3
     - 315.4
     - 132.5
     - 209.3
     - 189.7

Every pin keeps the reserve, with 12.5 ps to spare at the worst. The quad's
logic on these paths did not change, but synthesis maps the vote and the skip
select differently since the word flags leave from the read decision. The
worst path takes lane 2's next-word pointer through the tag lookup and the vote
to lane 3's ``raddr[6]`` in 15 levels. Keeping the read decision as a named net
left only 2.6 ps, and that variant was dropped.

What remains
------------

The remaining misses need flow work rather than RTL. The flush counter of link
3 belongs to the configuration region at the west end of the strip. At 18:28,
global placement put it at x 191 um and part of its next-state logic at 261 um,
because global placement doesn't hold cells to a region. Its path from the
core reset synchronizer then runs through a chain of max-length buffers. The
same counters met timing at 18:19. The ``rst_n`` branch to quad 3 runs about
450 um. It had +131.4 ps placed at 18:19 and -56.5 ps at 18:28, depending on
how the placement's repair buffered it.

After the global route, long nets lose several hundred picoseconds against the
placement's estimate on the same placement. At 18:19 the path from quad 3's
``q2t_fill_high[1]`` to ``st_flush[3]`` had +209.3 ps placed and -191.9 ps
routed, and ``scan_out[95]`` had +31.4 ps and -388.3 ps. No timing repair runs
after placement or the global route yet. The two runs also differ by up to
190 ps on paths that the second change did not touch. A single run of each
therefore can't separate the registered pulses from the variation between
placements.

Not checked: legalization, the clock tree, timing repair, detailed routing,
hold with real clocks, equivalence and sign-off. Sign-off reads the layout
flat, and whether it finds the quads' ``rst_n`` pins that the top's bound names
is not known yet.
