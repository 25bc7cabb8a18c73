Runs
====

Each row is a run of the flow that decided something, on 2026-12-20 and,
from 00:01 on, on 2026-12-21, with the RTL of that hour. The C0 rows, from
18:59 on 2026-12-21, run C0's RTL of that hour. The runs up to 17:31 have ``HUNT_OFFSETS`` at 16, and
those of 17:52 and later at 64. Up to global placement, timing is at the
slow corner on estimated parasitics, with ideal clocks, so hold is before
any repair. From the clock tree on, WNS and TNS are setup at SS and hold is
at FF, with propagated clocks, on extracted wires once the design is
routed, and DRC counts the router's markers. WNS and TNS are in ps, area in
um2 (cells, taps and macros, the quads included at the top).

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
   * - 18:50
     - quad
     - clock tree
     - 129.36 x 50.76
     - +108.3
     - 0
     - +14.7
     -
     -
     - 3,377
     - ``clock-tree.rst``
   * - 18:50
     - quad
     - final, GDS and views
     - 129.36 x 50.76
     - +142.3
     - 0
     - +8.7
     - 0
     - 0
     - 3,392
     - ``quad-route.rst``
   * - 19:12
     - top
     - global route, stopped
     - 588.8 x 125
     - -133.7
     - -3,623.8
     - -61.4
     - 3,258
     -
     - 38,854
     - ``top-route.rst``
   * - 20:05
     - top
     - routed repair, stopped
     - 588.8 x 125
     - +26.8
     - 0
     - -66.1
     -
     - 22,986
     - 39,198
     - ``top-route.rst``
   * - 20:17
     - quad
     - clock tree
     - 129.36 x 50.76
     - +78.7
     - 0
     - +15.0
     -
     -
     - 3,376
     - ``quad-route.rst``
   * - 20:17
     - quad
     - global route
     - 129.36 x 50.76
     - +88.4
     - 0
     - +13.0
     - 0
     -
     - 3,383
     - ``quad-route.rst``
   * - 20:17
     - quad
     - final, GDS and views
     - 129.36 x 50.76
     - +103.7
     - 0
     - +13.2
     - 0
     - 0
     - 3,385
     - ``quad-route.rst``
   * - 20:20
     - top
     - clock tree
     - 588.8 x 125
     - -198.0
     - -1,428.2
     - -66.3
     -
     -
     - 38,907
     - ``clock-tree.rst``
   * - 20:21
     - top
     - global route
     - 588.8 x 125
     - +15.7
     - 0
     - -66.1
     - 3,078
     -
     - 39,198
     - ``top-route.rst``
   * - 20:24
     - top
     - final, GDS and views
     - 588.8 x 125
     - +26.8
     - 0
     - -66.1
     - 3,078
     - 0
     - 39,198
     - ``top-route.rst``
   * - 21:29
     - quad
     - final, GDS and views
     - 129.36 x 50.76
     - +104.2
     - 0
     - +13.3
     - 0
     - 0
     - 3,397
     - ``quad-route.rst``
   * - 21:36
     - top
     - final, GDS and views
     - 588.8 x 125
     - +40.9
     - 0
     - -66.4
     - 3,266
     - 0
     - 39,142
     - ``top-route.rst``
   * - 22:05
     - top
     - global placement
     - 588.8 x 130.4
     - -327.9
     - -500.3
     -
     -
     -
     -
     - ``lane-band.rst``
   * - 22:14
     - top
     - global placement
     - 588.8 x 130.4
     - +74.6
     - 0
     -
     -
     -
     -
     - ``lane-band.rst``
   * - 22:21
     - top
     - final, GDS and views
     - 588.8 x 130.4
     - +9.5
     - 0
     - +10.8
     - 2,401
     - 0
     - 39,500
     - ``lane-band.rst``
   * - 00:01
     - quad
     - global placement
     - 129.36 x 50.76
     - +101.5
     - 0
     -
     -
     -
     -
     - release run
   * - 00:02
     - quad
     - final, GDS and views
     - 129.36 x 50.76
     - +106.9
     - 0
     - +14.3
     - 0
     - 0
     - 3,409
     - release run, ``own-checks.rst``
   * - 00:03
     - top
     - global placement
     - 588.8 x 130.4
     - +102.8
     - 0
     -
     -
     -
     -
     - release run
   * - 00:05
     - top
     - clock tree
     - 588.8 x 130.4
     - -13.1
     - -51.7
     - +14.4
     -
     -
     - 39,205
     - release run
   * - 00:06
     - top
     - global route
     - 588.8 x 130.4
     - -7.6
     - -51.3
     - +11.1
     - 2,411
     -
     - 39,549
     - release run
   * - 00:09
     - top
     - final, GDS and views
     - 588.8 x 130.4
     - +9.4
     - 0
     - +12.1
     - 2,411
     - 0
     - 39,550
     - release run, ``own-checks.rst``
   * - 04:01
     - top
     - final, 2.0 um M8 and M9 at 6.0 um
     - 588.8 x 130.4
     - +27.8
     - 0
     - +12.7
     - 2,346
     - 0
     - 39,486
     - ``supply-grid.rst``
   * - 04:33
     - quad
     - B1 ECO (change 1)
     - 129.36 x 50.76
     - +106.9
     - 0
     - +10.9
     -
     - 0
     - 3,412
     - ``b1-eco.rst``
   * - 04:47
     - top
     - B1 ECO (change 2)
     - 588.8 x 130.4
     - +27.8
     - 0
     - +12.7
     -
     - 0
     - 39,486
     - ``b1-eco.rst``
   * - 05:04
     - top
     - final, M7 at 6.4 um over the quads
     - 588.8 x 130.4
     - +25.9
     - 0
     - +13.0
     - 2,460
     - 0
     - 39,489
     - ``supply-grid.rst``
   * - 05:38
     - quad
     - final, GDS and views
     - 129.36 x 50.76
     - +106.9
     - 0
     - +10.8
     -
     - 0
     - 3,412
     - release run
   * - 05:45
     - top
     - global route
     - 588.8 x 130.4
     - -8.2
     - -8.2
     - +9.1
     - 2,460
     -
     - 39,486
     - release run
   * - 05:49
     - top
     - final, GDS and views
     - 588.8 x 130.4
     - +25.9
     - 0
     - +13.0
     - 2,460
     - 0
     - 39,489
     - release run, ``supply-grid.rst``, ``own-checks.rst``
   * - 10:02
     - quad
     - final, GDS and views
     - 129.36 x 50.76
     - +106.9
     - 0
     - +10.8
     -
     - 0
     - 3,412
     - ``release-1.0.rst``
   * - 10:02
     - quad
     - B1 ECO (change 1)
     - 129.36 x 50.76
     - +106.9
     - 0
     - +10.9
     -
     - 0
     - 3,412
     - ``release-1.0.rst``, ``b1-eco.rst``
   * - 10:06
     - top
     - global route
     - 588.8 x 130.4
     - -8.2
     - -8.2
     - +9.1
     - 2,460
     -
     - 39,486
     - ``release-1.0.rst``
   * - 10:09
     - top
     - final, GDS and views
     - 588.8 x 130.4
     - +25.9
     - 0
     - +13.0
     - 2,460
     - 0
     - 39,489
     - ``release-1.0.rst``, ``own-checks.rst``
   * - 10:10
     - top
     - B1 ECO (change 2)
     - 588.8 x 130.4
     - +25.8
     - 0
     - +13.0
     -
     - 0
     - 39,489
     - ``release-1.0.rst``, ``b1-eco.rst``
   * - 18:59
     - top
     - global placement, C0 first gates
     - 588.8 x 130.4
     - +71.6
     - 0
     - -8.1
     -
     -
     -
     - ``power-recovery.rst``
   * - 19:14
     - top
     - global placement, three placement settings
     - 588.8 x 130.4
     - -392.3 to +79.0
     -
     -
     -
     -
     -
     - ``power-recovery.rst``
   * - 19:19
     - quad
     - global placement, hunter gates
     - 129.36 x 50.76
     - +112.1
     - 0
     -
     -
     -
     -
     - ``power-recovery.rst``
   * - 19:27
     - top
     - clock tree, gated trees with the register tree
     - 588.8 x 130.4
     - -31.7
     - -427.2
     - -117.5
     -
     -
     -
     - ``power-recovery.rst``
   * - 19:33
     - top
     - global placement, crossbar feed gates
     - 588.8 x 130.4
     - -743.4
     - -139,207.0
     -
     -
     -
     -
     - ``power-recovery.rst``
   * - 19:34
     - quad
     - clock tree, three tree and sizing settings
     - 129.36 x 50.76
     - +71.0 to +91.6
     - 0
     - +14.9 to +15.0
     -
     -
     -
     - ``power-recovery.rst``
   * - 19:47
     - top
     - clock tree, gated trees first
     - 588.8 x 130.4
     - +8.7
     - 0
     - +14.0
     -
     -
     -
     - ``power-recovery.rst``
   * - 19:47
     - top
     - clock tree, one gate each for R0 and R1
     - 588.8 x 130.4
     - +0.1
     - 0
     - +13.2
     -
     -
     -
     - ``power-recovery.rst``
   * - 19:49
     - quad
     - final, C0
     - 129.36 x 50.76
     - +98.3
     - 0
     - +9.1
     -
     - 0
     - 3,421
     - ``release-1.1.rst``
   * - 20:34
     - top
     - final, C0 with the spares sized for its growth
     - 588.8 x 130.4
     - +34.7
     - 0
     - +10.5
     -
     - 0
     - 39,442
     - ``release-1.1.rst``

   * - 00:22
     - top
     - global placement, N0 quads at a 160 um pitch
     - 640.0 x 128.0
     - +39.9
     - 0
     - -8.1
     - 277
     -
     -
     - ``n0-floorplan.rst``
   * - 00:42
     - quad
     - final, N0
     - 150.0 x 43.74
     - +79.6
     - 0
     - +7.7
     -
     - 0
     - 3,434
     - ``n0-floorplan.rst``
   * - 00:42
     - top
     - final, N0 quads at a 159.984 um pitch
     - 640.0 x 128.0
     - +27.8
     - 0
     - +12.4
     -
     - 0
     - 39,629
     - ``n0-floorplan.rst``
   * - 01:02
     - top
     - final, N0 with the upper clock nets on M6 and M7, and port buffers
     - 640.0 x 128.0
     - +27.8
     - 0
     - +11.2
     -
     - 0
     - 39,638
     - ``n0-floorplan.rst``
   * - 01:10
     - top
     - final, N0 balanced after the global route's repairs
     - 640.0 x 128.0
     - +27.4
     - 0
     - +11.3
     -
     - 0
     - 39,708
     - ``n0-floorplan.rst``
   * - 01:17
     - quad
     - final, N0 (working build)
     - 150.0 x 43.74
     - +79.2
     - 0
     - +10.3
     -
     - 0
     - 3,436
     - ``n0-floorplan.rst``
   * - 02:32
     - top
     - final, N0 with rows in the channels (working build)
     - 640.0 x 128.0
     - +36.7
     - 0
     - +11.7
     -
     - 0
     - 39,772
     - ``n0-floorplan.rst``
   * - 03:24
     - top
     - final, N0 with spare groups in the channels (working build, release 1.2)
     - 640.0 x 128.0
     - +7.3
     - 0
     - +11.8
     -
     - 0
     - 39,823
     - ``release-1.2.rst``
   * - 04:36
     - top
     - final, N0 with ``rst_n`` delayed into the flit synchronizer (ea1a723)
     - 640.0 x 128.0
     - +17.1
     - 0
     - +11.8
     -
     - 0
     - 39,759
     - ``n0-floorplan.rst``
   * - 05:02
     - top
     - final, N0 with a repeater on each half of the quads' branch (da7ea79)
     - 640.0 x 128.0
     - +36.2
     - 0
     - +11.0
     -
     - 0
     - 39,742
     - ``n0-floorplan.rst``
   * - 10:36
     - quad
     - final, N0 with 70 ps clock edges at the registers (release 1.2, 0ed7c78)
     - 150.0 x 43.74
     - +81.9
     - 0
     - +12.1
     -
     - 0
     - 3,410
     - ``release-1.2.rst``
   * - 10:40
     - top
     - final, N0 with setup repair on the fewest cells (release 1.2, 0ed7c78)
     - 640.0 x 128.0
     - +40.3
     - 0
     - +12.8
     -
     - 0
     - 39,718
     - ``release-1.2.rst``
   * - 20:00
     - quad
     - N1 ECO on N0's routed quad, new pins east of the north edge's last pin
       (first release 1.3 run, b42d893)
     - 150.0 x 43.74
     - +79.8
     - 0
     - -0.3
     -
     - 0
     -
     - ``n1-eco.rst``
   * - 20:54
     - quad
     - N1 ECO, hold repaired with 40 ps of margin (d6a76b5)
     - 150.0 x 43.74
     - +79.8
     - 0
     - +12.3
     -
     - 0
     - 3,421
     - ``n1-eco.rst``, ``release-1.3.rst``
   * - 20:56
     - top
     - N1 ECO on N0's routed top, on the N1 quad's views (d6a76b5)
     - 640.0 x 128.0
     - +24.8
     - 0
     - +12.8
     -
     - 0
     - 39,751
     - ``n1-eco.rst``, ``release-1.3.rst``
   * - 09:20 (12-23)
     - quad
     - N2 ECO on N1's routed quad, first mend of the boundary tag
     - 150.0 x 43.74
     - +79.4
     - 0
     - +12.3
     -
     - 0
     - 3,445
     - ``n2-eco.rst``, ``n2-faults.rst``
   * - 09:57 (12-23)
     - quad
     - N2 ECO on N1's routed quad, as committed
     - 150.0 x 43.74
     - +79.4
     - 0
     - +12.3
     -
     - 0
     - 3,446
     - ``n2-eco.rst``
   * - 18:33 (12-25)
     - quad
     - C1 ECO on C0's routed quad (dc16e4b)
     - 129.36 x 50.76
     - +98.2
     - 0
     - +8.7
     -
     - 0
     - 3,443
     - ``c1-eco.rst``

