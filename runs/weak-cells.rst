Weak cells in synthesis and layout
==================================

The kit's weak cells (names with ``xp``, such as ``INVxp33`` and
``NAND2xp5``) were first barred in synthesis only. Placement then used 2,500
of them in the quad, mostly to downsize the inverters that stand behind every
flop. Barring them in layout as well, to match synthesis, took the quad's
read-address paths from 107.5 ps of slack to 20.7 ps::

    u_read.g_lane[3].u_read.raddr_inc[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  938.1  917.4   20.7 (MET)

The same database with the weak cells allowed in layout gave 82.6 ps, and
allowing them in synthesis too made the quad 7% smaller. Both now use them,
and only ``DFFHQx4``, which has no scan twin, stays barred everywhere (the
scan flops are barred in synthesis, because the flow swaps them in).

.. list-table::
   :header-rows: 1

   * - weak cells
     - quad area after synthesis (um2)
     - quad WNS placed (ps)
     - worst endpoint
   * - barred in both
     - 2,729.3
     - 20.7
     - ``raddr_inc[0]`` of lane 3
   * - barred in synthesis only
     - 2,729.3
     - 82.6
     - ``fill_low`` of lane 1
   * - allowed in both
     - 2,533.4
     - 84.6
     - ``raddr[1]`` of lane 2

Runs of the same inputs at four threads gave the same slack to the tenth of a
picosecond, so the difference is the cells and not the placer's draw.

Not checked: the router has not run, so whether the weak cells route clean
on this kit is open. If detailed routing shows pin-access faults on them,
they are barred again in layout.
