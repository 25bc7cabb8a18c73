Routed top
==========

The top was taken from synthesis through the final database, GDS and views
on the RTL of 2026-12-20, 18:55, in a build folder of its own, with the
quad's views from the routed quad of the same run. Setup is at SS and hold at
FF, with propagated clocks, on estimated wires up to global routing and on
extracted wires after it.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS at FF (ps)
     - overflow (tracks)
     - router markers
     - area (um2)
   * - clock tree and repair
     - +12.6
     - -66.5
     -
     -
     - 38,891
   * - global route and repair
     - +5.4
     - -66.3
     - 3,266
     -
     - 39,142
   * - detailed route
     - +40.9
     - -66.4
     -
     - 0
     - 39,142
   * - routed repair (ECO) and final
     - +40.9
     - -66.4
     -
     - 0
     - 39,142

These are the figures of the last run, at 21:36. Area counts the quads whole
(6,566 um2 each) and the sixteen flit buffer macros. The stages after
placement took 9.5 to 11 minutes, of which the clock tree, the global route
and the detailed route took about 1.7 minutes each and the GDS 2.5. No pin
breaks a slew or load limit after routing. In the run of 20:20, setup after
the tree failed on the scan inputs, which run from the west pins to chain
heads across the strip (-198.0 ps), on ``rst_n`` to quad 3 (-126.3 ps) and
on the reset synchronizer to ``flit_valid`` (-131.2 ps), and the repair on
the global routes met them.

Every hold miss is a lane input at a quad's pin::

    Startpoint: rx_l01_data[56] (input port clocked by rxclk_q0)
    Endpoint: u_quad0 (rising edge-triggered flip-flop clocked by rxclk_q0)
                 7.5    0.1    1.3 v u_quad0/rx_l1_data[56] (rxa_quad)
                       53.4   67.3   library hold time
                             -65.9   slack (VIOLATED)

The top has no register on the receive clocks, so the constraints count
the lane inputs from the clock pins, while the quad's view holds its own
clock insertion (74 ps at FF) in the hold arc of each lane pin. Inside the
quad the same inputs count from the registers' mean arrival and meet hold.
Each lane port stands under its quad pin with no row between them, so the
stages keep repair buffers off these nets, and the fix belongs to the top's
constraints.

Global route
------------

The strip is as full as the placement records found it. Against the tracks
left after the quarter kept for detailed routing, the global route counts
3,000 to 3,300 tracks of overflow, all of them on horizontal layers along the
buffer pairs, and no gcell edge short of real tracks (3,078 tracks over the
adjusted capacity on 3,005 gcell edges, each with free tracks left).

Detailed routing finished these routes with no marker in about a minute, so
the strip's 125 um hold its wires. The overflow count is therefore no bar to
detailed routing here, and it is recorded rather than cleared.

Three changes to the stages came from the top:

- ``repair_design`` on global routes took the detours of the full strip for
  long wires and added 38,075 buffers, after which 1,824 gcell edges were
  short of tracks. The global route stage now repairs timing only, since
  slew and load were repaired after the tree.
- An incremental global route around the setup repair ran for over eight
  minutes without an end. The stage now repairs in at most four rounds and
  routes again from scratch (about 40 s).
- In the routed repair (ECO), ``repair_design`` answered three pins over the
  slew limit with 3,355 buffers against crosstalk, the setup repair that
  followed changed 60 cells, and the router was left with 22,986 markers.
  The stage now sizes up the drivers of nets over a limit and nothing else,
  repairs setup only where it fails, and the top keeps no hold margin there.
  The same top then went through the stage in 32 s with one cell sized up
  and no marker.
- Three markers at one configuration register's pin stayed after routing in
  one run, and routing the marked net again from scratch left them in place
  three times over. The ECO stage now routes every net within 2 um of a
  marker from scratch, up to three times, while no more than 50 markers are
  left. No later run left a marker, so this step has not been seen at work.

Scan enable and test mode
-------------------------

The first extraction of the routed top showed 106 pins over the slew limit,
every one a scan enable or a quad's ``scan_mode`` pin::

    spare_1_core_clk/SE                   320.00 5066.55 -4746.55 (VIOLATED)
    u_flit_path.u_buffer.g_macro[15].u_write_gate.u_icg/SE  320.00 4897.06 -4577.06 (VIOLATED)
    u_quad3/scan_mode                     319.88  378.41  -58.53 (VIOLATED)

Case analysis holds both ports constant, and the repair passes constant nets
by. The 32 clock gates of the flit buffer and the spare flops sat on the
``scan_en`` port's own net across the whole strip. The spare stage now hangs
every such scan enable on the branch of the nearest chained flop, and the
clock tree stage lifts the case analysis of ``scan_en`` and ``scan_mode``
while it repairs slew and load.

Spares and chains
-----------------

The top has 73 spare groups on a 25.5 x 24.5 um grid over its rows, 228.5 um2
in all, and every point of the rows lies within 17.7 um of a group. The
first spare stage joined a spare flop to its neighbour's scan output net,
and where a repair buffer stood between that neighbour and the next scan
input, the spare hung on a dead branch (19 of 73 at the top, 1 in the quad).
The stage now traces every chain from its scan input, through the buffers
and inverters of placement's repair, puts each spare just ahead of the next
scan input, and skips chains that have no room left. The longest chain of
the top then holds 248 flops, and a trace of the final netlists finds all
10,310 scan flops of the top and 3,017 of the quad on their chains.

Sign-off
--------

Sign-off took slack, electrical, clocks, placement, routing, antenna, grid
and macros on the routed top of 20:24, with the quad's views from the routed
quad. Clocks, placement, routing, antenna, grid and macros passed every
item, the clocks check after 57 minutes and routing after 65. Slack passed setup in functional mode at
every corner and failed in two ways::

    fail hold/func/FF: -0.066089 ns (at least 0), rx_l03_data[8] to u_quad0/rx_l3_data[8]; 1040 of 23003 endpoints miss
    fail output_setup/shift/SS: -0.093522 ns (at least 0), rst_n to flit_valid; 1 of 1257 endpoints miss
    fail setup/shift/SS: -0.04134 ns (at least 0), rst_n to u_flit_path.g_stage[3]...g_spill.from_spill$_DFF_P_/D; 12 of 23007 endpoints miss

The hold misses are the lane inputs above. The shift misses run from
``rst_n`` through the test multiplexers that put it in place of the reset
synchronizers, which the flow's functional constraints held off by case
analysis, so no repair saw them. The stages now lift the case analysis of
``scan_mode`` in their sessions. On the top of 21:10, slack and electrical
ran again, and setup passed in both modes at every corner, with 18.6 ps left
at SS. Only the lane inputs still fail, in hold and in the port buffers::

    fail hold/func/FF: -0.065744 ns (at least 0), rx_l00_data[47] to u_quad0/rx_l0_data[47]; 1040 of 23003 endpoints miss
    figures: period_ns=1 setup_slack_ns=0.018565 hold_slack_ns=-0.090091

Electrical failed one item in both runs::

    fail port_buffers: 1040 ports meet logic with no buffer or pad between: rx_l00_data[0], ...

The lane ports go straight into the quads' pins, and the quads stand on the
core's south edge, so no row is left for a buffer between them. The top's
floorplan needs a band of rows under the quads for these buffers.

Not run at the top: DRC, LVS, power, IR drop, the function and logic groups
and the project's own scripts. The top was timed through the quad's views,
not flat.
