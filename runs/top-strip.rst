Top strip and flit buffer
=========================

The first global route of the top overflowed by 23,002 tracks, and 10.1% of
the die was above what detailed routing can fill. Almost all of it was
horizontal (M2, M4 and M6), in the 21 um band between the quads and the
buffer macros and under the middle of the buffer::

    M4   1016270   409100   40.26%   3 / 0 / 7947
    M6    671468   301199   44.86%   3 / 0 / 9910
    Tightest area (283.9, 87.8) (286.1, 90.1) um: 123% of what detailed routing can fill

Macro j of the buffer holds row bytes 8j to 8j+7. At x16 that is chunk j/2
(byte j/2 of every lane) of quads 0 and 1 for even j, and of quads 2 and 3
for odd j. With the macros in index order every pair needed words from both
ends of the strip, and with the quad word leaving each quad in lane order a
32-bit chunk left from four places 30 um apart. Three changes followed:

- The even macros stand in the west half and the odd ones in the east half,
  each in chunk order.
- Each quad puts ``q2t_data`` on its north edge in bit order, so a chunk
  leaves together.
- The ``flit_data`` bytes stand at the mean position of the two macros that
  hold their sources in beat 0 and beat 1, which shortens the codeword
  permutation above the buffer.

That cut the overflow to 4,248 tracks, but the centre still took every
crossing. Spreading the pairs with 30 um pin channels instead of 10 um took
it to 2,055. Moving the buffer up, or making the die taller, gained less, and
moving it up with 10 um channels made the band above the buffer overflow.

.. list-table::
   :header-rows: 1

   * - run
     - buffer
     - die (um)
     - overflow (tracks)
     - die over 100%
     - core_clk WNS placed (ps)
     - core_clk WNS routed (ps)
   * - first
     - index order, 10 um channels
     - 558.2 x 125
     - 23,002
     - 10.1%
     - +19.3
     - -146.6
   * - reordered
     - halves, 10 um channels
     - 558.2 x 125
     - 4,248
     - 6.4%
     - -150.5
     - -354.0
   * - spread
     - halves, 30 um channels
     - 558.2 x 125
     - 2,055
     - 2.7%
     - +23.3
     - -197.5
   * - raised, narrow
     - halves, 10 um channels, 12 um below the north edge
     - 558.2 x 125
     - 11,047
     - 9.1%
     - -83.0
     - -287.0
   * - raised
     - halves, 30 um channels, 25 um above the quads
     - 558.2 x 125
     - 1,693
     - 2.5%
     - -55.8
     - -156.4
   * - taller
     - halves, 30 um channels
     - 558.2 x 133
     - 1,662
     - 2.0%
     - -28.2
     - -146.8

Eight more microns of strip removed only a fifth of the overflow, so the
height stays at 125 um and the buffer is spread with 30 um channels. The
placed slack of these runs moves by about 50 ps from run to run with small
changes, so only the overflow ranks them. The reordered run also shows a
write path of 150 ps over into macro 0, whose selection logic the placer
pulled 230 um east toward its other inputs.

Two pin decisions came from the placed paths. Spreading ``flit_data`` over
the whole buffer (404 um) made ``flit_ready``, which selects every output
register in its cycle, miss by 164 ps, so the stream is kept at a 0.24 um
pitch over 246 um with its handshake at its centre. The lane status goes to
the north edge above its quad, which turned the status outputs from -62.9 ps
to met.

When the quads shrank to 122.16 um, a 526.8 um die with 8 um channels
overflowed by 3,196 tracks, and a 560.8 um die with 10 um channels and 20 um
at each end by 643. With ``HUNT_OFFSETS`` at 64 the quads are 129.36 um
wide, and 9.72 um channels with 20 um at each end make the die 588.8 um
(4.7 to 1). The configuration registers and the core reset synchronizer are
held in a 60 um region at the west end of the strip, next to their pins,
which took ``rst_n`` to ``cfg_out_valid`` from -52.7 ps to met.

The overflow that remained (3,329 tracks) stood in one column at the first
east pair, where the wires between the two halves cross the buffer band on
M6 alone. Doubling the middle channel to 60 um cut it to 453 tracks
(``top-groute.rst`` has the figures of the last run). A routability-driven placement had cut the same
overflow only to 2,323 tracks, and lost 376 ps on ``core_clk``.

Not checked: detailed routing, so the overflow figures are the only
evidence that the strip routes. The macro pins on M4 face each channel from
both sides.
