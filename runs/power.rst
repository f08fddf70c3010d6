Power ratios
============

The power check runs the testbench's ``workload``, ``tworead`` and ``idle``
runs on a netlist in the simulator, reads the activity of every cell pin over
each run's window, and reports standard-cell power at the typical corner
without the SRAMs and without the pass-through flops (``make power_ratios``).
Both loaded runs now take a sector of 36 windows, so that their windows have
the same length. The ``UNIT`` lines of the same reports give each unit's
share. Figures on the synthesized netlist come from ``make synth`` and ``make
power_ratios`` at the commit named; the routed figures are in the last
section.

Baseline
--------

At commit b3e8976 (the RTL of the freeze at 7046102, with the two-read run
lengthened from 4 to 36 windows):

.. list-table::
   :header-rows: 1

   * - Run
     - Window (ns)
     - Cells (mW)
     - Share of full load
     - Target
   * - workload, four reads
     - 294 to 42,135
     - 8.732
     - 100%
     -
   * - tworead, reads 0 and 2
     - 294 to 41,806
     - 7.633
     - 87.4%
     - at most 65%
   * - idle
     - 162 to 11,272
     - 0.159
     - 1.8%
     - at most 15%

The two-read share was 80.3% on the earlier four-window run, whose window was
mostly the first window's load and pass.

.. list-table:: Units, baseline
   :header-rows: 1

   * - Unit
     - workload (mW)
     - tworead (mW)
   * - ``u_viterbi``
     - 4.466
     - 4.692
   * - ``u_combiner``
     - 1.945
     - 1.375
   * - ``u_pass``
     - 1.479
     - 0.831
   * - ``u_whiten``
     - 0.276
     - 0.280
   * - ``u_output``
     - 0.155
     - 0.159
   * - ``u_input``
     - 0.105
     - 0.055

The cause is the shape of the design, not one unit. The two reads that are
switched off save 1.10 mW, 0.55 mW a read, while the detector, the filter,
the output and the combiner's tail work on every sample whatever the number
of reads. With a shared part S and that per-read cost the ratio is (S + 1.10)
/ (S + 2.20), which is 65% only for S below 0.94 mW. The detector alone takes
4.5 mW, and it takes more with two reads than with four, because the combined
samples are noisier. A cut of D in the shared logic gives (7.633 - D) /
(8.732 - D), so D would have to be 5.6 mW, more than the whole detector.

Three attempts at the shared logic followed, each written into the
specification and the reference model first, compared with the model of
b3e8976 by ``python3 model/compare_decisions.py --reference b3e8976``
(decisions on the workload, two-read, erased and boundary sectors and a
noisier one), reviewed against the requirements and the changed plan
(Design review, attempts PA to PC), then built and measured.

Attempt a: survivors merged at a fixed depth
--------------------------------------------

The register exchange kept all 16 rows only to a fixed merge depth of 14, and
carried state 0's bit at that depth in a single line to the programmed depth,
so that latency and every cycle figure stayed as they were. The model showed
the rows merged by depth 14 on every unerased sample of the workload, and
chose 14 as the shortest depth at which decisions held:

.. code-block:: text

   sector    samples  erased  differ differ_erased  errors ref_errors
   workload    36864      72       0             0      52         52
   tworead     36864      62      10             0      85         87
   erased       3072     186       8             0     139        137
   boundary     3072       0       0             0       0          0
   noisy        8192       8       8             0     415        417

The review found it unsound. A target with a spectral null, which the
programmable five-tap target allows, keeps the rows apart for long runs. On
98,304 random bits of a clean single read, a target like PR4 (taps 16, 8,
-13, -8, -3) gave 136 to 160 errors at the merge depth of 14 against none at
a depth of 32, and E2PR4 (8, 16, 0, -16, -8) gave 342 to 349 against none.
The change also took from the user the only way to lengthen the depth, and
saved less than the present design run at the shortest depth that the
target allows. It was built and measured for the record and not kept.

.. list-table:: Attempt a, synthesized netlist
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells, registers
     - 49,025, 8,832
     - 47,800, 8,541
   * - workload cells (mW)
     - 8.732
     - 8.026
   * - tworead cells (mW)
     - 7.633
     - 6.934
   * - two-read share
     - 87.4%
     - 86.4%
   * - ``u_viterbi``, workload / tworead (mW)
     - 4.466 / 4.692
     - 3.779 / 4.005
   * - idle share
     - 1.8%
     - 1.9%

The other units moved by 10 uW or less. The bench, coverage and mutant checks
passed on the changed RTL (37,657 and 36,856 cycles, loop 15).

Attempt b: metric precision
---------------------------

The branch metrics were 16-bit values, (g * (A -+ B)) >>> 5, and the path
metrics 19 bits wide. The branch metric is now the weighted squared distance
shifted by 6 and saturated at 255, formed in the same expanded form with the
term g * z², which all branches share, added back as a rounded offset so that
no metric is negative. Every metric then lies in 0 to 255, every state can be
reached from every other in four steps, so the spread of the path metrics is
at most 4 x 255 = 1,020 and two candidates differ by at most 1,275, below
2^11. The path metrics, adders and comparators are 12 bits wide, still
modulo. The stage count is unchanged.

