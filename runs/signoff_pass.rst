Sign-off with the record
========================

The whole sign-off command ran on the routed layout of run D, as the flow of
commit 755fb13 builds it, with ``--record``, into ``build/signoff/full``. Every
check passed, and the main figures went to runs/signoff.csv. The crossings of
the register port, which failed in the first whole run, now stand as two-flop
synchronizers for the four handshake levels and as qualified held fields for
the address, data, direction and read data.

The verdict and the checks, as the command printed them:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 83 s
   PASS  placement    4 of 4 items passed, 97 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  structure    6 of 6 items passed, 102 s
   PASS  grid         7 of 7 items passed, 127 s
   PASS  bench        15 of 15 items passed, 142 s
   PASS  macros       7 of 7 items passed, 151 s
   PASS  coverage     3 of 3 items passed, 226 s
   PASS  crossings    6 of 6 items passed, 275 s
   PASS  equiv        6 of 6 items passed, 300 s
   PASS  parasitics   3 of 3 items passed, 385 s
   PASS  electrical   13 of 13 items passed, 386 s
   PASS  slack        36 of 36 items passed, 396 s
   PASS  corners      11 of 11 items passed, 396 s
   PASS  lvs          7 of 7 items passed, 659 s
   PASS  gatesim      22 of 22 items passed, 896 s
   PASS  routing      6 of 6 items passed, 1053 s
   PASS  rtl          7 of 7 items passed, 1259 s
   PASS  drc          3 of 3 items passed, 1296 s
   PASS  power        4 of 4 items passed, 1297 s
   PASS  mutants      2 of 2 items passed, 1299 s
   PASS  exceptions   3 of 3 items passed, 1346 s
   PASS  constrained  19 of 19 items passed, 1346 s
   PASS  clocks       16 of 16 items passed, 1346 s
   PASS  sdc          21 of 21 items passed, 1348 s
   PASS  ir           2 of 2 items passed, 1502 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS batten_mrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks are not part of this verdict. Of those, the two-read
power ratio is open (runs/power.rst), so the block is not signed off.

``make signoff`` then rebuilt synthesis, layout, GDS and the hand-off views
from a clean checkout of commit 3bc4fb3, in a folder of its own. Its netlist
and routed DEF equal those of run D byte for byte, every view check passed,
and the sign-off command gave the same verdict with the record compared:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS batten_mrc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock is not applicable there only because the clean checkout has no
locked copy beside it to compare with.

The project's own checks in the same build, on the routed netlist with its
parasitics, in 47 minutes for the whole build:

.. code-block:: text

   power_ratios: FAIL, tworead at 81.4% of full load, above 65%
   gated_share: PASS, 99.6% of the own flip-flops are gated (at least 90%)
   vt_share: PASS, 8.3% of the standard cells are SLVT (at most 25%)
   reset_xcheck: PASS on the rtl
   reset_xcheck: PASS on the netlist
   SCAN PASS 9 chains flushed together in 3194 shifts
   signoff: failed: checks

