Routed top
==========

The top was taken from synthesis through the final database, GDS and views
on the RTL of 2026-12-20, 18:55, in a build folder of its own, with the
quad's views from the routed quad of the same run. Setup is at SS and hold at
FF, with propagated clocks, on estimated wires up to global routing and on
extracted wires after it.

Global route
------------

The strip is as full as the placement records found it. Against the tracks
left after the quarter kept for detailed routing, the global route counts
about 3,100 tracks of overflow, all of them on horizontal layers along the
buffer pairs, and no gcell edge short of real tracks::

    [INFO GRT-9010] 3005 gcell edges exceed the adjusted capacity by 3078 tracks; all have free tracks.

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
