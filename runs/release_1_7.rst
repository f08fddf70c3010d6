Release 1.7: the register port's come-up guard
==============================================

Release 1.7 bounds the three crossings that the register port's come-up guard
rests on, so that a write pending across two core resets close together is
executed once. Both blocks keep their synthesized netlists (the four-read
block release 1.4's, MD5 757aefdc; the derivative release 1.6's) and were laid
out again under the new bounds, with a larger hold guard in the flow. No RTL
logic changed; one comment in the register port's core did.

The fault
---------

After a core reset the register port's core comes up when it sees the front
end's ``confirm`` 1 and ``request`` 0 on two samples in a row. With a reset
seen on four core edges, the first-stage samples that decide are taken four
and five core periods after ``up`` fell. If the core was up for a moment before
that reset, the front end may have taken ``up`` high at a fabric edge just
before its fall arrived. Two fabric periods later it drops ``confirm`` and
raises ``request``, for the core that is by then in reset again. If those
levels, after the delay of ``up`` into the front end and their own into the
core, reach the core only after its second sample, the core comes up on the
stale confirmation, sees the request rise, and executes the write. The front
end, which had meanwhile seen ``up`` fall, drops its request, sees ``up``
again, raises the request once more, and the core executes the write a second
time.

The guard therefore needs d(up) + d(confirm or request) < 5 core periods - 2
fabric periods, 1,000 ps at 1.0 GHz and 500 MHz. The constraints up to commit
fa27387 bounded each crossing only by one period of the capturing clock:
2,000 ps into ``fabric_clk`` and 1,000 ps into ``core_clk``.

Crossing test
-------------

``tests/crossing_delay_tb.v`` wires the register port's front end and core
and both reset synchronizers as ``mrc_register_port`` and the top do, with a
transport delay on every crossing wire: ``up``, ``ack``, the read data,
``request``, ``confirm`` and the held fields. Each trial holds a write pending
while the core is in reset, ends that reset, and resets the core again for
four core cycles, 3 to 9 ns after the first reset ended. It counts the write's
executions after the second reset and the acknowledges; each must be one.
``tests/crossing_bounds.tcl`` reads the functional constraints with stand-ins
for the timing commands and gives each wire the bound of the most specific
``set_max_delay`` that covers it. The test runs 216 delay sets (0, half the
bound and the bound on ``up``, ``request`` and ``confirm``; 0 or the bound on
``ack``, read data and held fields), 100 trials each, at 1.000 ns and 2.000
ns, the fabric clock's phase moving 237.1 ps a trial. ``make crossing-test``
and ``make r5-crossing-test`` run it, and both are CI parts.

.. list-table::
   :header-rows: 1

   * - Commit
     - Bounds read from the functional constraints
     - Result
   * - fa27387, before the mend
     - ``up``, ``ack``, read data 2,000 ps; ``request``, ``confirm``, held
       fields 1,000 ps
     - ``CROSSING FAIL: 1833 of 21600 trials in 216 delay sets executed the
       write other than once after the second reset``; every miss executes
       the write twice, the first with 1,000 ps on ``up`` and 500 ps on
       ``request`` and ``confirm``
   * - 018f44c, with the mend
     - ``up``, ``request``, ``confirm`` 400 ps; the others as before
     - ``CROSSING PASS: 21600 trials in 216 delay sets, each write executed
       once after the second reset and acknowledged once``

Run by hand with the same bound on ``up``, ``request`` and ``confirm`` and the
old bounds on the other wires, the test passed at 500 ps on each and failed at
600 ps on each (29 of 21,600 trials), which brackets the 1,000 ps of the
derivation. The simulation has no setup window and no metastability, so the
200 ps kept in the bound are not tested by it.

The bound
---------

``constraints/func.sdc`` bounds the three paths by ``set_max_delay
-ignore_clock_latency`` from the launching register to the synchronizer's
first stage, at (5 x core period - 2 x 2,000 - 200) / 2 = 400 ps; the 200 ps
cover both clocks' uncertainty and the skew inside each domain, and the
capturing flop's setup is timed on top. The names start with ``*`` so that
they match the register port in both tops. The bounds count among the
exceptions, so the record's exception figures moved from 18 to 21 exceptions,
316 to 319 excepted endpoints and a sum of maximum delays of 3.0 to 3.4 ns.