Up to 21:36 the top's WNS includes the quads' ``rst_n`` pins, whose bound the
quad's timing view misstates (``placement.rst``), and from the clock tree on
its hold is that of the lane inputs at the quads' pins (``top-route.rst``).
From 22:05 the quads stand on the lane band (``lane-band.rst``). The rows
from 00:01 to 00:09 on 2026-12-21 are the release run of commit 71b2e33, which
signed off the quad and failed the top's IR and electrical checks. A first
release run of commit 65d64e9 at 23:31 was stopped during the quad's
sign-off, when flat timing of the same layout failed (``own-checks.rst``).
The rows from 04:01 to 05:04 are trials of the new supply grid and of the B1
ECO on rebuilt databases, and the rows from 05:38 are the release run of
commit 3ced7f0, ``make signoff`` on a clean clone beside the project's
folder, which signed off both levels. The rows from 10:02 are the release
1.0 run of commit 7c162ee, which built and signed off A0 and B1 of both
levels (``release-1.0.rst``); its A0 rows equal those of 3ced7f0. The second
release 1.0 run, at commits 9ae2cb0 and dcfe38d from 13:44, built the same
stages again and records no rows here; each of its sign-off runs found its
figures equal to those of runs/signoff.csv. Overflow counts tracks
over the capacity that the flow's global route keeps after its 25% reserve;
every such edge had free tracks.

