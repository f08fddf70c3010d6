Design review
=============

The plan was reviewed against the requirements before design work by
engineers who had no part in it. They worked concrete cases through it and
reported faults they could show. A second review of the plan added cases
R2-1 to R2-5. Each row gives the failing case, its severity, the fix now in
the specification, and the test or run that covers it. Runs named
``test=...`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Window 0's pass reads every sample buffer while window 1's beats,
       accepted into the free half, write the same single-port SRAMs: about
       128 accesses collide. The same happens with slow input in steady
       state.
     - serious
     - Loading waits for the half's release and for no pass, so
       ``s_axis_tready`` is low during a pass. Steady state still fits: 585 +
       155 cycles against 1,024.
     - ``test=workload`` (back-to-back windows), ``test=backpressure`` (gappy
       input)
   * - DR-2
     - A thermal asperity at sample 0 of window k+1 with a guard of 4 must flag
       samples 1,020 to 1,023 of window k, whose pass has long ended.
     - serious
     - The guard is at most 15 samples. The pass is one stream per sector and
       writes two words behind its reads, so the next pass completes words 126
       and 127 of the previous window before the combiner reads them. The last
       window is completed by two flush steps.
     - ``test=boundary`` against the reference model, which treats the sector
       as one stream
   * - DR-3
     - After a sector's last sample about 45 decisions stayed in the pipeline,
       so a single sector never completed and back-to-back sectors mixed
       trellis state.
     - serious
     - Fillers with reliability 0 drain the pipeline, the output drops their
       decisions and sets ``m_axis_tlast`` on the last beat, and a sector
       start clears all sample history.
     - ``test=sectors`` (single sector waiting for tlast, then a second sector)
   * - DR-4
     - Two-read recovery came out at 72% to 85% of full-load power by the
       plan's cell shares, against 65%.
     - serious
     - Power is budgeted per combined sample, the shared chain is lean (8-bit
       saturated branch metrics, 12-bit path metrics, shared antipodal terms,
       operands held at zero reliability, unused survivor columns not
       clocked), and both ratios are measured on the synthesized netlist with
       testbench activity.
     - power script on ``test=workload``, ``test=tworead`` and ``test=idle``
       activity: idle 1.8%, two-read 80.3% on the synthesized netlist, so
       the two-read target is open and listed in signoff/pending
   * - DR-5
     - Flip-flops behind closed clock gates got no edge during reset, so
       registers kept old values and a reset during back-pressure left a
       stale beat on ``m_axis``.
     - serious
     - Every clock gate's enable is ORed with its domain's reset and with the
       sector clears inside ``mrc_clock_gate``.
     - ``test=core_reset`` (reset with gates closed and a beat on offer,
       register read-back), four-state reset simulation
   * - DR-6
     - With toggles across the register port, a core reset after an odd
       number of accesses repeated the last one, and a fabric reset alone
       created a phantom access.
     - serious
     - Levels in both directions, the core acts only on a rising request seen
       while it is up, and the front end lowers and re-raises its request
       around a core reset.
     - ``test=core_reset``, ``test=fabric_reset``
   * - DR-7
     - At five reads the ten SRAMs in one row need about 227 um against a
       213 um core width.
     - serious
     - If the first synthesis selects five reads, the floorplan is redrawn in
       two SRAM rows and reviewed before placement.
     - first-synthesis cell count in runs/, floorplan check in CI
   * - DR-8
     - A word read in slot 0 under back-pressure is overwritten on the SRAM
       outputs by the next load write before it is used.
     - minor
     - Every read is captured in the next cycle, the serializer holds two
       words per SRAM, and the slot-0 read is skipped while neither is free.
     - ``test=backpressure`` (random ``m_axis_tready`` during loading)
   * - DR-9
     - The defect map at the east end faced its pins to the back of weights 1,
       with no channel.
     - minor
     - The defect map is mirrored and has its own channel on its east side.
     - floorplan check in CI (orientation and channels)
   * - R2-1
     - Whitening taps 1, -0.5, 0.25 and an erased sample of true value 60:
       the two later filter outputs lack 30 and 15 but carry full
       reliability, so a wrong path wins after every erasure. A model written
       from the plan makes the same error.
     - serious
     - Branch metrics are weighted by the lowest reliability of the three
       samples in the filter, with the history cleared to 0 at a sector
       start. Output reliabilities stay per sample.
     - reference model, ``test=erased`` and ``test=boundary``
   * - R2-2
     - A fabric reset clears the held address, data and direction while the
       core, which still sees the request, captures them, so a wrong register
       can be written.
     - serious
     - Held address, data, direction and core read data have no reset and
       change only when a new access is captured.
     - ``test=fabric_reset`` with a request in flight
   * - R2-3
     - A four-cycle core reset seen late by the front end lets it raise,
       drop and raise a request again, so the core executes it twice.
     - serious
     - The core stays down and ignores requests until the front end has
       confirmed, through a synchronizer, that it saw the reset with its
       request low.
     - ``test=core_reset`` (short reset with a request raised at the same
       time)
   * - R2-4
     - Start and abort had no defined boundary on the streams: beats of the
       next sector arriving before START were lost or merged, and abort
       withdrew an offered output beat.
     - serious
     - No beat is accepted between a sector's last window and the next START,
       START is refused while busy, beats are dropped after ABORT until START,
       and an offered beat is kept until accepted before a closing beat with
       ``m_axis_tlast``.
     - ``test=stream_errors``, ``test=sectors``
   * - R2-5
     - By the plan's unit sizes, two-read recovery needs 74% of full-load
       power even with favourable assumptions.
     - serious
     - The detector is kept lean as in DR-4, and the ratio is measured on the
       synthesized netlist before RTL freeze. The case held: the measured
       ratio is 80.3%, and the shared logic is about 60% of full load.
     - power script, as DR-4; open

Power attempts after RTL freeze
-------------------------------

Two-read recovery stayed above its target (R2-5), so three changes to the
shared logic were written into the specification and the reference model
and reviewed in the same way, each by a reviewer who had only the
requirements, the plan and a note of the change. Runs and figures are in the
record of the power ratios.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PA-1
     - Survivors merged at a fixed depth of 14, with one line beyond it:
       a target with a spectral null keeps the rows apart through long runs.
       On 98,304 random bits, a target like PR4 (16, 8, -13, -8, -3) gave
       136 to 160 errors at depth 14 against none at 32, E2PR4 342 to 349
       against none, and ``DEPTH_SEL`` could no longer lengthen the depth.
     - serious
     - Not kept. The detector keeps register exchange over the programmed
       depth.
     - model run of the detector on both targets; attempt a in the power
       record
   * - PA-2
     - The same change saved less than the present design run at the
       shortest depth that the target's merge length allows, which the plan
       already asks for.
     - serious
     - Not kept, as PA-1.
     - attempt a, measured for the record (86.4% against 87.4%)
   * - PA-3
     - The change note put two differing decisions of the erased sector on
       overwritten samples, but they precede the burst, and the decision
       line's clear could never be observed.
     - minor
     - Corrected in the record; the change was not kept.
     - attempt a
   * - PB-1
     - The changed model regenerates the cases, so the bench of every landing
       fails until the RTL follows.
     - serious
     - The specification, model, cases and RTL landed together.
     - ``make bench`` in continuous integration
   * - PB-2
     - The note said that nothing saturates at a weight of 1, yet reported
       saturated metrics there; a branch saturates at g = 1 only when
       \|z - v\| is 128 or more.
     - minor
     - The specification states the rule, and a model test checks it for
       every z and branch.
     - ``make model-test``
   * - PC-1
     - The regrouped division's timing was shown on the unit alone, without
       the 30 ps setup uncertainty and the derate, and its second stage holds
       two steps, both rounding comparisons, the increment and the sign.
     - minor
     - Timed in the full synthesis and layout with the functional
       constraints; each new stage met the clock after the tree.
     - attempt c; placement, clock tree and routing runs
   * - PC-2
     - The depth of the result ring looked free, but only 5 minus the number
       of division stages keeps the combiner at six advances and the scale
       latency at 24 samples.
     - minor
     - The specification derives the depth, and the RTL ties it to the
       stage count.
     - ``test=workload`` (adaptation loop 15 cycles), cases against the model
   * - PC-3
     - Full-load power falls with the change while idle power does not, so
       the idle share rises.
     - minor
     - Measured: 1.86% against 15%.
     - ``make power_ratios``

Release 1.3 plan review
-----------------------

The review of the release 1.3 plan, which adds STATUS.ERR_ADDR to the
release 1.2 layout as a metal-only ECO on its spare cells, found the three
cases below, and each fix was taken into the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13-1
     - With ``rtl/`` and ``tb/`` moved to the new function, the release 1.2
       configuration at the head checks the rebuilt release 1.2 layout
       against RTL and a testbench that have ERR_ADDR. Its RTL and gate
       simulation checks then fail: a write to 0xFF followed by a STATUS
       read differs in ``cfg_rdata[21]``.
     - serious
     - The RTL and the flow scripts stay frozen at release 1.2, so ``make
       signoff`` at the head rebuilds release 1.2 unchanged. The change to
       the RTL, the reference model and the testbench is a set of patches in
       ``eco/`` that the build applies to a copy, and the release 1.3
       configuration names that copy. Tests of unchanged logic go into
       ``tb/`` and run on both layouts.
     - the routed-DEF comparison of the rebuilt release 1.2 layout in the
       release run of 1.3
   * - R13-2
     - The ERR_ADDR flip-flop is a spare scan flip-flop with no reset pin. On
       any existing gated branch it sees no clock edge on a write to an
       unmapped address, or none in reset (the read-data gate ties its reset
       term low), so it never sets or never clears.
     - serious
     - The set term joins the enable of the sticky bits' clock gate, whose
       enable already holds the STATUS write and the reset, so the flip-flop
       gets an edge at set, clear and reset. The patched RTL describes the
       same gating.
     - ``test=registers`` (ERR_ADDR set, W1C and core-reset checks) on the
       routed netlist of the ECO, and its equivalence with the patched RTL
   * - R13-3
     - A better test for a surviving mutant exposes a real fault whose fix
       the spare cells cannot carry. Fixed in the RTL, it breaks the
       equivalence with the layout; left unfixed, its test fails gate
       simulation on both layouts, and the release has no defined end.
     - minor
     - The fault is specified and fixed in the ECO patch if the spare cells
       can carry it. Otherwise its run is listed as failing in
       signoff/pending with the reason, the fix is kept as a patch for the
       next re-spin, and the release ends open on that row alone.
     - the mutant run of the release 1.3 configuration, drawn over the
       patched RTL, and signoff/pending

Release 1.4 plan review
-----------------------

The review of the plan for the 1.0 GHz speed grade, re-spun from the RTL in
the outline and pins of release 1.1, found the five cases below, and each fix
was taken into the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14-1
     - A register added to the branch metrics, the whitening filter, the
       tentative decision or the scale unit makes the adaptation loop 16
       cycles, and the testbench fails, since it holds the distance from a
       scale update to the sample that uses it at exactly 24.
     - serious
     - The loop keeps its length. The one stage added to the combiner's
       division is taken out of the result ring behind it (five stages less
       the division's), and the branch-metric change removes logic without
       moving a register.
     - the locked testbench at 1.000 ns on the release RTL (adaptation loop
       15 cycles, every scale-update distance checked), runs/steps_1_4.rst
   * - R14-2
     - A register on SRAM read data moves the pass's write from eight to nine
       cycles after its read, so a slot-7 read writes in the combiner's slot
       0, and a capture one cycle later reads data that the slot-1 load write
       has changed.
     - serious
     - No register goes between an SRAM and its capture register. The read
       data had 585 ps or more of setup slack in every state of the first
       report, so no placement constraint was needed either.
     - the SRAM read-data class of runs/first_1_4.rst and the sign-off
       timing of the release layout; the locked testbench's slot checks
   * - R14-3
     - The activity runs and sign-off's bench clock the design at the period
       of design.json, 1.111 ns unless it is changed, so every power figure
       reads about 10% low and a design over the 14.2 mW goal passes it.
     - serious
     - design.json gives the core clock a period and target of 1.000 ns. The
       activity runs take the period from it, and the power scripts refuse a
       window whose core clock period differs from it.
     - the window check seen to fail on a dump made at 1.111 ns
       (runs/checks.rst), and the power table of the release run
   * - R14-4
     - Placed timing uses ideal clocks, while after the tree the clock gates
       see the clock up to 159 ps and the SRAMs 35 to 62 ps ahead of their
       registers, so enable and SRAM-input paths that fail at 1.000 ns stay
       hidden when the RTL is frozen.
     - moderate
     - The first report and the freeze figure are taken after the tree as
       well, with classes for clock-gate enables and SRAM inputs.
     - runs/first_1_4.rst (clock-gate enables at -23.5 ps after the tree
       before repair, unseen after placement), the freeze figure in
       runs/steps_1_4.rst
   * - R14-5
     - The core less the SRAMs leaves about 7,000 um² for synthesized cells,
       and releases 1.0 to 1.2 filled 51.1% to 51.9% of the core against the
       floorplan check's 52.5%. A synthesis that upsizes for 1.000 ns crosses
       it, and the build stops at the floorplan.
     - moderate
     - The synthesized area is budgeted from the first report, Vt swaps are
       preferred to larger cells, and upsizing is left to the layout's
       repair.
     - the floorplan check (52.0% at 1.000 ns) in CI and in the release run

Minor points were also taken in: the functional-mode scan port budgets (a
quarter of the period) and the bounds that the shift-mode constraints take
from the core period are derived again, the idle share is checked on its own
while the check that holds both ratios is pending, and the placed-cell
ceiling leaves out the spare and tie cells that sign-off's figure counts.

Derivative batten_mrc_r5 plan review
------------------------------------

The review of the plan for the five-read derivative found the three cases
below, and each fix was taken into the plan. It also found that a sector at
five reads takes about 37,804 cycles (limit 37,888), that a stage added to
the five-term sum would be taken from the result ring, and that no register
may stand between an SRAM and its capture register (R14-2).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D5-1
     - With only the read count changed, the testbench fails its
       scale-limit test, since it takes read roles modulo 4 and expects
       four-bit masks. It instantiates the four-read block with no
       parameter, so the derivative's netlist has no such module, and it
       reads the four-read cases, which never enable read 4.
     - serious
     - One testbench for both blocks, with the read count, block, case
       folder and adaptation distance from defines of each design
       description and the four-read values as defaults. Tests that assumed
       four reads are written for N, and five-read cases are generated into
       ``tests/cases/r5``.
     - the derivative's bench, coverage and mutant checks in
       runs/first_r5.rst, and the four-read bench figures, coverage and
       mutant draw there, equal to release 1.4's
   * - D5-2
     - One row of ten SRAMs with 6 um channels leaves no room for the
       capture registers of two sample buffers or for the register port's
       pins between the SRAMs, so the capture-register rule cannot be met
       and the pin script stops.
     - moderate
     - Two rows as one block on the south edge with 12 um channels, the
       block's place chosen by measurement, and a floorplan script and
       check of the derivative's own.
     - the floorplan check of the derivative and the trial of both block
       positions in runs/first_r5.rst
   * - D5-3
     - The cell estimate counted only the scanner, weight and scale units
       of a read and left out its share of the combiner, so the planned
       core started at 53.4% against the floorplan check's 52.5%.
     - moderate
     - About 55,000 cells and a 28,500 um² core, with the outline taken
       from the derivative's own first synthesis.
     - the first synthesis (56,073 cells) and the outline at 52.3% in
       runs/first_r5.rst

Derivative at 1.0 GHz plan review
---------------------------------

The review of the plan for the derivative's 1.0 GHz speed grade, in the
outline and pins of release 1.5 with the RTL and testbench frozen, found the
four cases below, and each fix was taken into the plan. Each row names the
run or test that answers it (Batten-MRC runs, Release 1.6).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16-1
     - 52.5% of the 28,349 um² core leaves 43 um² over release 1.5's
       start. Synthesis at 1.000 ns sized the shared detector 119 um² larger
       in the four-read block, so the derivative's first synthesis at
       1.000 ns would start near 52.8% and fail the floorplan check.
     - high
     - Before the first synthesis at 1.000 ns the derivative's synthesis
       gets a setting of its own: its price on SLVT cells is lowered, so
       that paths are closed by SLVT twins of the same footprint rather than
       larger cells, and the first report gives area beside timing.
     - the synthesis trials at five SLVT prices (the four-read block's 0.3
       started at 53.0%; 0.04 at 52.48%, 38.8 um² over release 1.5) and the
       floorplan check of run R6-1 and of the release run
   * - R16-2
     - At 1.000 ns the add-compare-select loop (+86.4 ps after the clock
       tree of run R5-1 at 1.111 ns) and the clock-gate enables (+115.4 ps)
       would fall to about -24.7 and +4.3 ps, under the +15 ps goal, and the
       plan named only five classes.
     - high
     - Both classes are in the budget, and the goal holds in every class;
       the detector, whose RTL the frozen four-read netlist shares, is closed
       by Vt and placement, and the result ring's two free stages are the
       only registers that may move.
     - the first report by class of run R6-1 (after the clock tree the loop
       had +78.2 ps and the enables +151.1 ps, every class +28.2 ps or more)
       and the sign-off timing of the release run, whose worst path at SS
       is over +15 ps in every class
   * - R16-3
     - SRAM read data had +610.6 ps at 1.111 ns; every form of holding the
       capture registers in release 1.5 raised routing overflow and moved the
       long wire onto the scanner and serializer paths, which fail first at
       1.000 ns.
     - medium
     - The capture registers stay placed freely, the item leaves the closure
       work, and the fifth sample buffer's long read nets stay a listed
       weakness.
     - the SRAM read-data class of run R6-1 (+507.7 ps after the clock tree)
       and the read-net lengths measured on its placement, listed in the
       README
   * - R16-4
     - ``make signoff`` rebuilds the four-read block from the same synthesis
       script, hooks and constraints, so a setting changed there for the
       derivative moves the four-read DEF and power table off release 1.4's,
       and nothing compares them before the release run.
     - medium
     - Every choice for the derivative alone goes into its own settings
       with today's values as defaults, and CI compares the four-read
       synthesized netlist with release 1.4's.
     - ``make netlist-check`` in CI, seen to fail on a four-read netlist
       synthesized with the derivative's SLVT price (Own checks on bad
       inputs), and the release run's four-read DEF