Read in synthesis, the bounds changed the four-read netlist to 50,003 cells
from 49,937 (area 11,701.7 from 11,698.0 um²) for paths that the layout meets
by far. Synthesis sets ``::sdc_for_synthesis`` and the constraints then leave
the bounds out, so both synthesized netlists stay those of the released
layouts. The layout flow and sign-off read them.

Layout under the bounds, run R7-1
---------------------------------

``make signoff`` on a clean checkout of 018f44c (build ``rel17``, 66 minutes 39
seconds) laid both blocks out again from their unchanged netlists. The flow
reads the bounds, and its placement and repairs came out differently: the
four-read block's routed DEF became fb548c8db35651bcf127e4922ee943a6, where a
build of commit 156a8d6 on the same machine and tool versions still gives
release 1.4's f8e904f56d6d548bd2035932c8bdbeae. The paths that the bounds
name took, at SS:

.. list-table::
   :header-rows: 1

   * - Path
     - Four-read block
     - Slack against 400 ps
   * - ``up`` into the front end's first stage
     - 100.2 ps
     - +277.3 ps
   * - ``request`` into the core's first stage
     - 95.1 ps
     - +279.5 ps
   * - ``confirm`` into the core's first stage
     - 84.8 ps
     - +289.6 ps

Sign-off on run R7-1 failed where the record and the committed power tables
still held release 1.6's figures (``rebuilt``, ``record``), and the
derivative failed its hold goal at FF in both modes: ``pt_in[3]`` and
``pt_in[112]`` into the pass-through's west stage at +2.947 ps against at
least +3 ps. The flow had these ends at +2.03 ps after global routing against
its 13 ps guard, +7.0 ps at sign-off's 8 ps, so routing and extraction took
4.1 ps from them where the guard allowed 2.

.. list-table::
   :header-rows: 1

   * - Figure, run R7-1
     - Four-read block
     - Derivative
   * - setup at SS
     - +41.4 ps
     - +34.4 ps
   * - hold at FF
     - +7.4 ps
     - +2.9 ps, missed
   * - hold buffers
     - 302
     - 118
   * - placed cells, spare and tie cells included
     - 54,367
     - 62,481
   * - cells and trees at full load, TT
     - 14.00 mW
     - 15.53 mW

Hold guard and build with the record, run R7-2
----------------------------------------------

The flow's hold guard (``flow/flow.sdc``) went from 13 ps of uncertainty to
16 ps, 5 ps above the goal and sign-off's 8 ps, for both blocks (commit
6f48382). Before the whole build, ``signoff run --only slack`` on the new
layouts gave +3.33 ps of hold at FF for the derivative and +7.43 ps for the
four-read block. ``make signoff SIGNOFF_RUN_ARGS=--record`` on a clean
checkout of 6f48382 (build ``rel17b``, 74 minutes 2 seconds, the layouts of
the flow runs just before it built again from their content stamps) then
wrote the record of both blocks and the power tables, the pictures and the
figures below. Each block failed only on the committed power table, which
still held release 1.6's figures (``rebuilt``), and on the two-read ratio:

