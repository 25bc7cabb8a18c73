N1 functional ECO
=================

N1 adds the SKIP_CFG register to N0 by a scripted ECO stage on each level's
routed N0 database before fillers (``build/n0/<level>/eco.odb``, and
``eco.def`` for the top). The figures below are the stages' own reports in
the release 1.3 run, which built commit 83dc84a from a clean clone
(runs/release-1.3.rst; the top's final DEF was written at 23:14 on
2026-12-22). Every figure here equals the one that ``make n1 THREADS=8`` had
reported at 20:54 on the sources and settings of commit d6a76b5. Between the
two, the top's stage gained its supply rules after reading N0's DEF, so that
new cells and fillers join VDD and VSS. The checks in the last table ran on the 19:41 build of
the same stages with the quad's new pins between N0's command pins and less
hold margin (below).

Method
------

``scripts/eco_cones.py`` compares N0's and N1's synthesized netlists input
by input, for every register, macro and block pin and every output port. A
cone of the same shape is taken as unchanged, 8,192 random values of the
registers and ports find most changes, and the z3 prover settles the rest.
Every changed input must match a pattern of ``eco_changed`` in
``flow/<level>/n1_eco.tcl``, or the generator fails. It then copies the
changed inputs' cones from N1's netlist back to registers, ports, the cut
nets (the quad's ``fill[*]``) and nets of the start that compute the same
function. Each net of the start that a cone takes is proved equal against
N0's final netlist, because some start nets carry another function than
their synthesized name after the start's repairs. The cones go into
``build/n1/<level>/n1.patch.tcl``, a generated file.

``flow/lib/function_eco.tcl`` (with ``ECO_NAME=n1``) reads the start, adds the quad's new pins, applies
the patch (new cells and nets are named ``n1_*``, new registers keep N1's
names and become SDFH flops), sweeps the N0 logic that then drives nothing,
places new registers beside their clock reference and gates at the centre
of what they connect to, and legalizes with every N0 cell locked. It
stitches each new flop into the nearest chain of its clock that has room,
buffers and repairs only the changed nets with N0's cells and all other nets
held, routes, and writes the final files as ``flow/lib/final.tcl`` does.
The top reads N0's DEF on the N1 quad's abstract. Its two non-default
rules, two special nets, the ``config`` region and its group survived.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - quad
     - top
   * - changed inputs found (registers and pins)
     - 16 (10 registers)
     - 103 (71 registers, 24 quad pins)
   * - cells added (share of N0's placed cells)
     - 102 (0.51% of 20,033)
     - 481 (0.63% of 76,762)
   * - of them registers, cone gates, repair cells
     - 6, 32, 64
     - 8, 173, 300
   * - N0 cells removed, resized, moved
     - 10, 0, 0
     - 185, 0, 0
   * - nets rerouted
     - 84
     - 512
   * - routing violations, before and after fillers
     - 0, 0
     - 0, 0
   * - stage time
     - about 7 s
     - about 30 s

Each removed cell drove only logic whose function the change replaces (the
quad's old fill comparators and one repair buffer, and the top's old command
and read multiplexers). ``reports/n1.eco.txt`` of each level lists every
cell added and removed, the scan links and the nets rerouted. The whole
``make n1`` took 2 min 25 s with both levels' views and GDS, and a second
run that ended at 19:41 wrote the same final netlists and DEF byte for byte.

New paths, setup at SS on the extracted final wires:

.. list-table::
   :header-rows: 1

   * - path
     - worst slack (ps)
   * - quad: ``t2q_skip_threshold`` to ``u_read.skip_threshold_q``
     - 157.1
   * - quad: ``u_read.skip_threshold_q`` to each lane's ``fill_high``
     - 579.8
   * - top: ``u_cfg.u_regs.skip_threshold`` to the quads' pins (quad 3)
     - 124.2
   * - top: parser registers to ``cmd_*``
     - 189.9
   * - top: ``cmd_*`` to ``u_cfg.u_regs``
     - 217.1

Level slack that the stage reports on the extracted final wires, against
the N0 start (the sign-off's figures of the release build are in
runs/release-1.3.rst):

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS SS, N0 / N1
     - hold WNS SS, N0 / N1
     - hold WNS FF, N0 / N1
   * - quad
     - 81.9 / 79.8
     - 36.6 / 37.4
     - 12.1 / 12.3
   * - top
     - 40.3 / 24.8
     - 38.2 / 37.9
     - 12.8 / 12.8

In the 19:41 build the top's worst path, ``cfg_out_ready`` to
``u_cfg.u_parser.out_data[8]``, was N0 logic. It lost 7.4 ps because the
new ready logic loads the port buffer's net, which the repair then buffered.

Clock trees from ``flow/lib/clock_report.tcl``, core_clk at SS (rx_clk of
the quad is unchanged):

.. list-table::
   :header-rows: 1

   * - level
     - registers
     - latency (ps)
     - skew (ps)
   * - quad, N0
     - 563
     - 135.3 to 149.1
     - 13.7
   * - quad, N1
     - 569
     - 136.1 to 149.8
     - 13.7
   * - top, N0
     - 10,448
     - 560.0 to 640.0
     - 79.9
   * - top, N1
     - 10,456
     - 562.6 to 642.6
     - 79.9

The quad's new flops sit on ``clknet_leaf_8_core_clk`` with
``u_read.skip_en_q``. The top's parser flops sit on
``clknet_leaf_37_clock_trunk_4_clock`` and SKIP_CFG on
``clknet_leaf_45_clock_trunk_4_clock`` with ``marker_interval``.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run signoff/rxa_quad_n1.toml --only equiv``
     - PASS, 6 of 6 items, 15 s
   * - ``signoff run signoff/margay_rxa_n1.toml --only equiv``
     - PASS, 6 of 6 items, 40 s
   * - ``make own-b1-reserve BUILD=build/n1 STEPPING=n0``
     - PASS, lanes 195.5, 210.5, 212.1 and 177.9 ps
   * - ``make own-scan-shift BUILD=build/n1 STEPPING=n0``
     - PASS, 16 quad chains and 108 top chains, longest 250

In the 20:00 build the new flops went into quad chains 13 and 14 (141 and
139 flops) and top chains 2 and 7 (241 and 245 flops).

The clock stop was seen once on a bad input. With
``N1_CLOCK_NET=g_lane_0_u_fifo_u_rclk_gate_u_icg_clock1501`` the quad stage
stopped before any edit::

    Error: n1_eco.tcl, 224 n1: clock net g_lane_0_u_fifo_u_rclk_gate_u_icg_clock1501 comes from gate
    g_lane\[0\].u_fifo.u_rclk_gate.u_icg, not from port core_clk through buffers alone

The generator's list check was seen to fail once too. The top's first list
lacked the parser's read registers::

    eco cones: FAIL u_cfg.u_parser.busy/D changed and is not listed
    eco cones: FAIL u_cfg.u_parser.cmd_read/D changed and is not listed
    eco cones: FAIL u_cfg.u_parser.in_ready/D changed and is not listed

Pins of the quad
----------------

The 19:41 build placed the six ``t2q_skip_threshold`` pins one in each gap
between N0's command pins (``t2q_read`` to ``t2q_soft_reset``), above the
read logic. Every N0 pin kept its place, and the project's pin check passed,
but the sign-off's ``frozen`` check of the quad failed its ``pin_order``
item on five N0 pins::

    fail pin_order: 5 changes: q2t_data[128] (was top edge after t2q_soft_reset,
    is top edge after t2q_skip_threshold[5]), t2q_release (was top edge after
    t2q_read, is top edge after t2q_skip_threshold[0]), ...

The check compares each pin with the one west of it on its edge, and the
``except`` entry of the new pins does not cover an N0 pin whose western
neighbour is a new pin. Any place between two N0 pins therefore fails it.
The pins now stand east of the last north pin, ``q2t_data[255]``, at 147.852
to 148.812 um, four M5 tracks apart, in the 2.3 um that the north edge
leaves free at its east end. The frozen check then passed with its one
``except`` entry (20:03), and the copy's input path kept 216.6 ps of slack.

What failed along the way
-------------------------

- The first quad patch took the start net ``_08915_`` by its synthesized
  name, but N0's repair had put that name behind an inverter pair of the
  opposite sense. Equivalence failed on all four ``fill_high`` registers.
  The generator now proves every start net that it takes.
- Random values alone missed that a read of 8'h0A is now decoded. The first
  top ECO left ``busy``, ``cmd_read``, ``in_ready`` and ``read_address``
  unchanged, and equivalence failed on 24 registers. The prover now settles
  the 5,384 inputs of the top whose cones changed shape, and it also
  rejected 13 start nets that random values had matched.
- ``repair_design`` on all changed nets of the top added 608 buffers, most
  against crosstalk over the quads. Only nets over a slew or load limit are
  buffered now, as in the routed repair stage.
- The setup repair moved 10 to 21 N0 cells by up to 0.2 um while they were
  only held from sizing. N0 cells now stay locked through the whole repair.
- The stage's first scan trace followed functional buffers and counted top
  chain 3 as 138 flops. It took 6 new flops to 255, which the scan check
  failed. The trace now follows every repeater to the chain's one scan input.

- The first release run's sign-off of the N1 quad found the path from the
  new pin ``t2q_skip_threshold[2]`` to its copy register 0.27 ps short of
  hold at FF. The stage repairs hold on global-route estimates, which read
  that path about 13 ps better than the extracted wires, and with 15 ps of
  margin the repair stopped at an N0 endpoint that it may not touch. With
  40 ps of margin on the new nets the quad's slack check passed (hold
  +12.3 ps at FF) and the stage added 12 more hold cells.

Open
----

N0's ``config`` group holds only spares, the reset synchronizer and the
events tie, because the scan swap made the configuration registers anew
outside it. They stand at x 130 to 225 um, so SKIP_CFG stands there beside
``marker_interval`` rather than in the region at the west end. The full
sign-off of N1, its flat timing and the routing of the new nets against the
deck's DRC were not run here.
