N1 top: sign-off's gate simulation of the config run
====================================================

What failed
-----------

Sign-off's gate simulation of ``margay_rxa_n1`` fails one run, ``test=config``,
on both netlists (``synth`` and ``final``) from all four starts (three random
and all ones); the other 22 items pass. Every failing run stops at the same
check in the phase "one response waits for cfg_out_ready"::

    [1006.500 ns] FAIL: a read header was taken while the previous response was still waiting

Seen in ``signoff run signoff/margay_rxa_n1.toml --only gatesim`` on the build
of commit 4a052b9 with the top's supply rules restored (2026-12-22, 21:37), and
before that in the first release 1.3 run on b42d893. The release 1.3 run of
commit 83dc84a gave the same two failures in its recording and its release
run of the top (runs/release-1.3.rst). The RTL passes the same
run in sign-off's bench check, and in that first release run the rtl and
equiv checks proved the netlists against the RTL.

What was read
-------------

A monitor added to a copy of sign-off's flattened synthesized netlist, built
with sign-off's own command line, printed the parser's registers and the
cone of ``u_cfg.u_parser.busy`` at each cycle. ``busy`` never rose: its D input
stayed 0 on the cycle that took the read header ``0x2...03`` with
``cfg_in_last`` high, because the net of the NOR4 ``_56424_`` (the decode
``cfg_in_data[31:29] == 3'b001 && cfg_in_last``) read 0 while its four inputs
read 0, 0, 1 and 1. So ``cfg_in_ready`` stayed high, and the bench's second
read was taken while the first response waited, as the check says.

The C++ model that sign-off's simulator generates assigns that net only in its
settle function at time 0 and in no function that runs later. It is the one
such net of the synthesized netlist (6,473 nets assigned at time 0, 6,472 of
them also later) and the one of the final netlist, where the ECO's remapping
split the same decode into two cells (23,186 against 23,185). Its inputs are
all ports that the bench drives through its interface. The generated model was built a second time with
the C++ compiler at -O0 and without the simulator's data-flow optimisation:
the net was still assigned only at time 0.

The project's simulator runs the same netlists (the cells modelled from their
Liberty, the quads as their RTL, taps and fillers as empty modules) with the
same bench: ``test=config`` passes on both from four states, from all ones and
from three random starts, and ``busy`` rises on the cycle after the read header
is taken.

What stands in
--------------

The row ``margay_rxa_n1:gatesim:*/test=config`` in ``signoff/pending`` holds the
item open, with its reason starting "tool:", so that a record run of the N1 top
ends SIGNOFF OPEN on it and a release run fails it. The design and the bench
are unchanged.

The own check ``gate-sim`` of N1 (``make own-checks-n1``, in every
``make signoff``) runs ``test=config`` on both N1 top netlists from four states,
all ones and three random starts in the project's simulator (``tools/``).
``make gate-sim-planted`` holds the NOR4's output at 0 in a copy of the
synthesized netlist, as sign-off's model computes it, and the check then fails
with the same message at 985.5 ns; it runs in CI as step ``gate-sim-n1`` with
the synthesized netlist's own run from four states and one random start.

Not run: the other eleven runs of the locked bench in the project's simulator at
gate level, which sign-off's gate simulation passes on both netlists, and the
seven runs of the register at gate level in either simulator (sign-off's gate
simulation runs the design description's twelve runs only).

Run again on sign-off 1.6d
--------------------------

On 2026-12-23 the sign-off command was version 1.6d. ``signoff run
signoff/margay_rxa_n1.toml --only gatesim`` on N1's netlists, rebuilt from
commit 29cad91 and equal to release 1.3's, gave the same result: 22 of 24
items passed, and ``synth/test=config`` and ``final/test=config`` failed from
all four starts at 1,006.5 ns with the same message. The row stays, and N2,
whose top netlists are N1's, has a row of its own for the same cell.

On 2026-12-25 the command was still version 1.6d. ``signoff run
signoff/margay_rxa_n2.toml --only gatesim`` on a fresh build of N2 (its top
netlists are N1's, and N2's final files equal release 1.4's) gave the same
result once more, 22 of 24 items passed, in 360 s. Both rows stay.