The rows from 00:22 on 2026-12-22 are N0's, on C0's RTL: the floorplan and
clock runs of ``n0-floorplan.rst``, whose overflow is that of the flow's
global route of the placed top against the reduced capacity, and the final
databases of the working build at commits 58023b6, c7a0d25 (which the
first release 1.2 run built again byte for byte), ea1a723 and da7ea79. The
rows of 10:36 and 10:40 are the flow's final reports of the second release
1.2 run, of commit 0ed7c78 on a clean clone; the power trials between them
and da7ea79 are in ``n0-floorplan.rst`` (Power after release 1.2).

The rows from 20:00 on 2026-12-22 are N1's ECO stages on N0's routed
databases before fillers. Their WNS and hold are the stage's own report on
the extracted final wires; the hold of 20:00 is the sign-off's, which the
stage had read as +0.4 ps. The area of the 20:00 build was not kept. The
release 1.3 run of commit 83dc84a, on a clean clone, ran the same stages at
23:13 and 23:14 and reported the same WNS and hold at both levels
(``release-1.3.rst``), where the top's new cells and fillers now join the
supply nets. ``rxa_quad_n1-route.png`` and ``margay_rxa_n1-routed.png`` are
drawn by ``make n1-pictures`` from the final DEF; drawn again from a build
whose final netlists and DEF equal the release 1.3 run's, they are the same
files byte for byte.

