Margay-RXA integration
======================

Margay-RXA is the receive lane aligner of one x16 PCIe 6.0/CXL 3 port in flit
mode. It takes sixteen 64-bit lanes from the PHY row to its south and
delivers whole 256-byte flits to the FEC decoder in the link layer to its
north, as a 1024-bit valid/ready stream at 128 bytes per core cycle. You
place it as one hard block, ``margay_rxa``, in ASAP7 at a 1.0 GHz core clock.
The block contains four hardened quad partitions (``rxa_quad``, instances
``u_quad0`` to ``u_quad3``), each of which serves four lanes, and the strip
above them holds the crossbar, the flit buffer and the configuration unit.
The ports and registers are described in the interface specification
(Margay-RXA interface).

Outline
-------

The block is a rectangle whose long edges face the PHY row and the link
layer. Its core is set 1.08 um inside the outline on every side.

.. list-table::
   :header-rows: 1

   * - level
     - size (um)
     - placement in the top
   * - ``margay_rxa``
     - 588.8 x 130.4
     -
   * - ``rxa_quad``
     - 129.36 x 50.76
     - ``u_quad0`` to ``u_quad3`` at x = 21.12, 160.18, 299.28 and 438.34 um,
       y = 6.48 um, orientation R0

The block routes its signals on M1 to M7 and uses M8 and M9 for its supply
grid alone. Its abstract obstructs M1 to M9 over the whole outline, so you
can route nothing across the block, and you reach it only through its edge
pins and, for the supplies, from the bump pads above it.

Pins
----

The signal pins are 0.024 um wide and reach 0.084 um into the block from its
edge, on M5 on the south and north edges and on M4 on the west edge. The east
edge has no pins. The tables give the ranges along each edge, rounded to
0.1 um, and the abstract gives every pin's shape.

The lanes enter on the south edge, each straight under the matching pin of
its quad. Within a lane, ``rx_lNN_data[0]`` to ``rx_lNN_data[63]`` run from
west to east at a 0.432 um pitch and ``rx_lNN_valid`` follows them. Each
receive clock stands under its quad's ``rx_clk`` pin, between the second and
third lanes of the quad.

.. list-table::
   :header-rows: 1

   * - quad
     - lanes, west to east
     - lane pins, x (um)
     - receive clock pin, x (um)
   * - 0
     - ``rx_l00`` to ``rx_l03``
     - 23.4 to 148.1
     - ``rxclk_q0`` at 85.8
   * - 1
     - ``rx_l04`` to ``rx_l07``
     - 162.5 to 287.2
     - ``rxclk_q1`` at 224.8
   * - 2
     - ``rx_l08`` to ``rx_l11``
     - 301.6 to 426.3
     - ``rxclk_q2`` at 363.9
   * - 3
     - ``rx_l12`` to ``rx_l15``
     - 440.7 to 565.4
     - ``rxclk_q3`` at 503.0

The flit stream and the status leave on the north edge. The bytes of
``flit_data`` are placed by the position of the buffer macros that hold their
sources, not by their index, and the eight bits of a byte stand together in
bit order. The status of each lane is ``st_lane_lock[l]`` followed by
``st_os_type[3l]`` to ``st_os_type[3l+2]``. The status of link k
(``st_link_up``, ``st_flit_lock``, ``st_flush`` and ``st_drop``, bit k)
follows that of lane 4k.

.. list-table::
   :header-rows: 1

   * - pins
     - x (um)
   * - status of lanes 0 to 7 and links 0 and 1
     - 5.1 to 165.9
   * - ``flit_data``
     - 169.2 to 419.7, around the handshake
   * - ``flit_ready``, ``flit_valid``, ``flit_link``, ``flit_beat``,
       ``flit_cw_start``, ``flit_cw_end``, in this order
     - 292.1 to 296.7
   * - status of lanes 8 to 15 and links 2 and 3
     - 422.8 to 583.6

The west edge carries the configuration packets, the clock, the reset and the
test pins. Each scan chain has its ``scan_in`` and ``scan_out`` side by side,
in chain order from south to north.

