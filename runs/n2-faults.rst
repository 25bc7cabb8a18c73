N2 fault runs: a short rst_n and a two-byte training-set match
==============================================================

Two faults were found in the RTL of every revision from A0 to N1, release
1.3 included. N2 mends both in the quad (``eco/n2-rtl.patch``), and
``eco/n2-bench.patch`` adds one bench run for the first and two for the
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

The mend counts a two-byte match toward the boundary only inside a training
group, after an EIEOS or another such word, which a flag in each lane
tracks. The ``os`` tag and ``st_os_type`` still follow the two-byte rule.

Both runs use x8 + x8 with link 2 streaming beside link 0, a SKP set inside
flit 537 before its word 3 to cause the flush, and the next regular SKP set of
6 words after flit 540. The scoreboard rejects any flit whose lanes come from
different flits, and another flush is allowed.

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

On N2 both fault-2 runs lose flits 537 to 540 in the flush and deliver flit
541 whole as the first flit after it. Twelve further seeds of each run failed
on N1's RTL and passed on N2's. The whole patched bench, the twelve locked
runs, N1's seven and these three, passes on N2's RTL with the same figures as
on N1 (128.0 bytes a cycle, latency 21, respin 20, 19 and 22), and on N1's
RTL only the three new runs fail.

What was not run: the two faults were not simulated at gate level on N1's
netlists, and the other ``rst_n`` cases (a pulse in mid-traffic,
a soft reset with the receive clock running and stopped, a late receive
clock) rest on the locked bench's ``resets`` run and N1's ``skip_resets``,
which pass on N2.
