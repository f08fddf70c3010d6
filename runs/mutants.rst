Surviving mutants
=================

The mutant check of the sign-off command leaves two of its 30 drawn mutants
alive. A second search for a testbench run that sees either one found none,
and the reasoning below shows why none can. The check was run again on the
unchanged testbench (``signoff run signoff/batten_mrc.toml --only
lock,design,bench,coverage,mutants``, commit 69e54ae), in 4 minutes:

.. code-block:: text

   PASS  mutants  2 of 2 items passed, 236 s
   all: 28 of 30 caught (survivors 23 and 25); control: 20 of 20 caught

Erased flag of a weight lane
----------------------------

Survivor 23 holds the erased flag of lane 2 of read 2's weight unit
(``mrc_weight.v``, line 81) at 0. Where that lane's thermal-asperity or
dropout flag is 1, the base weight then becomes the scaled residual instead of
0. Nothing downstream reads it:

* The flags that make the erased flag also make that lane's two defect-map
  bits in the same step, and both travel to their SRAMs through registers
  with the same enables. The defect map and the weight SRAM are written in
  the same cycle at the same address.
* The serializer reads both words in the same slot 0 into the same word set,
  and takes the erased flag and the weight of a sample from the same lane.
* An erased read is left out of the effective weight, the weight sum, the
  product sum and the scale update, so its base weight is never used.
* No register or port shows an SRAM word.

The check's own proof of equivalence leaves the SRAMs out, so it cannot see
that every weight word is paired with its flag word.

Survivors' stored bits
----------------------

Survivor 25 removes the reset and sector-start clear of ``survivor_a``
(``mrc_viterbi.v``, line 415), which holds bits 4 to 14 of every state's
survivor. Bits 0 to 3 are implied by the state number.

* The add-compare-select never reads the survivors. Only the decision and the
  tentative decision do.
* Each step shifts the register exchange by one place, so after k steps since
  the last reset or clear every bit below k + 4 comes from the current sector.
* The step count has its own reset and clear, which the mutant leaves alone.
* The tentative decision reads bit 8 of state 0 after at least 9 steps, when
  bits up to 12 are current. The decision reads bit D - 2 of a predecessor
  after at least D - 1 steps, when bits up to D + 2 are current, at every
  depth (16, 20, 24 and 32).

The nearest old bit is thus five places above any bit that is read.

Runs that were tried
--------------------

A copy of the testbench, outside the project, ran the original design and
both mutants on the 11 runs of the bench and on a sector after another
depth (0 then 1, 3 then 0), ABORT after 100 beats then a new sector, a core
reset after 150 beats then a new sector, a sector right after a drain and a
sector under random back-pressure. All 36 runs passed, and every change on
the core ports and the register port matched the original's, while the
mutants were seen to act inside (6 to 124 weight writes differed in bits 11:8
for survivor 23, and ``survivor_a`` differed after ABORT, after the reset and
from power-on for survivor 25). The reasoning assumes that the SRAM returns
on a read the word last written at that address.