.. code-block:: text

   SIGNOFF FAIL batten_mrc (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record
   power_ratios: FAIL, tworead at 87.7% of full load, above 65%
   SIGNOFF FAIL batten_mrc_r5 (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
   power_ratios: FAIL, tworead at 81.0% of full load, above 65%

.. list-table::
   :header-rows: 1

   * - Figure, run R7-2
     - Four-read block
     - Derivative
   * - synthesized netlist (MD5)
     - 757aefdc72f4ef48838c55930e673344, release 1.4's
     - d8268c7bdaed5ff2b1a74cab87b6afbe, release 1.6's (a synthesis of
       commit 156a8d6 gives the same file)
   * - routed DEF (MD5)
     - e88b6538579fce46fe487821ae80fdb8
     - 0ae07dffa2f9d8930ad2748517e5e99c
   * - setup at SS, functional
     - +37.8 ps (release 1.6: +32.1)
     - +42.3 ps (+34.9)
   * - hold at FF, both modes
     - +7.4 ps (+6.6)
     - +3.3 ps (+9.1), at ``pt_in[46]`` into the pass-through
   * - scan shift, setup at SS
     - +831.3 ps
     - +772.6 ps
   * - the guard's three paths at SS (``up``, ``request``, ``confirm``),
       slack against 400 ps
     - +277.2, +279.4, +289.5 ps
     - +286.6, +281.9, +284.3 ps (88.5, 93.8 and 89.1 ps of delay)
   * - placed cells, spare and tie cells included
     - 54,519 (55,051)
     - 62,847 (63,229)
   * - hold buffers
     - 442 (462)
     - 230 (669)
   * - cells and clock trees at full load, TT
     - 13.95 mW (13.97)
     - 15.47 mW (15.69)
   * - idle, two-read, of full load
     - 6.3%, 87.7%
     - 6.9%, 81.0%
   * - SLVT share of the cells
     - 10.9% (10.2%)
     - 14.9% (16.4%)
   * - gated flip-flops
     - 99.6% of 7,926
     - 99.7% of 9,252
   * - static drop, VDD and VSS
     - 0.91%, 0.88%
     - 0.59%, 0.52%
   * - sign-off's total power, TT
     - 34.79 mW
     - 44.90 mW
   * - insertion delay SS, TT, FF: ``core_clk``; ``fabric_clk``
     - 224.7, 166.5, 134.0 ps; 153.6, 116.4, 95.3 ps
     - 239.0, 175.6, 139.9 ps; 139.7, 105.4, 86.3 ps
   * - exceptions, excepted endpoints, sum of maximum delays
     - 21, 319, 3.4 ns (18, 316, 3.0)
     - 21, 319, 3.4 ns (18, 316, 3.0)

The bench figures (sector 37,658 and 37,802 cycles, stream 36,856, loop 15),
coverage, mutants (28 of 30 and 20 of 20; 29 of 30 and 17 of 20), the
outline, pin tables and pass-through pin orders are those of release 1.6,
and the hand-off wrote 17 files for each block. At full load the derivative
takes 15.47 mW of cells and trees, 15.9 pJ for each of the 36,864 samples of
a sector over its 37,803 ns window, and 25.92 mW in all by the SRAMs'
typical-only model (26.6 pJ).

The derivative's hold at FF passes by 0.3 ps, on the pass-through's input
ports, whose margin depends on where the fabric clock's mean arrival falls
among its registers.

Release build, run release17
----------------------------

``make signoff`` on a clean checkout of the release commit 26276b5, with an
empty ``build/`` (a link to a new folder under ``/var/cache``), built both
blocks one after the other in 75 minutes 56 seconds on 15 cores, the first 5
of them beside the CI run below. It ended ``signoff: failed: batten_mrc,
batten_mrc_r5``, each block on its project checks alone:

.. code-block:: text

   SIGNOFF PASS batten_mrc: 31 passed; not applicable: frozen, antenna, levels
   power_ratios: FAIL, tworead at 87.7% of full load, above 65%
   SIGNOFF PASS batten_mrc_r5: 30 passed; not applicable: frozen, antenna, levels, faults
   power_ratios: FAIL, tworead at 81.0% of full load, above 65%

Both blocks came out as in run R7-2: the synthesized netlist of the four-read
block is release 1.4's (MD5 757aefdc) and the routed DEFs are e88b6538 and
0ae07dff. The record, the goals, the rebuilt power tables, pin tables and pin
orders passed, and so did the release targets, gated share, Vt mix, reset
check, scan shift and hand-off (17 files each). Every figure of the tables
above was given again.

Continuous integration
----------------------

``.ci/run`` on a clean clone of the release commit 26276b5, with ``HOME``
unset, passed in 5 minutes 10 seconds on 15 cores, beside the start of the
release build. It ran both blocks' parts side by side, the crossing test of
each among them (``CROSSING PASS: 21600 trials``), and ``netlist-check``
found the four-read netlist equal to release 1.4's.