The rows marked 12-23 are N2's ECO stage on N1's routed quad without its
fillers, with the stage's own figures on the extracted final wires. The first
built a mend of the boundary tag alone, which a probe then showed to let wrong
flits out (``n2-faults.rst``). N2's top is N1's routed top. ``rxa_quad_n2-route.png``
is drawn by ``make n2-pictures`` from the final DEF of the 09:57 build.

The row marked 12-25 is C1's ECO stage on C0's routed quad without its
fillers, with the stage's own figures on the extracted final wires. C1's top
is C0's routed top. ``rxa_quad_c1-route.png`` is drawn by ``make
c1-pictures`` from the final DEF of that build.

The rows from 18:59 on 2026-12-21 are C0's: the trials of its power ideas
(``power-recovery.rst``, where each idea's power stands beside its timing)
and the final databases of the project's working build, which the release
1.1 run of commit 8a65e0d (20:36 to 21:07) built again byte for byte
(``release-1.1.rst``). Their DRC column counts the router's markers.

The pictures are drawn from the DEF files of a release run by the scripts
that ``make pictures`` runs, and copied here. ``margay_rxa-routed.png`` comes
from the release run of commit 3ced7f0, and drawn again from the release 1.0
run's database after the routed repair it is the same file byte for byte; the others from that of commit
71b2e33, before the supply grid changed: ``rxa_quad-place.png`` and
``rxa_quad-route.png`` (the quad placed and routed), ``margay_rxa-place.png``
and ``margay_rxa-routed.png`` (the top's cell density after placement and
after the routed repair, with the lane band under the quads) and
``margay_rxa-congestion.png`` (the overflow of the top's last global route
against the reduced capacity, yellow to red for one to six tracks over).
``margay_rxa_c0-routed.png`` and ``rxa_quad_c0-route.png`` are drawn the same
way from C0's routed databases of the working build: the top's density from
the DEF of the routed repair, before fill, and the quad from its final DEF.
``margay_rxa_n0-routed.png`` and ``rxa_quad_n0-route.png`` are drawn the same
way from N0's routed databases of a clean build of commit 742523b, whose N0
final netlists and DEF equal those of the release 1.2 run of commit 0ed7c78
byte for byte.