Seventeen settings were tried on the five sectors and on stress sectors at
2.5 and 4 times the workload's noise at three reliability levels (outside the
project). A shift of 6 with a cap of 255 was the cheapest that held
everywhere: a shift of 5 doubled the errors at a weight of about 15, a shift
of 7 lost at a weight of 1, and every 7-bit metric lost at a weight of 15.

.. code-block:: text

   sector    samples  erased  differ differ_erased  errors ref_errors
   workload    36864      72       1             0      51         52
   tworead     36864      62       0             0      87         87
   erased       3072     186      18             0     131        137
   boundary     3072       0       0             0       0          0
   noisy        8192       8      49             0     424        417

The differences on the workload and erased sectors lie at or next to a defect
or the full-scale burst written over every read. The noisy sector runs at a
weight of 1, where its 49 differences are exactly those of the shift of 6
alone. The review found no fault in the design, only that the changed model,
cases and RTL must land together.

.. list-table:: Attempt b, synthesized netlist
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells, registers, area
     - 49,025, 8,832, 11,706 um²
     - 48,122, 8,508, 11,502 um²
   * - workload cells (mW)
     - 8.733
     - 8.535
   * - tworead cells (mW)
     - 7.633
     - 7.404
   * - two-read share
     - 87.4%
     - 86.75%
   * - idle share
     - 1.82%
     - 1.86%
   * - ``u_viterbi``, workload / tworead (mW)
     - 4.466 / 4.692
     - 4.280 / 4.466

The narrower add-compare-select saves 0.41 mW, the saturation costs 0.24 mW in
the second metric stage, and the upper bits of the old metric registers
seldom toggled. The new latest path, from the filter's output to the trail
terms, met 1,111 ps less uncertainty by 4 ps in synthesis. Function,
throughput (37,657 and 36,856 cycles), the loop (15), coverage (100% lines,
487 of 488 branches) and mutants (28 of 30, 20 of 20) held, so the change was
kept. The testbench does not see the path-metric width: 11-bit path metrics
give the same decisions on every case, so only the model's spread test (which
reaches exactly 1,020) guards the twelfth bit.

Attempt c: the combiner's division tail
---------------------------------------

The division carried P, Q and 3Q through four stage registers. A split of the
combiner's power by the registers each cell feeds put the shared division
tail at 0.63 mW of full load, 60% of it in registers. A reciprocal of the
weight sum with an exact correction step was designed and proved exact over
all 161,511,750 legal pairs (Q up to 1,125), and measured 8 uW above plain
radix-4 division regrouped into two stages, since its table and two
multipliers cost more than the steps they replace. The regrouped division was
taken: the ones' complement is formed ahead of the sum register, each
division stage runs two radix-4 steps, 3Q is no longer held, and the 12-bit
result waits in a ring of 5 - 2 = 3 entries, so that every latency stays as
it was. The function does not change, so every decision of the comparison is
equal (0 differences in every sector).

A simulation of the RTL against the rounding formula covered every legal pair
for Q from 1 to 1,023 at four reads and from 1 to 1,125 at five, with random
stalls and erasures, and failed as it should with the rounding threshold's
sign correction removed and with the ring one entry short.

.. list-table:: Attempt c, synthesized netlist
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells, registers, area
     - 49,025, 8,832, 11,706 um²
     - 48,997, 8,744, 11,678 um²
   * - workload cells (mW)
     - 8.732
     - 8.541
   * - tworead cells (mW)
     - 7.633
     - 7.435
   * - two-read share
     - 87.4%
     - 87.05%
   * - idle share
     - 1.82%
     - 1.86%
   * - ``u_combiner``, workload / tworead (mW)
     - 1.945 / 1.375
     - 1.809 / 1.234
   * - division tail, workload / tworead (mW)
     - 0.634 / 0.590
     - 0.489 / 0.445

The tail's registers and clock gates fell by half, while its logic grew by
0.05 mW, since the chained steps came out larger. The three new stages met
timing after the clock tree (+54, +73 and +63 ps at SS) and after routing.
Function, throughput (37,657 and 36,856 cycles), the adaptation loop (15),
coverage (100% lines, 477 of 478 branches) and the mutants (28 of 30, 20 of
20) held, so the change was kept.

Result
------

Attempts b and c are kept together (commit 321756f). On their synthesized
netlist the power check gives:

.. code-block:: text

   run                window ns  cells mW  SRAMs mW  pass mW   all mW
   workload        294-42135        8.372     6.273    0.563   15.208
   idle            162-11272        0.157     0.902    0.358    1.417
   tworead         294-41806        7.228     4.504    0.563   12.295
   FIGURE idle_power_pct 1.9
   FIGURE tworead_power_pct 86.3

On the routed netlist of run F with its extracted parasitics and clock trees
(``make checks`` on the final netlist, runs/closure.rst):

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (mW)
     - Share of full load
   * - workload
     - 12.832
     - 100%
   * - idle
     - 0.829
     - 6.5%
   * - tworead
     - 11.206
     - 87.3%

The clock trees and repair buffers add 4.0 to 4.5 mW to each loaded run, which
raises the two-read share by a point over the synthesized netlist. The best
figure is thus 86.3% on the synthesized netlist and 87.3% routed, against 65%,
and the item stays open in signoff/pending. The earlier routed figure of 81.4%
was taken over a four-window two-read run.

Not checked
-----------

The figures rest on zero-delay simulation, so glitches are not counted, and on
the typical corner. Each attempt was measured from its own synthesis, which
moves the detector by up to 50 uW from run to run without any change to it.
