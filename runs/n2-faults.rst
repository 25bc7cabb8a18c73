N2 fault runs: a short rst_n and a two-byte training-set match
==============================================================

Two faults were found in the RTL of every revision from A0 to N1, release
1.3 included. N2 mends both in the quad (``eco/n2-rtl.patch``), and
``eco/n2-bench.patch`` adds one bench run for the first and three for the
second to copies of the bench. ``make n2-faults`` (``tests/n2/run_faults.sh``)
builds the patched bench on N1's RTL and on N2's and runs each new run on
both. The runs below were made on 2026-12-23 with the patches as committed.

A short rst_n keeps the old receive settings
--------------------------------------------

The interface specification lets ``rst_n`` fall and rise at any time, and
``RX_CFG`` and ``POLARITY`` reach a receive domain as it leaves reset. In
A0 to N1, ``rxa_quad_settings`` loads its core bundle on every ``core_clk``
edge while the quad's core reset is low, and the top's registers take their
reset values on E1, the first core edge after ``rst_n`` falls, so the bundle
holds the reset values only from E2. The receive synchronizer took
``rst_n & ~soft_reset`` alone and released its domain two receive edges after
``rst_n`` rose. A pulse that holds no core edge, with a receive edge between
its rise and E1, released the domain before E2, and the receive copy kept the
bundle from before the pulse until the next soft reset of its quad.

The mend gives the receive synchronizer the quad's core reset as a third
term, so the receive domain leaves reset only after the core side. The read
pointer and the overflow acknowledge, the other core registers that a
receive domain reads, were judged the same way and are covered by it.

``short_reset`` forces every lane to the wrong polarity under ``SOFT_RESET``,
checks that no lane locks, and then drops ``rst_n`` 5 ps after a core edge
for 33 ps. It does this three times, with the receive edges 117, 844 and a
random number of ps after the core edges, which the bench measures. After
each pulse every register must read its reset value within 8 cycles, and
after ``LINK_CFG`` = 4 every lane must lock and every link come up with
whole flits.

Flit data that matches a training set
-------------------------------------

In A0 to N1, each lane tags any word whose bytes 0 and 1 hold the TS1 or TS2
symbol as an ordered-set word and the next data word as a boundary, and a
lane that discards after a flush parks on its own boundary tag without the
quad vote. After the flush of ``ts_data``, link lane 6 parked on the word
after the matching word 2 of flit 540 while the other lanes parked on flit
541, the link was released, and the quad vote hid the lane's tags, so flit
lock held while every flit mixed link lane 6's bytes from another word. When
the matching word is the first of flit 541 (``ts_boundary``), the lane's
boundary tag moved one word later with the same result.

Both runs use x8 + x8 with link 2 streaming beside link 0, a SKP set inside
flit 537 before its word 3 to cause the flush, and the next regular SKP set of
6 words after flit 540. The scoreboard rejects any flit whose lanes come from
different flits, and another flush is allowed.

The first mend counted a two-byte match toward the boundary tag only inside a
training group, after an EIEOS or another such word, which a new flag in each
lane tracks, and left the ``os`` tag on the two-byte rule. A probe then put
the match on three or four lanes of a quad at the same word, where the quad
vote decides. With the first mend, an x4 link let four wrong flits out with
flit lock held (match at word 3 of a flit, three or four lanes), because the
vote removed the word and no boundary behind it showed the loss. N1 flushes
the link there, through the boundary that the match makes behind it, but N1
too let 13 wrong flits out when the match was the first word after a SKP set
on three lanes. At x16 both flushed at once. So the mend now takes the group
rule for the ``os`` tag as well: a matching flit word is written as data and
is never removed, while ``st_os_type`` keeps the two-byte rule that the
locked bench checks. (Taking the group rule for ``st_os_type`` too failed
the locked runs ``lock`` and ``resets``, whose lanes see training sets before
any EIEOS.) ``ts_vote`` runs the four cases of the probe in turn: x4 with the
match on link lanes 0, 1 and 3 at word 3, on all four lanes at word 3, on
lanes 0, 1 and 3 at word 0 after a SKP set, and x16 on link lanes 4, 5 and 7
at word 1. Each case must deliver its flits whole, and a flush is allowed.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - N1 RTL
     - N1 RTL, assertions off
     - N2 RTL
   * - ``short_reset``
     - fail at 2,532.6 ns: ``settings_static`` in quad 0
     - fail at 2,922.5 ns: no lane has word lock 288 cycles after release
     - pass, 9,186 cycles
   * - ``ts_data``
     - fail at 2,517.5 ns: link 2, beat 0 matches no sent flit, link lane 6
       from another flit than 541
     - the same
     - pass
   * - ``ts_boundary``
     - fail at 2,551.5 ns: the same
     - the same
     - pass
   * - ``ts_vote``
     - fail at 2,834.5 ns in the third case: link 0, beat 0 matches no sent
       flit (flit 50 expected)
     - the same
     - pass

On N2 ``ts_data`` and ``ts_boundary`` lose flits 537 to 540 in the flush and
deliver flit 541 whole as the first flit after it, and every case of
``ts_vote`` delivers its flits whole without a flush. With the first mend's
RTL, ``ts_vote`` failed at 583.5 ns in its first case (first bad byte 32,
8'h2D expected). Twelve further seeds of each of the first three runs failed
on N1's RTL and passed on the first mend's. The whole patched bench, the
twelve locked runs, N1's seven and these four, passes on N2's RTL with the
same figures as on N1 (128.0 bytes a cycle, latency 21, respin 20, 19 and
22).

What was not run: the two faults were not simulated at gate level on N1's
netlists, and the other ``rst_n`` cases (a pulse in mid-traffic,
a soft reset with the receive clock running and stopped, a late receive
clock) rest on the locked bench's ``resets`` run and N1's ``skip_resets``,
which pass on N2.
