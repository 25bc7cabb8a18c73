Runs
====

Each row is a run of the flow that decided something, on 2026-12-20, with
the RTL of that hour. The runs up to 17:31 have ``HUNT_OFFSETS`` at 16, and
those of 17:52 at 64. Timing is at the slow corner on estimated parasitics,
with ideal clocks, so hold is before any repair. WNS and TNS are in ps, area
in um2 (cells, taps and macros, the quads included at the top). No run has
reached detailed routing, so no DRC count exists yet.

.. list-table::
   :header-rows: 1

   * - time
     - level
     - stage reached
     - outline (um)
     - WNS
     - TNS
     - hold
     - overflow (tracks)
     - DRC
     - area
     - record
   * - 16:14
     - quad
     - global placement
     - 130.0 x 50.76
     - +88.9
     - 0
     - -8.7
     -
     -
     - 2,979
     - ``synthesis-first.rst``
   * - 16:20
     - top
     - global placement
     - 558.2 x 125
     - -445.8
     - -3,896.2
     - -9.4
     -
     -
     - 38,560
     - ``top-strip.rst``
   * - 16:25
     - top
     - global route
     - 558.2 x 125
     - -346.4
     - -7,904.0
     - -9.5
     - 23,002
     -
     - 38,447
     - ``top-strip.rst``
   * - 16:28
     - top
     - global route
     - 558.2 x 125
     - -904.8
     - -58,451.8
     - -9.5
     - 4,248
     -
     - 38,395
     - ``top-strip.rst``
   * - 16:31
     - top
     - global route
     - 558.2 x 125
     - -423.0
     - -9,269.1
     - -9.5
     - 2,055
     -
     - 38,303
     - ``top-strip.rst``
   * - 16:46
     - quad
     - global placement
     - 130.0 x 50.76
     - +20.7
     - 0
     - -8.7
     -
     -
     - 3,032
     - ``weak-cells.rst``
   * - 16:52
     - quad
     - global placement
     - 130.0 x 50.76
     - +84.6
     - 0
     - -8.7
     -
     -
     - 2,838
     - ``weak-cells.rst``
   * - 17:15
     - top
     - global route
     - 553.6 x 125
     - -217.0
     - -4,112.0
     - -9.5
     - 3,329
     -
     - 35,122
     - ``top-strip.rst``
   * - 17:31
     - quad
     - global placement
     - 115.56 x 50.76
     - +62.4
     - 0
     - -8.7
     -
     -
     - 2,843
     - ``placement.rst``
   * - 17:31
     - top
     - global route
     - 553.6 x 125
     - -236.6
     - -4,833.7
     - -9.5
     - 453
     -
     - 35,141
     - ``placement.rst``, ``top-groute.rst``
   * - 17:52
     - quad
     - global placement
     - 129.36 x 50.76
     - +126.9
     - 0
     - -8.7
     -
     -
     - 3,230
     - ``placement.rst``
   * - 17:52
     - top
     - global route
     - 588.8 x 125
     - -209.9
     - -7,841.2
     - -9.4
     - 1,073
     -
     - 38,044
     - ``placement.rst``, ``top-groute.rst``
   * - 18:19
     - quad
     - global placement
     - 129.36 x 50.76
     - +132.4
     - 0
     - -8.7
     -
     -
     - 3,231
     - ``timing-rtl.rst``
   * - 18:19
     - top
     - global route
     - 588.8 x 125
     - -388.3
     - -4,616.8
     - -9.4
     - 342
     -
     - 38,470
     - ``timing-rtl.rst``
   * - 18:28
     - top
     - global route
     - 588.8 x 125
     - -218.7
     - -2,301.5
     - -9.4
     - 135
     -
     - 38,476
     - ``timing-rtl.rst``

The top's WNS includes the quads' ``rst_n`` pins, whose bound the quad's
timing view misstates (``placement.rst``). The pictures are drawn by
``make pictures`` from the last run and copied here:
``rxa_quad-place.png`` (the quad's placement), ``margay_rxa-place.png`` (the
top's cell density) and ``margay_rxa-congestion.png`` (the top's global-route
overflow, yellow to red for one to six tracks over).