.. list-table::
   :header-rows: 1

   * - pins, south to north
     - y (um)
   * - ``scan_in`` and ``scan_out`` of chains 44 to 107 (the quads')
     - 3.3 to 57.0
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_in_last``, ``cfg_in_ready``
     - 59.4 to 73.9
   * - ``cfg_out_data``, ``cfg_out_valid``, ``cfg_out_last``,
       ``cfg_out_ready``
     - 74.3 to 88.8
   * - ``core_clk``, ``rst_n``, ``scan_en``, ``scan_mode``
     - 89.2, 89.6, 90.1 and 90.4
   * - ``scan_in`` and ``scan_out`` of chains 0 to 43 (the top's)
     - 90.9 to 127.8

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - reaches
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - the strip's registers and every quad's ``core_clk``
   * - ``rxclk_q0`` to ``rxclk_q3``
     - 1.0 ns nominal
     - 10 ns
     - the ``rx_clk`` pin of quad 0 to 3 only

The receive clocks are asynchronous to ``core_clk`` and may differ from it by
up to 300 ppm either way. The lanes of one link share the far end's
transmitter, so the receive clocks of the quads of one link differ in phase
only. Every crossing between a receive clock and ``core_clk`` lies inside a
quad, where the quad's own constraints bound it, so the block's constraints
need no relation between the clocks. The PHY launches each lane on its quad's receive clock, which
you route to ``rxclk_qN`` beside the lanes.

A ``core_clk`` port budget counts from the mean arrival of the clock at the
block's registers, which the constraints name as a reference pin, so your
timer sees the block's clock insertion delay. The top has no register on a
receive clock, so the lane budgets count from the ``rxclk_qN`` pin itself.

Resets
------

``rst_n`` is active low and may fall and rise at any time relative to the
clocks. It is asserted asynchronously and released through a reset
synchronizer in each of the nine clock domains (the top's ``core_clk`` and
each quad's ``core_clk`` and ``rx_clk``).

.. list-table::
   :header-rows: 1

   * - event
     - what you see
   * - ``rst_n`` falls
     - ``cfg_in_ready``, ``cfg_out_valid`` and ``flit_valid`` fall at once, a
       packet in progress and a waiting response are dropped, and the status
       outputs take their reset values from the next ``core_clk`` edge
   * - ``rst_n`` rises
     - each domain leaves reset two edges of its own clock later, and the
       first configuration word can be taken within 8 core cycles

The functional flops are reset synchronously, so each clock must run while
``rst_n`` is low. A quad whose receive clock is stopped keeps the core side of
its FIFOs in reset, and ``STATUS`` bit 24+q stays set, until that clock runs.
In ``shift`` and capture, ``scan_mode`` passes ``rst_n`` straight to every
functional reset in place of the synchronizers.

Supply
------

The block's supply pins are its M9 straps, ``VDD`` and ``VSS``, 2.0 um wide
and running the full height of the block. They alternate, with one strap of
each net every 6.0 um. The first ``VDD`` strap is centred 1.0 um inside the
core's west edge, at x = 2.08 um, and each ``VSS`` strap is centred 3.0 um
east of a ``VDD`` strap. Below them, horizontal M8 straps (2.0 um at a
6.0 um pitch) and vertical M7 straps (one of each net every 12.8 um over the
strip and every 6.4 um over the quads) carry the supply down to the cells
and to the quads' M6 pins.

You feed the straps from the chip's flip-chip bump array. Its supply bumps
have 16 um pads in a square array at a 40 um pitch, with ``VDD`` and ``VSS``
alternating in both directions. Each bump must be joined through the pad
layer to every M9 strap of its own net under its pad.

The block was analysed with the array shifted against the block by 0 and
20 um (half the pitch) in x and in y. With the two nets, these four shifts
cover every alignment on a 20 um grid, and the block is signed off at the
worst of them, the array shifted 20 um in x, where VSS drops 1.23% and VDD
1.05%. In the workload run at TT the block draws 130.5 mW, 185.8 mA a net.
Each bump carries 6.2 mA on average and 20.1 mA at most, over quad 1.

The static drop may be at most 3% per rail from the bumps to any cell, and it
is shared between the levels as below. The drop in your chip up to the bumps
is outside this budget.

.. list-table::
   :header-rows: 1

   * - level
     - share of the drop
     - from
     - to
   * - top
     - 2.0%
     - the bumps
     - the quads' M6 pins and the strip's cells
   * - quad
     - 1.0%
     - its M6 pins
     - its cells

Timing
------

The block is signed off for setup at SS (0.63 V, 100 C) and for hold at SS
and at FF (0.77 V, 0 C), with 5% on-chip variation each way on cells and
wires, 30 ps of setup and 10 ps of hold uncertainty. Each input is driven by
a ``BUFx4_ASAP7_75t_R`` and each output sees a 10 fF load.

The budgets below are the time left outside the block, the largest input or
output delay. Every minimum delay is 0. In ``shift`` the functional budgets
stay, so that no port is left open while shifting.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``rx_lNN_data``, ``rx_lNN_valid``
     - ``rxclk_q(NN/4)``
     - input 350 ps
     - input 350 ps
   * - ``flit_ready``
     - ``core_clk``
     - input 400 ps
     - input 400 ps
   * - ``flit_data``, ``flit_valid``, ``flit_link``, ``flit_beat``,
       ``flit_cw_start``, ``flit_cw_end``
     - ``core_clk``
     - output 400 ps
     - output 400 ps
   * - ``st_*``
     - ``core_clk``
     - output 450 ps
     - output 450 ps
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_in_last``, ``cfg_out_ready``
     - ``core_clk``
     - input 500 ps
     - input 500 ps
   * - ``cfg_in_ready``, ``cfg_out_data``, ``cfg_out_valid``,
       ``cfg_out_last``
     - ``core_clk``
     - output 500 ps
     - output 500 ps
   * - ``scan_in``, ``scan_out``
     - clock of the chain
     - input and output 100 ps
     - input and output 2 ns
   * - ``rst_n``
     - ``core_clk`` in ``shift``
     - asynchronous, bounded to 1.0 ns inside the block
     - input 2 ns

In ``func`` the scan chains carry nothing. Their 100 ps keeps the wire along
the strip within the quads' own scan budgets. In ``shift`` the tester moves ``rst_n``
only between shifts, in step with the scan clocks, so it takes the scan
ports' budget.

Scan
----

The block has full scan in 108 chains of at most 250 flops. Each chain stays
in one clock domain, so no chain needs a lockup latch. For shifting, you hold
``scan_en`` and ``scan_mode`` at 1 and run every clock at 10 ns from its own
pin. The clock gates take ``scan_en`` as their test enable and are open while
shifting. In capture you hold ``scan_mode`` at 1 and ``scan_en`` at 0. In
``func`` both are 0. The flops of the nine reset synchronizers are the only
flops off the chains, and ``scan_mode`` bypasses them.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock
   * - 0 to 43
     - top
     - ``core_clk``
   * - 44 + 16q to 55 + 16q
     - quad q
     - ``rxclk_q(q)``
   * - 56 + 16q to 59 + 16q
     - quad q
     - ``core_clk``

In all, 60 chains run on ``core_clk`` and 12 on each receive clock. The top
holds 10,331 scan flops and each quad 3,017, and the longest chain holds 250
flops in the top and 208 in a quad, spare flops included.

Views
-----

``make handoff`` builds every revision, A0, B1, C0, N0, N1, N2 and C1, and
collects the views of each into ``build/handoff/REV`` (``build/handoff/C1``
for C1). For one revision alone, ``make handoff-views`` takes ``HANDOFF_REV`` (``A0`` by default) and
``HANDOFF_BUILD``, the build folder that holds its routed levels.
``SHA256SUMS`` in each folder lists the checksum of each view.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - corners
   * - layout of the quad
     - ``rxa_quad.gds``
     -
   * - layout of the block, the four quads merged in
     - ``margay_rxa.gds``
     -
   * - abstract, with the signal pins and the M9 supply straps
     - ``margay_rxa.lef``
     -
   * - timing of the block
     - ``margay_rxa_SS.lib``, ``margay_rxa_TT.lib``, ``margay_rxa_FF.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
   * - netlists of both levels
     - ``rxa_quad.v``, ``margay_rxa.v``
     -
   * - extracted wires of both levels
     - ``rxa_quad_SS.spef`` to ``rxa_quad_FF.spef``, ``margay_rxa_SS.spef``
       to ``margay_rxa_FF.spef``
     - SS, TT, FF
   * - constraints of the block
     - ``margay_rxa.func.sdc``, ``margay_rxa.shift.sdc``
     - every corner

The kit has one set of extraction rules, so the three SPEF files of a level
are the same extraction under the names of the corners. The register files
(``fakeregfile_64x64``, 16 in the strip and 4 in each quad) have a typical
timing model only, which the views use at every corner with a further 10%
derate each way on the macros. The timing of paths through the macros at SS
and FF is therefore an estimate, and so are the block's power and the bump
currents, which count 1.5 mW for each macro.

The kit has no layout for the register files, so both GDS files hold them as
empty cells named ``fakeregfile_64x64``, which you fill with the macro's
layout. The netlists contain the tap and filler cells, which have no timing
view.

Each SDC stands alone. It sources no script and names no file. Every
``core_clk`` port delay names the register that its budget counts from as
``-reference_pin``, the register nearest the mean clock arrival at SS, TT and
FF. Its driving cells name no library, so it reads at any corner. Note that
the ``func`` SDC bounds ``rst_n`` to the quads' ``rst_n`` pins, which the
quads' timing view does not treat as endpoints, so your timer may warn that
``u_quad0/rst_n`` to ``u_quad3/rst_n`` are not valid endpoints.

Before a view is copied into the folder, the flow checks it. It checks each
GDS file for its top cell and the top's for its four merged quads, compares
the abstract's pins and supply straps with the routed layout, and reads each
SDC back in a fresh timer session that has sourced nothing, where every port
delay must equal the one that the block's own constraints set.

Revisions
---------

Revision A0 is built from the frozen RTL. It carries spare cells in both
levels for a metal-only respin.

B1
~~

Revision B1 is A0 with a metal-only change in each level. Its outline, pins,
cells and their places, and every layer below V0 equal A0's, so the abstract
and the pin map above serve both, and you swap the GDS and the timing views.
In each quad the lane FIFOs remove SKP words above 24 words of fill instead
of 32, and not in the read that releases a link. In the top ``EVENTS`` bit 8
becomes a sticky flag of a flit lock loss in L0, which a read clears.

No register names the revision, and the ``ID`` register is the same in both.
Software that needs to know can rely on ``EVENTS`` bit 8, which reads 0 at
all times on A0. The interface specification (Margay-RXA interface, Revision
B1) gives the exact behaviour.

C0
~~

Revision C0 is a full-layer stepping with B1's function and less power. You
place it as you place A0: the outline, the pins and their order, the supply
pins and straps, the clocks, the port budgets and the scan ports are A0's,
and the sign-off of each C0 level checks its ports, pins, pin order and
outline against A0's routed layout. C0's abstract (``margay_rxa.lef``)
equals A0's byte for byte, so the pin map above serves C0 too. Its cells,
wires and timing views are its own, so you take C0's GDS, netlists, SPEF,
Liberty and SDC from ``build/handoff/C0``.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 and B1
     - C0
   * - workload power of the block
     - 130.0 mW
     - 115.1 mW
   * - static IR drop in the top, worst alignment of the bumps
     - 1.23% (VSS)
     - 1.11% (VSS)
   * - static IR drop in a quad
     - 0.78%
     - 0.76%
   * - setup slack at SS, top and quad
     - +20.1 ps and +128.6 ps (A0)
     - +35.0 ps and +99.1 ps
   * - hold slack at FF, top and quad
     - +12.8 ps and +9.5 ps (A0)
     - +10.1 ps and +9.1 ps

The power and IR figures are estimates, because they count each register
file at the specification's 1.5 mW.

Software can't tell C0 from B1: the ``ID`` register and every reserved bit
are B1's, and ``EVENTS`` bit 8 is B1's sticky flag. If your firmware must know
the stepping, read the switch's own stepping identifier. The interface
specification (Margay-RXA interface, Revision C0) names the output values
that carry no information and may differ from B1's.

N0
~~

Derivative N0 is C0 for a second switch die, whose PHY row gives each x16
port 640.0 um and whose link layer leaves a strip 128.0 um high. It shares
everything that the chip sees at its ports with C0: the RTL and function, the
port names, their edges and their order, the clocks, the port budgets, the
resets, the scan ports and chains, and the supply contract. The sign-off of
each N0 level checks its ports and pin order against A0's routed layout.
What differs is the footprint and where the pins stand:

.. list-table::
   :header-rows: 1

   * - item
     - C0
     - N0
   * - outline
     - 588.8 x 130.4 um
     - 640.0 x 128.0 um
   * - lane pins, south edge
     - under their quad's columns
     - lane i's ``rx_lNN_data`` and ``rx_lNN_valid`` within x = 40i to
       40(i+1) um, each ``rxclk_qN`` within its quad's four slots
   * - quads
     - 129.36 x 50.76 um at a 139.08 um pitch
     - 150.0 x 43.74 um at a 159.984 um pitch
   * - bump array alignment with the largest drop
     - shifted 20 um in x
     - shifted 20 um in x and y with the quads' current (1.27% on VDD);
       N0 was signed off at 20 um in y, which runs without the quads'
       current had read as the worst

Take N0's abstract (``margay_rxa.lef``) for the pin positions, and its GDS,
netlists, SPEF, Liberty and SDC from ``build/handoff/N0``. The north and west
pins keep their order but not their positions, since the edges are longer.

.. list-table::
   :header-rows: 1

   * - figure
     - C0
     - N0 (release 1.2)
   * - workload power of the block
     - 115.1 mW
     - 115.7 mW (goal at most 117.0 mW)
   * - static IR drop in the top, worst alignment of the bumps
     - 1.11% (VSS)
     - 0.99% (VSS)
   * - static IR drop in a quad
     - 0.76%
     - 0.82% (VDD)
   * - setup slack at SS, top and quad
     - +35.0 ps and +99.1 ps
     - +25.8 ps and +92.2 ps
   * - hold slack at FF, top and quad
     - +10.1 ps and +9.1 ps
     - +12.2 ps and +12.4 ps

Both N0 levels are signed off in release 1.2 (README, Status). The power and
IR figures are estimates, because they count each register file at the
specification's 1.5 mW.


N1
~~

Revision N1 is N0 with the SKP removal threshold of every lane in a
configuration register, ``SKIP_CFG`` at address ``8'h0A`` (bits 5:0, read and
write, reset 24), which firmware sets for the PHY's SRIS figure. The interface
specification (Margay-RXA interface, Revision N1) gives the register, its
permitted range of 22 to 51 words and how that range follows from the lane
FIFO, the ``core_clk`` edge at which a write reaches all 16 lanes, and what
each reset does to it.

To use it, write ``SKIP_CFG`` once after ``rst_n`` and before the links come
up, with a value inside the range. A write outside 22 to 51 is malformed:
``CFG_ERRORS`` counts it and the register keeps its value, so read it back
if your firmware computes the value. A write while the links stream is
allowed, and each lane compares its fill with the new value from the edge
that the specification names. A quad's soft reset keeps the value, and
``rst_n`` sets it back to 24. Until a packet first addresses ``8'h0A``, N1's
ports equal N0's in every cycle in functional mode, so firmware written for N0
runs unchanged. Firmware that must tell N1 from N0 reads ``SKIP_CFG``: N1
answers, and N0 counts the read as malformed.

N1 was made from N0's routed layouts by ECO stages that moved no N0 cell, so
what you place is N0's: the outline (640.0 x 128.0 um), every port with its
name, edge, layer, shape, place and order, the supply pins, straps and
contract, the clocks, the port budgets, the resets and the scan ports. The
sign-off of the N1 top checks ports, pins, pin order and outline against N0's
routed top. Inside the top, each quad has six new pins,
``t2q_skip_threshold[5:0]``, on its north edge east of its last N0 pin; they
never reach the chip's edge. Take N1's GDS, netlists, SPEF, Liberty and SDC
from ``build/handoff/N1``; its abstract (``margay_rxa.lef``) has N0's pins.

.. list-table::
   :header-rows: 1

   * - figure
     - N0 (release 1.2)
     - N1 (release 1.3)
   * - workload power of the block
     - 115.7 mW
     - 115.8 mW (goal at most 117.0 mW)
   * - static IR drop in the top, worst alignment of the bumps
     - 0.99% (VSS)
     - 1.27% (VDD)
   * - static IR drop in a quad
     - 0.82% (VDD)
     - 0.82% (VDD)
   * - setup slack at SS, top and quad
     - +25.8 ps and +92.2 ps
     - +27.6 ps and +92.8 ps
   * - hold slack at FF, top and quad
     - +12.2 ps and +12.4 ps
     - +12.2 ps and +12.4 ps

The power and IR figures are estimates, because they count each register
file at the specification's 1.5 mW. The N1 top is taken at the bump
alignment that reads the largest drop with the quads' current, 20 um in x
and y, where N0 was signed off at 20 um in y.

Revision N2 is N1 with two mends in the quads and nothing else that software
or the chip can see in normal operation (Margay-RXA interface, Revision N2).
After a ``rst_n`` pulse of any width, every receive domain now runs on the
reset values of ``RX_CFG`` and ``POLARITY``, so you need not hold ``rst_n``
across a ``core_clk`` edge. A flit word that happens to match a training-set
symbol in bytes 0 and 1 is now always flit data, so it can no longer make a
lane park out of step after a flush, or be removed by the quad vote. Both
faults are in A0, B1, C0, N0 and N1 (releases 1.0 to 1.3). Firmware for N1
runs unchanged on N2, and the ``ID`` register reads the same.

N2 was made from N1's routed quad by an ECO stage that moved no N1 cell. The
top's netlist, DEF and wires are N1's, so what you place is N1's, and N1's
abstract, supply contract, port budgets and SDC stand. Take N2's GDS, with the
N2 quads merged in, its netlists, SPEF and Liberty from ``build/handoff/N2``.

.. list-table::
   :header-rows: 1

   * - figure
     - N1 (release 1.3)
     - N2 (release 1.4)
   * - workload power of the block
     - 115.8 mW
     - 116.0 mW (goal at most 117.0 mW)
   * - static IR drop in the top, worst alignment of the bumps
     - 1.27% (VDD)
     - 1.28%
   * - static IR drop in a quad
     - 0.82% (VDD)
     - 0.83%
   * - setup slack at SS, top and quad
     - +27.6 ps and +92.8 ps
     - +27.6 ps and +87.6 ps
   * - hold slack at FF, top and quad
     - +12.2 ps and +12.4 ps
     - +12.2 ps and +11.5 ps

The power and IR figures are estimates, for the same reason as N1's, at the
same bump alignment.

C1
~~

Stepping C1 is C0 with N2's two mends in the quads, for the switch die that
takes C0 (Margay-RXA interface, Revision N2 and stepping C1). After a
``rst_n`` pulse of any width every receive domain runs on the reset values
of ``RX_CFG`` and ``POLARITY``, and a flit word that matches a training-set
symbol in bytes 0 and 1 is always flit data. A quad leaves reset one or two
core cycles later after ``rst_n`` than in C0, which no bound of the interface
specification names. Firmware for C0 runs unchanged on C1, and the ``ID``
register reads the same.

C1 was made from C0's routed quad by an ECO stage that moved no C0 cell. The
top's netlist, DEF and wires are C0's, so what you place is C0's. C1's
abstract (``margay_rxa.lef``) equals C0's and A0's byte for byte, and C0's
supply contract, port budgets and SDC stand.
Take C1's GDS, with the C1 quads merged in, its netlists, SPEF and Liberty
from ``build/handoff/C1``.

.. list-table::
   :header-rows: 1

   * - figure
     - C0 (release 1.1)
     - C1 (release 1.5)
   * - workload power of the block
     - 115.1 mW
     - 115.4 mW (goal at most 117.0 mW)
   * - static IR drop in the top, worst alignment of the bumps
     - 1.11% (VSS)
     - 1.12% (VSS)
   * - static IR drop in a quad
     - 0.76%
     - 0.76%
   * - setup slack at SS, top and quad
     - +35.0 ps and +99.1 ps
     - +35.0 ps and +98.9 ps
   * - hold slack at FF, top and quad
     - +10.1 ps and +9.1 ps
     - +10.1 ps and +9.5 ps

The power and IR figures are estimates, for the same reason as C0's.
