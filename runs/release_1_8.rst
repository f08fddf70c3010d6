Release 1.8: the core reset minimum
===================================

Release 1.8 raises the shortest ``core_rst_n`` that the documents allow from
four to five ``core_clk`` cycles, so that a write pending across two core
resets close together is executed once at every phase of the reset pin. No
RTL logic, constraint or layout changed; one comment in the register port's
core did.

The fault
---------

The register port's come-up guard (Release 1.7) needs the core reset seen on
at least four core edges: the two samples that decide then come four and five
core periods after ``up`` fell, and the margin is five core periods less two
fabric periods, 1,000 ps at 1.0 GHz and 500 MHz, which the constraints' 400 ps
bounds rest on. ``core_rst_n`` is asynchronous. When it falls inside the
sampling window of its synchronizer's first flop, that flop may see the fall
one edge late, and when it rises inside a window it may see the rise one edge
early. A reset of exactly four cycles with both edges so resolved is seen on
three. The deciding samples then come three and four core periods after
``up`` fell, the margin is four core periods less two fabric periods, 0 ps at
1.0 GHz and 500 MHz, and a confirmation left from before the reset lets the
core come up, take the pending request and execute it; the front end, which
has seen ``up`` fall, raises its request again and the core executes the same
write a second time. No bound on the crossing wires can hold that.

A reset of five cycles is seen on at least four edges at any phase, since the
first flop can lose at most one edge at each end. The minimum of
``core_rst_n`` is now five ``core_clk`` cycles in the interface's port table,
the specification's Clocks and resets, which says why in Crossings, and the
integration notes' Clocks and resets. ``fabric_rst_n`` keeps its four fabric
cycles.

Crossing test
-------------

``tests/crossing_delay_tb.v`` now tries every start of the second reset
twice: once lasting the minimum at the phase at which it starts (seen on as
many edges as it lasts cycles), and once with both edges resolved short,
falling 1 ps after a ``core_clk`` edge and rising 1 ps before the edge that
ends the minimum (seen on one edge fewer). The minimum is a constant of the
test, ``CORE_RESET_CYCLES``, which the plusarg ``core_reset_cycles`` replaces
for a run by hand. Delay sets and phases are those of release 1.7: 216 sets,
100 starts each, at 1.000 ns and 2.000 ns, with the bounds read from the
functional constraints (400 ps on ``up``, ``request`` and ``confirm``, 2,000
ps on ``ack`` and read data, 1,000 ps on the held fields).

.. list-table::
   :header-rows: 1

   * - Commit
     - Second reset
     - Result
   * - 55abec9, before the mend
     - four core cycles, the minimum then stated
     - ``CROSSING FAIL: 875 of 43200 trials in 216 delay sets executed the
       write other than once after a second reset of 4 core cycles (875 of
       the 21600 with its edges resolved short)``; every miss executes the
       write twice and is acknowledged once, the first with 200 ps on
       ``request`` and ``confirm`` and none on ``up``
   * - 9d02eef, with the mend
     - five core cycles
     - ``CROSSING PASS: 43200 trials in 216 delay sets, each write executed
       once after a second reset of 5 core cycles (half of them with its
       edges resolved short) and acknowledged once``, in ``make
       crossing-test`` and ``make r5-crossing-test``

Run by hand on 9d02eef, with the length of the second reset and the three
guard bounds given as plusargs:

.. list-table::
   :header-rows: 1

   * - Delays
     - Result
   * - the bounds, second reset of three cycles
     - 5,672 of 43,200 trials missed, 4,530 of them with the edges resolved
       short
   * - the bounds, second reset of four cycles
     - 875 of 43,200 missed, all with the edges resolved short
   * - 500 ps on ``up``, ``request`` and ``confirm``, the other bounds as
       given, five cycles
     - 1 of 43,200 missed
   * - 600 ps on each of the three, five cycles
     - 19 of 43,200 missed

At five cycles the test passes at the bounds and first misses at 500 ps on
each wire, 1,000 ps in all, the margin of the derivation. It has no setup
window and no metastability, so the 200 ps that the bound keeps for clock
uncertainty and skew are not tested by it.

The four-state reset check (``tests/reset_xcheck_tb.v``) still holds the core
reset for four cycles, from just after one ``core_clk`` edge to just after the
fourth, which its synchronizer sees on four edges; the testbench holds it for
eight cycles or more.

Release build, run release18
----------------------------

``make signoff`` on a clean checkout of the release commit 1caf69e, with an
empty ``build/`` (a link to a new folder under ``/var/cache``), built both
blocks one after the other in 80 minutes 7 seconds on 15 cores, the first 5
of them beside the CI run below. It ended ``signoff: failed: batten_mrc,
batten_mrc_r5``, each block on its project checks alone:

.. code-block:: text

   SIGNOFF PASS batten_mrc: 31 passed; not applicable: frozen, antenna, levels
   power_ratios: FAIL, tworead at 87.7% of full load, above 65%
   SIGNOFF PASS batten_mrc_r5: 30 passed; not applicable: frozen, antenna, levels, faults
   power_ratios: FAIL, tworead at 81.0% of full load, above 65%

Both blocks came out as in release 1.7: the synthesized netlists are
757aefdc (four reads, release 1.4's) and d8268c7b (derivative, release
1.6's), the routed DEFs e88b6538 and 0ae07dff. The record, the goals, the
rebuilt power tables, pin tables and pin orders passed, and so did the
release targets, gated share (99.6% and 99.7%), Vt mix (10.9% and 14.9%
SLVT), four-state reset check on RTL and netlist, scan chains and shift, and
hand-off (17 files each). The layout figures of the README are therefore
those of this run as well as of release 1.7's.

Continuous integration
----------------------

``.ci/run`` on a clean clone of 1caf69e, with ``HOME`` unset, passed in 4
minutes 48 seconds on 15 cores, beside the start of the release build, with
both crossing tests at five cycles (``CROSSING PASS: 43200 trials``) and
``netlist-check`` finding the four-read netlist equal to release 1.4's. On
d00bf64, the commit before, it had passed in 5 minutes 6 seconds.
