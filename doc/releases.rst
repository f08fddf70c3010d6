Batten-MRC releases
===================

Batten-MRC is one flat block on ASAP7, ``batten_mrc``, with seven 256x64
SRAMs and about 50,000 cells, and from release 1.5 its five-read derivative
``batten_mrc_r5`` with ten, at 1.0 GHz from release 1.6 on. A release is a commit from which ``make
signoff`` rebuilds the layouts, the hand-off views and the power tables on a
clean checkout, and then runs the sign-off command and the project's own
checks on them. Releases 1.1 and 1.3 are ECOs on the routed layout of the
release before, so their build first rebuilds that layout. Outline, pins and
pass-through pin order have not changed since release 1.0, and from release
1.2 on sign-off holds the layout to the pin table of release 1.1.

No release is signed off. In every one of them two-read recovery takes more
than the specification's 65% of full-load standard-cell power, and that row
stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Core clock
     - Change
     - Build from a clean checkout
   * - 1.8
     - ``1caf69e``
     - 1.000 ns, both blocks
     - ``core_rst_n`` at least five core cycles; RTL logic, constraints and
       layouts of release 1.7
     - 80 minutes 7 seconds, SIGNOFF PASS with 31 checks (four reads) and
       30 (derivative)
   * - 1.7
     - ``26276b5``
     - 1.000 ns, both blocks
     - the register port's come-up guard bounded in the constraints; both
       blocks laid out again from their netlists
     - 75 minutes 56 seconds, SIGNOFF PASS with 31 checks (four reads) and
       30 (derivative)
   * - 1.6
     - ``06d79c4``
     - 1.000 ns, both blocks
     - five-read derivative closed at 1.0 GHz in release 1.5's outline and
       pins, beside release 1.4's layout
     - 156 minutes 16 seconds, SIGNOFF PASS with 31 checks (four reads) and
       30 (derivative)
   * - 1.5
     - ``1f1e498``
     - 1.000 ns; derivative 1.111 ns
     - five-read derivative signed off beside release 1.4's layout
     - 65 minutes 21 seconds, SIGNOFF PASS with 31 checks (four reads) and 30
       (derivative)
   * - 1.4
     - ``63156bf``
     - 1.000 ns
     - 1.0 GHz speed grade, built again from synthesis
     - 29.6 minutes, SIGNOFF PASS with 30 checks
   * - 1.3
     - ``bcf6622``
     - 1.111 ns
     - STATUS.ERR_ADDR, a metal-only ECO on release 1.2
     - 133 minutes, SIGNOFF PASS with 30 checks (release 1.2) and 31 (ECO)
   * - 1.2
     - ``eb36fb6``
     - 1.111 ns
     - quality counts in the RTL, layout built again for power, area and
       spare cells
     - 66 minutes 44 seconds, SIGNOFF PASS with 30 checks
   * - 1.1
     - ``8b76c30``
     - 1.111 ns
     - sector quality counts, a functional ECO on release 1.0
     - 2 hours 5 minutes, SIGNOFF PASS with 29 checks (release 1.0) and 30
       (ECO)
   * - 1.0
     - ``81296e8``
     - 1.111 ns
     - first release
     - 43 minutes 34 seconds, SIGNOFF PASS with 29 checks

Every build passed the sign-off command and failed on the project's checks
alone, as each release expected. Each one is recorded in Batten-MRC runs,
under the title of its release.

Release 1.8
-----------

Release 1.8 is commit ``1caf69e``. It raises the shortest
``core_rst_n`` that the documents allow from four to five ``core_clk``
cycles (Batten-MRC interface, Ports). The register port's come-up guard of
release 1.7 needs the core reset seen on at least four core edges, and a
reset of exactly four cycles whose edges fall inside its synchronizer's
sampling window may be seen on three; a write pending across two such resets
close together could then be executed twice at any delay on the crossing
wires. Five cycles are seen on four edges at any phase (Batten-MRC
specification, Crossings). ``fabric_rst_n`` keeps its four fabric cycles.

The crossing test now also resolves both edges of the second reset to the
short side. At four cycles it failed (875 of 43,200 trials executed the
write twice, every one with the edges resolved short); at five it passes all
43,200 trials in both blocks (Batten-MRC runs, Release 1.8).

No RTL logic, constraint or layout changed; the RTL changed in one comment.
The release build (Batten-MRC runs, Release 1.8, run ``release18``) gave
SIGNOFF PASS for both blocks with the netlists and routed DEFs of release
1.7, so its figures are those of release 1.7.

Release 1.7
-----------

Release 1.7 is commit ``26276b5``. It mends the register port's come-up
after a core reset. The core comes up when it sees the front end's
confirmation on two samples in a row, and a confirmation left from before a
short core reset could still be on its way at both samples if the crossing
wires were slow. The core then took a request meant for before the reset,
and a write pending across two core resets close together was executed
twice. The guard holds if the delay of ``up`` into the front end, added to
that of ``confirm`` or ``request`` into the core, stays under five core
periods less two fabric periods, 1,000 ps at 1.0 GHz and 500 MHz (Batten-MRC
specification, Crossings). The functional constraints now bound each of the
three paths to 400 ps, and sign-off times them; synthesis leaves the bounds
out.

A new test, ``make crossing-test``, runs the register port with transport
delays on every crossing wire at the bounds that the functional constraints
give, through two core resets close together with a write pending. On the
constraints before the mend it failed (1,833 of 21,600 trials executed the
write twice); with the bounds it passes all 21,600 trials.

No RTL logic changed, and both synthesized netlists are those of the
releases before (four reads: release 1.4's; derivative: release 1.6's). The
flow reads the bounds, so both blocks were laid out again; the flow's hold
guard went from 13 to 16 ps after the derivative's first new layout missed
its hold goal by 0.05 ps on two pass-through inputs. Outline, pins, pin
tables and pass-through pin orders are unchanged. The figures of both
layouts are those of run R7-2 (Batten-MRC runs, Release 1.7): setup +37.8
and +42.3 ps at SS, hold +7.4 and +3.3 ps at FF, 13.95 and 15.47 mW of cells
and clock trees at full load, two-read recovery 87.7% and 81.0%, still open.

The documents also state, where they were wrong or silent: ``s_axis_tready``
after a START taken while discarding, the pass-through through a fabric
reset, the clock relation (``core_clk`` at least as fast as ``fabric_clk``;
``fabric_clk`` may stop while the register port is idle), the cycles to load
a window (at most 585 and 732), the closing beat after an ABORT with the
first beat on offer, commands while a closing beat waits, BUSY after an
ABORT with nothing to send, ERR_READ alone on a beat with ``tlast``, no error
bit for dropped beats while discarding, SCALE_r after ABORT, the DEPTH_SEL
values and ``cfg_ack`` in a fabric reset (Batten-MRC interface).

Release 1.6
-----------

Release 1.6 is commit ``06d79c4``. It closes the five-read derivative ``batten_mrc_r5`` at a core
period of 1.000 ns (1.0 GHz, the 4.0 GS/s sample clock divided by four) in
the outline, pin table and pass-through pin order of release 1.5, so that it
drops into the chip's floorplan in its place. The part also serves the
900 MHz drive, so it replaces the 1.111 ns derivative, and release 1.5 stays
buildable from its commit. The four-read block keeps release 1.4's
synthesized netlist and routed DEF (``f8e904f56d6d548bd2035932c8bdbeae``).
No RTL file and no testbench file changed.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Change
     - Effect
   * - Derivative's period
     - its design description, configuration, constraints and build take a
       core period of 1.000 ns; the functional-mode scan port budget is
       250 ps, the core reset and the crossings into the core clock are
       bounded by 1,000 ps; a period goal of 1.000 ns in
       ``signoff/batten_mrc_r5.toml``
     - every bench, gate-level, mutant and activity run of the derivative
       clocks at 1.000 ns, and the power scripts refuse other windows
   * - Derivative's synthesis
     - its own price on SLVT cells (``SYNTH_LEAK_PRICE=0.04``, the four-read
       block keeps 0.3)
     - starts at 52.4% of the fixed core by the floorplan check, where the
       four-read price gave 53.0% (Batten-MRC runs, Release 1.6, Synthesis
       at 1.000 ns)
   * - Four-read netlist check
     - ``make netlist-check`` compares the four-read synthesized netlist
       with release 1.4's by its MD5, in continuous integration
     - a change for the derivative that moves the four-read block fails
       before the release build
   * - Release targets of the derivative
     - ``make r5-release_targets``: full-load cell power at most 16.0 mW
       (release 1.5's 13.73 mW scaled to 1.0 GHz, plus 5%), idle at most 15%,
       hold buffers at most 1,000 and placed cells at most 66,149 without
       the spare and tie cells, at 1.000 ns
     - part of ``make signoff`` for the derivative
   * - Drifting-phase runs
     - the derivative's at 0.997 and 1.003 ns beside 1.108 and 1.114 ns
     - 48 runs in continuous integration
   * - Layout
     - none: the first report by class after the clock tree had every class
       at +28.2 ps or more, and sign-off +34.9 ps
     - the derivative's layout comes from the settings of release 1.5

Figures
~~~~~~~

The figures come from ``make signoff`` on a clean checkout of the release
commit with an empty ``build/`` (run ``release16``, Batten-MRC runs, Release
1.6), which gave ``SIGNOFF PASS`` on both configurations (31 and 30 checks)
and failed on the two power ratios alone. The four-read block's figures are
those of release 1.4, from the same synthesized netlist and routed DEF. The
derivative's equal those of run R6-2, from the same routed DEF.

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - Derivative, 1.000 ns
     - Source
   * - Core period
     - at most 1.000 ns
     - 1.000 ns
     - sign-off goal
   * - Setup at SS, functional mode
     - at least +15 ps in every class
     - +34.9 ps, defect scanner 0's ``oldest`` into its ``base_part``
     - sign-off goal
   * - Hold at FF, both modes
     - at least +3 ps
     - +9.1 ps, a survivor shift of the detector
     - sign-off goals
   * - Scan shift mode, setup at SS
     - met
     - +762.4 ps
     - sign-off
   * - Sector, stream, adaptation loop
     - at most 37,888 and 36,900 cycles; 20 cycles
     - 37,802, 36,856 and 15
     - testbench at 1.000 ns
   * - Placed cells with spare and tie cells
     - at most 66,689
     - 63,229 (56,826 synthesized)
     - sign-off goal
   * - Starting utilization
     - at most 52.5%
     - 52.4%
     - floorplan check
   * - Hold buffers
     - at most 1,000
     - 669
     - ``make r5-release_targets``
   * - Cells and clock trees, full load, TT, 1.0 GHz
     - at most 16.0 mW
     - 15.69 mW, 16.1 pJ a sample
     - ``make r5-release_targets``
   * - Idle and two-read standard-cell power
     - at most 15%; at most 65%
     - 7.1%; 81.1%, open
     - ``make r5-release_targets``, ``make r5-power_ratios``
   * - Vt mix
     - SLVT at most 25% of cells
     - SLVT 16.4% (13.0% of area), leakage at TT 0.153 mW (release 1.5:
       3.4%, 0.085 mW)
     - ``make r5-vt_share``, power table
   * - Gated flip-flops
     - at least 90%
     - 99.7% of 9,252
     - ``make r5-gated_share``
   * - Static IR drop
     - at most 3% per rail
     - 0.53% VDD, 0.63% VSS; with 2.22 mW an SRAM about 0.59% and 0.70%
     - sign-off ir; the scaled figure an estimate
   * - Outline, pin table, pass-through pin order
     - those of release 1.5
     - compared, equal
     - sign-off rebuilt
   * - Four-read synthesized netlist
     - release 1.4's
     - MD5 757aefdc, equal
     - ``make netlist-check``

Known weaknesses of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The two-read row stays open in both blocks.
- The fourth and fifth sample buffers' read nets take 10,500 of 15,845 um of
  SRAM read wiring, and global routing ends with 63 overflowing edges on M6
  over the SRAMs, which detailed routing clears. The capture registers stay
  placed freely (design review, R16-3).
- Hold needs 669 buffers, against 231 at 1.111 ns.
- The starting utilization is 52.4% against 52.5%: 4.7 um² of cells remain
  before the floorplan check fails.
- The 2.22 mW of an SRAM at 1.0 GHz, and the drop scaled with it, are
  estimates; sign-off counts the specification's 2.0 mW.
- Mutants 16, 90, 95 and 112 of the derivative's draw and 24 and 27 of the
  four-read one survive.

Release 1.5
-----------

Release 1.5 is commit ``1f1e498``. It adds the five-read derivative ``batten_mrc_r5`` (Batten-MRC
specification, Five-read derivative) beside the four-read block of release
1.4, whose RTL, layout and routed DEF it keeps
(``f8e904f56d6d548bd2035932c8bdbeae``). The derivative is a top of its own
around ``batten_mrc`` at five reads, with ten 256x64 SRAMs in two rows on the
south edge, clocked at 1.111 ns (900 MHz). Its outline is frozen from this
release on: die 225.936 x 146.070 um (33,002 um², the locked limit is
33,020), core 212.976 x 133.110 um (28,349 um²). Its pin sides, its pin
table and its pass-through pin order are committed and compared at sign-off
(``doc/pin_table_r5.txt``, ``doc/pt_pin_order_r5.txt``), as release 1.1's are
for the four-read block, and so is its power table
(``doc/power_table_r5.rst``).

The RTL is that of release 1.4. Release 1.5 changes the derivative's
floorplan scripts, the checks, the testbench's fabric reset and ABORT runs,
continuous integration and the build, which now signs off both blocks.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Change
     - Effect
   * - Derivative's goals
     - setup at SS at least +15 ps, hold at FF at least +3 ps in both modes,
       at most 66,689 placed cells (the first pass's 60,135 without spare
       and tie cells plus 10%, with the 540 spare and tie cells), in
       ``signoff/batten_mrc_r5.toml`` with their reasons
     - the sign-off command judges eight goals on each block
   * - Capture registers of the sample buffers
     - regions that hold the sample buffers' capture registers beside their
       read pins (``SRAM_CAPTURE`` in ``flow/r5/floorplan.tcl``), tried in
       three forms
     - every form raised global-route overflow above the first pass's 12
       edges, so none was kept and the layout is the first pass's
       (Batten-MRC runs, Release 1.5, Capture registers of the sample
       buffers)
   * - Hand-off of the derivative
     - GDS, LEF, Liberty at SS and FF, netlist, SPEF and the SDC of each mode
       in ``build/r5/handoff``, with the checks of the views; power table of
       the three workloads at five reads; a section of the integration notes
     - ``make signoff`` builds them and compares the committed tables
   * - Testbench
     - the ``fabric_reset`` run holds the fabric reset low for the four
       cycles of the interface specification; the ``stream_errors`` run
       sweeps ABORT against registered input beats
     - Batten-MRC runs, Surviving mutants
   * - Layout check
     - the derivative's SRAMs are held to the site grid in x and their M4
       pins to the M4 tracks (``MACRO_ROWS=tracks``), since its upper row
       stands ten M4 pitches above the lower one
     - the derivative's layout checks pass in continuous integration
   * - Continuous integration
     - the derivative's flow through global placement with the constraint,
       macro, supply and equivalence checks, its floorplan and scan check,
       early sign-off, coverage and mutants, beside the four-read block's,
       both blocks' parts side by side
     - Batten-MRC runs, Release 1.5, Continuous integration

Figures
~~~~~~~

The figures of both blocks come from ``make signoff`` on a clean checkout of
the release commit, beside the locked limits and with an empty ``build/``
(Batten-MRC runs, Release 1.5). The four-read block's are those of release
1.4, from the same routed DEF.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification or release goal
     - Four-read block, 1.000 ns
     - Five-read derivative, 1.111 ns
     - Source
   * - Setup at SS, functional mode
     - at least +15 ps
     - +32.1 ps
     - +48.1 ps, defect scanner 0's word into the pass's ``mean``
     - sign-off goal
   * - Hold at FF, both modes
     - at least +3 ps
     - +6.6 ps
     - +6.9 ps, pass-through input ``pt_in[57]`` into its west stage
     - sign-off goals
   * - Scan shift mode, 100 MHz, setup at SS
     - met
     - +818.7 ps
     - +901.1 ps
     - sign-off, shift
   * - Port budgets
     - scan 250 ps at 1.000 ns, 278 ps at 1.111 ns; others as release 1.4
     - met, port registers within 9.6 ps of the mean
     - met, within 17.2 ps (core clock) and 6.0 ps (fabric clock) at SS
     - sign-off clocks
   * - Sector, stream, adaptation loop
     - at most 37,888 and 36,900 cycles; 20 cycles
     - 37,658, 36,856 and 15
     - 37,799, 36,856 and 15
     - testbench at the core period
   * - Die
     - fixed; derivative at most 33,020 um²
     - 26,886 um²
     - 33,002 um²
     - sign-off goal
   * - Cells
     - about 50,000 at four reads
     - 49,930 synthesized, 55,051 placed
     - 56,063 synthesized, 60,675 placed
     - sign-off size and placement
   * - Placed cells with the 540 spare and tie cells
     - at most 58,640; 66,689
     - 55,051
     - 60,675
     - sign-off goal
   * - Starting utilization
     - at most 52.5%
     - 51.9%
     - 52.3%
     - floorplan check
   * - Hold buffers in the final netlist
     - at most 1,000 at four reads
     - 462
     - 231, counted as ``make release_targets`` counts them
     - final netlist
   * - Cells and clock trees, full load, TT
     - at most 14.2 mW at four reads and 1.0 GHz
     - 13.97 mW
     - 13.73 mW, 42.42 mW with the ten SRAMs' typical model
     - power table, sign-off power
   * - Idle standard-cell power
     - at most 15% of full load
     - 6.4%
     - 6.6%
     - ``make power_ratios``
   * - Two-read standard-cell power
     - at most 65% of full load
     - 87.7%, open
     - 80.7%, open
     - ``make power_ratios``
   * - Vt mix of the standard cells
     - SLVT at most 25% of cells
     - LVT 89.8%, SLVT 10.2% (8.0% of area)
     - LVT 96.6%, SLVT 3.4% (2.8% of area)
     - ``make vt_share``
   * - Gated flip-flops
     - at least 90%
     - 99.6% of 7,926
     - 99.7% of 9,252
     - ``make gated_share``
   * - Static IR drop
     - at most 3% per rail
     - 0.95% VDD, 0.84% VSS
     - 1.19% VDD, 0.94% VSS
     - sign-off ir
   * - DRC, LVS, equivalence, routing
     - clean, signals up to M7
     - passed, signals M2 to M7
     - passed, signals M2 to M7, no router violation
     - sign-off
   * - Coverage and mutants
     - 90%; mutants 85% of all and 70% of control
     - 100% and 99.8%; 28 of 30, 20 of 20
     - 100% and 99.8%; 29 of 30, 17 of 20
     - sign-off
   * - Scan chains and four-state reset
     - every chain shifts, no unknown control output
     - 9 chains, both passed
     - 9 chains (eight core chains of 1,146 or 1,147 flip-flops and the
       fabric clock's 659), both passed
     - ``make scan_shift``, ``make reset_xcheck``

Neither block is signed off: two-read recovery takes more than 65% of
full-load standard-cell power in both, and ``power_ratios`` and
``batten_mrc_r5.power_ratios`` stand in ``signoff/pending``. The SRAM power,
and the drop that it implies, rest on the SRAMs' typical-only model and are
estimates.

Known weaknesses of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The fifth sample buffer's read nets are 4,543 of the 8,666 um of SRAM read
  wiring. Its bits drive the serializer's and its scanner's capture gates
  directly, and every region that held the registers beside the pins raised
  global-route overflow.
- Its south pins follow the SRAM block, which a chip's floorplan must meet.
- It shares ``constraints/func.sdc`` and ``constraints/shift.sdc`` with the
  four-read block and takes its period from ``CORE_PERIOD_PS``; read without
  it, they time the core at 1.000 ns. The hand-off's SDC files hold the
  numbers of 1.111 ns.
- Mutants 16, 90, 95 and 112 of its draw survive (Batten-MRC runs, Surviving
  mutants).

Release 1.4
-----------

Release 1.4 is commit ``63156bf``, the 1.0 GHz speed grade of the block for
a channel that samples at 4.0 GS/s. It keeps the outline, pins and
pass-through pin order of releases 1.1 to 1.3, so that a chip's floorplan
stands. It is built again from synthesis, with STATUS.ERR_ADDR of release 1.3
folded into the RTL and the reference model. The function seen at the ports
is that of release 1.3, and the testbench is the one that release 1.3 ran.
The same layout serves a chip that clocks the block at 900 MHz.

The core clock is 1.000 ns with the uncertainty, derates and port budgets of
release 1.3. The fabric clock stays at 500 MHz and scan shift at 100 MHz.
Every figure derived from the core period was derived again: the
functional-mode scan port budgets (250 ps), the bound that the shift-mode
constraints take from it, and the period and target in ``design.json``, at
which every bench, gate-simulation, mutant and activity run clocks the core
(Batten-MRC interface, Port budgets). The configuration's comments give each
reason.

The RTL of release 1.4 is frozen at commit ``9d5f899``. The commits after it
change the flow, the constraints of the layout, the checks and the records.
The outline is fixed since the freeze of release 1.0: die 203.555 x
132.082 um (26,886 um²), core 190.566 x 119.07 um (22,691 um²).

Changes
~~~~~~~

Each step was measured with the same kind of run as the first report
(Batten-MRC runs, First report at 1.0 GHz and Release 1.4 steps).

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Change
     - Effect
   * - First report
     - P0
     - the release 1.3 function with the release 1.2 flow at 1.000 ns
     - -106.8 ps after placement at 122 endpoints, every one a branch-metric
       register behind the pipeline advance. After the tree and before its
       repair -140.3 ps, with clock-gate enables (-23.5 ps), branch metrics
       (-13.6 ps) and defect scanners (-7.1 ps) failing as well. Routed, it
       closed at +46.4 ps, but with 1,162 hold buffers and 12.4% SLVT.
   * - 1, RTL
     - P1
     - the branch-metric registers lose a data enable that their clock gate
       already gives
     - the pipeline-advance class went from -106.8 to +163.6 ps after
       placement
   * - 2, RTL
     - P2
     - a third stage in the combiner's division, and two result-ring entries
       instead of three, so the adaptation loop keeps its 24-sample distance
       and the cycle counts stay
     - release 1.3's worst path, ``d1_partial`` into the result ring, went
       from -0.8 to +197.2 ps in synthesis. The whole block went from -2.7 to
       +4.2 ps after placement and to +18.9 ps after the tree with its
       repair. The RTL was frozen here, within 5% of 1.000 ns after the tree.
   * - 3, layout
     - L1
     - hold is repaired only at ends that miss a 13 ps guard in the flow, the
       data inputs' port buffers are delay cells, and the clock branches of
       port registers and SRAM gates are set by measured arrival after the
       tree
     - hold buffers went from 848 to 462, and setup at sign-off from +30.9
       to +32.1 ps (Batten-MRC runs, Hold buffers at 1.0 GHz). Run L1 is the
       release layout.

Figures
~~~~~~~

The figures of release 1.4 come from ``make signoff`` on a clean checkout of
``63156bf``, beside the locked limits and with an empty ``build/``. It
rebuilt the layout with the same routed DEF as the sign-off build that wrote
the record (committed in ``2cd7384``), the hand-off views, the power table
and the breakdowns. The sign-off command gave SIGNOFF PASS with 30 checks,
with the record, the eight goals and the rebuilt pin order, pin table of
release 1.1 and power table compared. Every project check passed but
``power_ratios`` (Batten-MRC runs, Release 1.4). Release 1.3 figures are
those of its own release build, except its 13.44 mW, which is the release 1.3
layout clocked at 1.0 GHz (Batten-MRC runs, Release 1.3 at 1.0 GHz).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification or release goal
     - Release 1.4 at 1.000 ns
     - Release 1.3 at 1.111 ns
     - Source
   * - Core clock period
     - at most 1.000 ns
     - 1.000 ns
     - 1.111 ns
     - sign-off goal ``period_core_clk_ns``
   * - Setup at SS, functional mode
     - at least +15 ps
     - +32.1 ps, combiner ``s_weight`` into ``d1_partial``
     - +46.4 ps
     - sign-off goal
   * - Hold at FF, both modes
     - at least +3 ps
     - +6.6 ps, a scan link in defect scanner 0
     - +7.3 ps
     - sign-off goals
   * - Scan shift mode, 100 MHz, setup at SS
     - met
     - +818.7 ps
     - +909.7 ps
     - sign-off, shift
   * - Fabric clock, 2.0 ns
     - met
     - met
     - met
     - sign-off slack
   * - Port budgets
     - 500, 450, 1,100 and 1,000 ps; scan 250 ps (278 ps at 1.111 ns)
     - met, port registers within 9.6 ps of the mean
     - met, within 18.6 ps
     - sign-off clocks, ``make views``
   * - Sector, stream, adaptation loop
     - at most 37,888 and 36,900 cycles; 20 cycles
     - 37,658, 36,856 and 15
     - 37,655, 36,856 and 15
     - testbench at the core period
   * - Cells
     - about 50,000
     - 49,930 synthesized (49,765 logic), 55,051 placed
     - 48,518 synthesized, 53,352 placed
     - sign-off size and placement
   * - Placed cells, spare and tie cells aside
     - at most 58,100
     - 54,511
     - 52,812
     - ``make release_targets``; sign-off goal of 58,640 with the 540
   * - Starting utilization
     - at most 52.5%
     - 51.9%
     - 51.1% to 51.9% over releases 1.0 to 1.2
     - floorplan check
   * - Hold buffers in the final netlist
     - at most 1,000
     - 462
     - 683
     - ``make release_targets``
   * - Cells and clock trees, full load, four reads, TT
     - at most 14.2 mW at 1.0 GHz
     - 13.97 mW
     - 12.19 mW at 900 MHz; 13.44 mW at 1.0 GHz
     - ``make release_targets``
   * - Idle standard-cell power
     - at most 15% of full load
     - 6.4%
     - 6.1%
     - ``make release_targets``, ``make power_ratios``
   * - Two-read standard-cell power
     - reported; 65% open
     - 87.7%
     - 87.3%
     - ``make power_ratios``
   * - SLVT share
     - at most 25% of cells
     - 10.2% (8.0% of cell area)
     - 3.3%
     - ``make vt_share``
   * - Leakage of cells and trees, full load
     - reported
     - 0.105 mW at TT, 0.846 mW at SS
     - 0.076 mW and 0.673 mW
     - power table
   * - Gated flip-flops
     - at least 90%
     - 99.6% of 7,926
     - 99.6% of 7,890
     - ``make gated_share``
   * - Static IR drop
     - at most 3% per rail, 2.0 mW an SRAM
     - 0.95% VDD, 0.84% VSS
     - 0.81% VDD, 0.91% VSS
     - sign-off ir
   * - Outline, pins and pass-through pin order
     - those of release 1.1
     - unchanged
     - unchanged
     - sign-off rebuilt pin table and pin order
   * - Routing layers
     - signals M1 to M7, power M8 and M9
     - signals M2 to M7
     - the same
     - sign-off routing
   * - DRC and LVS
     - clean
     - 0 markers beyond the stock classes, LVS clean
     - the same
     - sign-off drc, lvs
   * - Equivalence
     - RTL and netlist
     - passed
     - passed
     - sign-off equiv
   * - Coverage and mutants
     - 90%; 26 of 30, 14 of 20
     - 100% and 99.8%; 28 of 30, 20 of 20
     - the same
     - sign-off
   * - Scan chains
     - each of one clock, balanced within 2%
     - 9 chains, 980 or 981 flops on ``core_clk``, 659 on ``fabric_clk``;
       all shift
     - 9 chains
     - floorplan check, ``make scan_shift``
   * - Four-state reset
     - RTL and netlist
     - passed
     - passed
     - ``make reset_xcheck``

Power and energy per combined sample, at full load with four reads, TT and
1.0 GHz, from the same build (Batten-MRC integration notes, Power):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.4
     - Release 1.3 at 900 MHz
   * - The block, SRAMs by their typical-only model
     - 21.72 mW, 22.2 pJ a sample
     - 19.34 mW, 22.0 pJ
   * - Cells and clock trees, pass-through aside
     - 13.97 mW, 14.3 pJ a sample
     - 12.19 mW, 13.8 pJ
   * - The block with each active SRAM at about 2.22 mW (estimate)
     - about 30.4 mW, 31.0 pJ a sample
     -

The energy counts the 36,864 combined samples of a sector over its 37,653 ns
window. The 2.22 mW is the specification's 2.0 mW at 900 MHz scaled to
1.0 GHz. Two-read recovery takes 18.03 mW and idle 2.17 mW at TT. At SS the
three workloads take 19.99, 16.67 and 2.99 mW.

Of the 0.53 mW of cells and trees that release 1.4 adds to the release 1.3
layout clocked at 1.0 GHz (13.44 mW), 0.23 mW is repair buffers and 0.16 mW
the detector's logic, upsized and partly SLVT. A further 0.11 mW is the
flops' clock pins and the clock buffers, with 36 more registers, and 0.03 mW
is leakage (Batten-MRC runs, Release 1.4 steps and Release 1.3 at 1.0 GHz).
The breakdown of release 1.2 taken again at 1.0 GHz, with every repair
buffer traced to its net and to the stage that put it in, is in Batten-MRC
runs, Release 1.3 at 1.0 GHz, and is rebuilt by ``make power_breakdown``.

Closed and open
~~~~~~~~~~~~~~~

The release build closed function and testbench at 1.000 ns, equivalence,
crossings, and timing in both modes at every corner with the goals of
1.000 ns, +15 ps of setup at SS and +3 ps of hold at FF. It also closed the
electrical rules, clocks, port budgets, placement, routing, grid, IR drop,
DRC, LVS, coverage, mutants, the throughput and die area, and the outline,
pins and pin order of release 1.1. The project's checks passed on the
placed-cell ceiling, the starting utilization, the hold-buffer ceiling, the
full-load power goal at 1.0 GHz, the idle share, the Vt mix, the gated share,
the scan shift and the four-state reset. The same build made and checked the
hand-off views of release 1.4 and gathered them in ``build/handoff``: GDS,
LEF, SS and FF Liberty, netlist, the SPEF and the stand-alone SDC of each
mode at each corner, the pin order, the scan chain description and the power
of the three workloads at 1.0 GHz. The pin table that sign-off holds to
release 1.1's stays in ``build/views``.

One row is open, ``power_ratios``. Two-read recovery takes 87.7% of
full-load standard-cell power against the specification's 65%. Idle takes
6.4% against 15% and is checked on its own by ``make release_targets``.
SIGNOFF PASS covers every other item, and ``make signoff`` fails on this
project check alone. The two reads that are switched off save 0.86 mW each at
1.0 GHz, while the detector, filter, output and combiner tail work on every
sample, and the detector's logic alone takes 3.15 mW. The attempts of release
1.0 on the shared logic are in Batten-MRC runs, Power ratios. Releases 1.2
and 1.4 lowered or raised both loaded runs together and left their ratio
where it was.

The SRAM power is an estimate, not a measurement. The locked limits take the
specification's 2.0 mW for each active SRAM, its figure at 900 MHz, which
scales to about 2.22 mW at 1.0 GHz. The integration notes give that figure
and the IR drop that it implies, 0.99% to 1.05% on VDD, scaled from the
sign-off figure (Batten-MRC integration notes, Power).

Weaknesses
~~~~~~~~~~

* At 1.000 ns the fabric clock is exactly half the core clock with a fixed
  phase, so every bench run of release 1.4 sees the crossings of the register
  port and the resets at one phase only (Batten-MRC specification,
  Crossings). The bench of release 1.3, at 1.111 ns, saw them at drifting
  phases on the same synchronizers.
* Hold at FF is +6.6 ps at its worst, 3.6 ps over the goal. The sign-off
  report's five worst hold ends of each clock are all scan links between
  neighbouring flops, at +6.6 to +8.9 ps (Batten-MRC runs, Release 1.4).
  That margin, and the margin of the ``pt_in`` ends, whose hold budget in the
  specification is 0 ps, rests on the flow's hold guard, the HB4 port buffers
  and the measured clock branches. All of these follow the placement of a run
  (Batten-MRC runs, Hold buffers at 1.0 GHz).
* Three quarters of the repair buffers' power comes from the repair passes
  inside timing-driven placement. Their logs do not say which buffer went in
  for slew, capacitance, fanout or setup, so the power breakdown traces those
  buffers to their nets but gives their reason as not recorded (Batten-MRC
  runs, Release 1.4; ``make power_breakdown``).
* The SRAMs' power and the IR drop rest on the SRAM's typical-only model and
  on the specification's 2.0 mW an active SRAM at 900 MHz. The 2.22 mW at
  1.0 GHz and the drop that it implies are estimates scaled by hand
  (Batten-MRC integration notes, Power).
* Two mutants of the default draw survive because no port can see them. The
  erased flag of a weight lane stuck at 0 changes only the base weight of an
  erased sample. That weight is written with its defect flags in the same
  cycle and never enters the combiner, since an erased read is left out of
  the weight and product sums. The missing clear of one state's stored
  survivor bits 4 to 14 leaves old bits that are shifted out at least five
  places before any tentative decision or decision reads them, at every
  depth. The extra draws with seeds 2 and 3 leave eight more that no port can
  see, and one that only delays an acknowledge by a fabric cycle (Batten-MRC
  runs, Surviving mutants).
* The four-state reset check is X-optimistic on the RTL. Its run on the
  netlist is the one that counts.
* The pass-through bus is not held to M6, and the SRAMs' own registers are
  not held to their channels, as the plan proposed. Both routed clean without
  it.
* The delivered constraints stand alone but hold numbers for one layout, and
  must be rebuilt with it. In the shift mode they need the kit's sequential
  Liberty without the clock gate's ``when`` condition, as sign-off reads it.
* The quality unit's registered stage has a clear branch that no port can
  see. No beat can be transferred around a START, and during a core reset the
  other branch loads 0 anyway. With that branch changed every run still
  passes, so a mutant drawn there would survive. The exact cycle of a read
  against a count update is not visible at the ports either, and the quality
  run checks its bounds and order.
* Three ERR_ADDR checks of the bench were never seen to fail on a planted
  fault: that ``cfg_ack`` rises for a write pending during a core reset, that
  such a write is never acknowledged twice, and that a STATUS read gives no
  extra ``cfg_ack``. They follow the pattern of the bench's existing checks
  of the register port.
* The power of each step is one activity run of each workload on each
  layout. Differences under 0.1 mW between layouts are within the spread that
  small moves of placement and tree cause.
* 480 spare cells in 22 groups and 60 tie cells stand unused in the layout,
  as in release 1.2 (Batten-MRC integration notes, Spare cells).
* Sign-off's DRC deck runs on 59 of the die's 294 windows of its default
  draw. The router found no violation on the whole die, and other draws were
  not run for release 1.4.

Release 1.3
-----------

Release 1.3 is commit ``bcf6622``. It added STATUS bit 21, ERR_ADDR, which
is set by a register write to an address that holds no writable register
(ID, the two quality counts, each SCALE_r and every unmapped address). Writing
1 to it clears it, and so does a core reset (Batten-MRC interface, Address
errors). It was a metal-only ECO on the routed layout of release 1.2. Fifteen
of its spare cells carried it, no cell was added, removed, moved or resized,
and only the 37 nets whose pins changed were routed again, on M2 to M4 with
V1 to V3 (Batten-MRC runs, Release 1.3 ECO). The masks made again were V1,
M2, V2, M3, V3 and M4.

At its release commit the change to the RTL, the reference model and the
testbench was kept as patches in ``eco/``, with the ECO's own sign-off
configuration and scripts. Release 1.4 folded the change into ``rtl/`` and
took them off the head.

``make signoff`` on a clean checkout of ``bcf6622``, beside the locked
limits of its time and with an empty ``build/``, took 133 minutes. It rebuilt
the release 1.2 layout with the same routed DEF and gave SIGNOFF PASS on its
configuration (30 checks, record compared). It then made the ECO layout and
gave SIGNOFF PASS on the ECO configuration with 31 checks: the [frozen] table
with all 19 items, equivalence, bench, gate simulation, coverage and mutants
over the patched RTL, timing, DRC, LVS, IR drop, the record and the rebuilt
tables. Every project check passed in both configurations but
``power_ratios`` and the full-load goal of release 1.2 (Batten-MRC runs,
Release 1.3).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification or release goal
     - Release 1.3
     - Release 1.2
     - Source
   * - Core clock, setup at SS, functional mode
     - +30 ps at 1.111 ns
     - +46.4 ps
     - +46.4 ps
     - sign-off goal
   * - Hold at FF, both modes
     - +3 ps
     - +7.3 ps
     - +7.3 ps
     - sign-off goals
   * - Scan shift mode, setup at SS
     - 100 MHz
     - +909.7 ps
     - +911.6 ps
     - sign-off, shift
   * - Cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
     -
     - sign-off [frozen] goals
   * - Nets rerouted
     - at most the 37 that the change touches
     - 37
     -
     - sign-off [frozen] goal; Batten-MRC runs, Release 1.3 ECO
   * - Pins, pin order, outline
     - those of release 1.1
     - unchanged
     - unchanged
     - sign-off [frozen], rebuilt pin table
   * - Gated flip-flops
     - at least 90%
     - 99.6% of 7,890
     - 99.6% of 7,889
     - ``make gated_share``
   * - SLVT share
     - at most 25%
     - 3.3%
     - 3.3%
     - ``make vt_share``
   * - Cells and clock trees, full load, TT, 900 MHz
     - within 0.05 mW of 12.19 mW
     - 12.19 mW (+0.00)
     - 12.19 mW
     - ``make release_targets``
   * - Two-read standard-cell power
     - reported; 65% open
     - 87.3%
     - 87.3%
     - ``make power_ratios``
   * - Coverage and mutants
     - 90%; 26 of 30, 14 of 20
     - 100% and 99.8%; 28 of 30, 20 of 20
     - the same
     - sign-off, over the patched RTL
   * - Sector and stream
     - at most 37,888 and 36,900 cycles
     - 37,655 and 36,856
     - the same
     - testbench, workload

Release 1.3 is not signed off. Two-read recovery takes 87.3% of full-load
standard-cell power against 65%, and full-load cell power stayed at
12.19 mW against the 11.6 mW goal of release 1.2.

Besides the weaknesses of release 1.4 on the mutants, the four-state check,
the pass-through and SRAM registers, the constraints, the quality unit and
the spread of power runs, release 1.3 had these of its ECO (Batten-MRC runs,
Release 1.3 ECO):

* The ECO's timing estimate before routing, with wires estimated from
  placement, was optimistic for hold by up to 2.2 ps on the changed nets and
  by 8.7 ps on the core reset net, against sign-off's extraction. The changed
  nets had 19 ps of hold or more, so no repair was needed.
* The project's equivalence check of the ECO layout proves it only with the
  spare flop renamed to its register in a copy of the netlist. Under its own
  name the search gave no answer in its 600 s. Sign-off's equivalence passes
  on the netlist as it is.
* Sign-off's DRC deck runs on 59 of the die's 294 windows, and whether those
  hold the changed nets was not checked. The router found no violation with
  every other net in place as special wiring.
* 465 spares stay free, with 35 left in group ``registers`` and 14 in
  ``c3r1``.

Release 1.2
-----------

Release 1.2 is commit ``eb36fb6``. It implements the block again from
synthesis, with the sector quality counts of release 1.1 in ``rtl/``, to
recover power and area in the layout and to place spare cells for a
metal-only ECO. Its RTL is frozen at commit ``9f2f1dc``, which folds the
quality counts into ``rtl/`` (one module per file) and runs all twelve runs
of the release 1.1 testbench on the RTL. No RTL change followed. The
testbench, its models and the cases are those of release 1.1, and were
locked at the time.

The layout changes were each measured on their own routed netlist
(Batten-MRC runs, Power and area recovery of release 1.2):

* The scan chains are stitched by clock branch, so that a flop's scan input
  follows a flop of the same clock gate's branch (142 links between branches,
  against 3,222).
* Hold is repaired with the kit's HB delay cells, which the platform had
  barred.
* The pass-through's ``pt_in`` port buffers are HB3 delay cells, and its
  west stage is clocked a level higher in the fabric tree, so its hold budget
  of 0 ps needs no hold buffer.
* The root buffer below each clock gate is sized by its loads, and placement
  runs at a density of 0.70.
* 480 spare cells in 22 groups, with 60 tie cells, stand FIXED over the
  logic, more of them at the registers, sequencer, output and quality counts
  (Batten-MRC integration notes, Spare cells).

Outline, pins and pass-through pin order are those of release 1.1. Sign-off
holds the layout's pin table to the committed table of release 1.1
(``doc/pin_table_1_1.txt``).

``make signoff`` on a clean checkout of ``eb36fb6``, beside the locked
limits and with an empty ``build/``, took 67 minutes. It rebuilt the layout,
whose routed DEF equals that of run ``G1``, which wrote the record. It also
built the hand-off views and the power table, and the sign-off command gave
SIGNOFF PASS with 30 checks, with the lock, the record, the seven goals and
the rebuilt pin order, pin table of release 1.1 and power table compared.
Every project check passed but ``power_ratios`` and the full-load power goal
of ``release_targets`` (Batten-MRC runs, Release 1.2). The figures below come
from that run. Release 1.1 figures are those of its ECO layout. Power and IR
drop rest on the SRAM's typical-only model and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification or release goal
     - Release 1.2
     - Release 1.1
     - Source
   * - Core clock, setup at SS, 0.63 V, 100 C, 5% OCV
     - 1.111 ns, 30 ps uncertainty; release goal +30 ps
     - +46.4 ps
     - +26.0 ps
     - sign-off, func SS, goal
   * - Fabric clock
     - 2.0 ns, 50 ps uncertainty
     - met
     - met
     - sign-off, func SS
   * - Hold at SS, TT and FF
     - 8 ps uncertainty; release goal +3 ps at FF in both modes
     - +7.3 ps (FF, both modes)
     - +3.6 ps (FF)
     - sign-off, goals
   * - Scan shift mode
     - 100 MHz
     - setup +912 ps, hold +7.3 ps
     - setup +931 ps, hold +3.6 ps
     - sign-off, shift
   * - Port budgets
     - 500, 450, 1,100 and 1,000 ps
     - met, port registers within 18.6 ps of the mean
     - met, within 44.4 ps
     - sign-off clocks
   * - Sector of 36 windows, START to last beat
     - at most 37,888 cycles
     - 37,655
     - 37,655
     - testbench, workload
   * - First to last output beat
     - at most 36,900 cycles
     - 36,856
     - 36,856
     - testbench, workload
   * - Tentative decision to branch metric
     - at most 20 cycles
     - 15
     - 15
     - testbench, workload
   * - Cells
     - about 50,000
     - 48,399 synthesized (buffers and ties aside), 53,352 placed
     - 48,399 synthesized, 55,417 placed
     - sign-off size and placement
   * - Placed cells
     - at most 55,417 (release 1.1), spares aside
     - 52,812 without the 540 spare and tie cells, 53,352 with them
     - 55,417
     - sign-off goal on the count with them
   * - Hold buffers in the final netlist
     - at most 1,000
     - 683
     - 3,372 (2,270 counted after the clock tree alone)
     - ``make release_targets``
   * - Cells and clock trees at full load, four reads, TT
     - at most 11.6 mW
     - 12.19 mW, missed
     - 12.88 mW
     - ``make release_targets``
   * - Two-read standard-cell power
     - at most 65% of full load; release goal under 87.4%
     - 87.3%, 65% open
     - 87.4%, open
     - ``make power_ratios``, ``make release_targets``
   * - Idle standard-cell power
     - at most 15% of full load
     - 6.1%
     - 6.5%
     - ``make power_ratios``
   * - SLVT share
     - at most 25% of cells
     - 3.3%
     - 4.8%
     - ``make vt_share``, final netlist
   * - Gated flip-flops
     - at least 90% of the block's own
     - 99.6% of 7,889
     - 99.6% of 7,889
     - ``make gated_share``, final netlist
   * - Static IR drop
     - at most 3% per rail
     - 0.81% VDD, 0.91% VSS
     - 0.93% VDD, 0.80% VSS
     - sign-off ir
   * - Outline, pins and pin order
     - those of release 1.1; die at most 26,900 um²
     - unchanged, die 26,886 um²
     - die 26,886 um²
     - sign-off rebuilt pin table, goals
   * - Spare cells
     - about 1% of the cells
     - 480 and 60 ties, 60.4 um²
     - none
     - ``scripts/spare_cells.py``
   * - Routing layers
     - signals M1 to M7, power M8 and M9
     - signals M2 to M7, power M8 and M9
     - the same
     - sign-off routing
   * - DRC and LVS
     - clean
     - 0 markers beyond the stock classes, LVS clean
     - the same
     - sign-off drc, lvs
   * - Coverage and mutants
     - 90% lines and branches; 26 of 30, 14 of 20
     - 100% and 99.8%; 28 of 30, 20 of 20
     - 100% and 99.8%; 28 of 30, 20 of 20
     - sign-off

Cells and clock trees at full load and TT, by item, come from the same
measurement in both releases (Batten-MRC runs, Power breakdown, and Power
and area recovery of release 1.2). The release build's breakdowns of release
1.2 gave the same figures.

.. list-table:: Cells and clock trees by item (mW)
   :header-rows: 1

   * - Item
     - Release 1.1, full load
     - Release 1.2, full load
     - Change
     - Release 1.1, two-read
     - Release 1.2, two-read
   * - Clock buffers and wires
     - 1.18
     - 0.98
     - -0.20
     - 1.02
     - 0.86
   * - Clock gates
     - 0.25
     - 0.25
     - -0.00
     - 0.23
     - 0.23
   * - Flop clock pins
     - 2.95
     - 2.95
     - +0.00
     - 2.51
     - 2.51
   * - Flop data
     - 1.93
     - 1.91
     - -0.01
     - 1.58
     - 1.57
   * - Logic, detector
     - 2.75
     - 2.77
     - +0.02
     - 2.96
     - 2.98
   * - Logic, combiner
     - 1.20
     - 1.19
     - -0.01
     - 0.81
     - 0.80
   * - Logic, per-read units
     - 0.68
     - 0.68
     - -0.00
     - 0.39
     - 0.40
   * - Logic, other units
     - 0.39
     - 0.40
     - +0.01
     - 0.30
     - 0.31
   * - Hold buffers
     - 0.39
     - 0.02
     - -0.37
     - 0.35
     - 0.02
   * - Other repair buffers
     - 1.08
     - 0.96
     - -0.11
     - 1.02
     - 0.91
   * - Spare cells, switching
     - 0.00
     - 0.00
     - +0.00
     - 0.00
     - 0.00
   * - Leakage
     - 0.09
     - 0.08
     - -0.01
     - 0.09
     - 0.08
   * - Cells and clock trees
     - 12.88
     - 12.19
     - -0.69
     - 11.26
     - 10.64

The block power of the three workloads in release 1.2 comes from the routed
netlist with its parasitics and each run's activity. The SRAMs are counted
by their typical-only model, so every total is an estimate. The
pass-through's own cells take 0.87 mW of each loaded total, against 0.86 mW
in release 1.1, and are left out of the cell figures above.

.. list-table:: Block power of release 1.2 (mW)
   :header-rows: 1

   * - Workload
     - TT
     - SS
   * - Full load, four reads
     - 19.34
     - 17.68
   * - Two-read recovery
     - 16.02
     - 14.67
   * - Idle
     - 2.02
     - 2.62

Release 1.2 is not signed off. Two-read recovery takes 87.3% of full-load
standard-cell power against the specification's 65%, and full-load cell
power is 12.19 mW against the release goal of 11.6 mW, after the attempts
on hold, the clock tree and placement. The flops' clock pins (2.95 mW, of
which 2.39 mW is their own internal power at each edge), the detector's
logic and the flops' data limit it, and the layout cannot reduce them. A
further 5% needs fewer clocked flops or less switching logic in the
detector, which is a change of the RTL (Batten-MRC runs, Power and area
recovery of release 1.2). ``make signoff`` fails on these two checks alone.

Its weaknesses at release were those of release 1.3 without the ECO's, with
three more. The bench did not see the twelfth bit of the path metrics, since
with 11 bits every case of the time gave the same decisions and only the
model's spread test guarded that width (Batten-MRC runs, Surviving mutants,
The twelfth path-metric bit). The extra mutant draws with seeds 2 and 3 left
survivors in the sequencer (``body_write``, ``combine_done``), the input's
``err_last`` clear, the detector's ``depth_32``, ``tent_pending`` and
path-metric clear, the pass-through widening and a synchronizer, with no
better test yet. The spares had not been used, so the steps of a metal-only
change in the integration notes were untried until release 1.3.

Release 1.1
-----------

Release 1.1 is commit ``8b76c30``. It added the sector quality counts, which
firmware reads after each sector to choose between another re-read and the
LDPC decoder. SECTOR_ERASURES (0x0B) counts the erased samples of the output
beats since the last START taken. SECTOR_LOW_REL (0x0C) counts the unerased
samples whose reliability is at or below REL_LOW, a field in WEIGHT bits
15:12 that resets to 5 (Batten-MRC interface, Sector quality counts, and
Batten-MRC specification, Sector quality counts).

It was a functional ECO on the released layout of release 1.0. The change was
kept as patches, which the build applied to a copy of the RTL and testbench,
and the patched synthesis' cones of the changed registers were brought into
the released routed database (Batten-MRC runs, Release 1.1 ECO). Its
sign-off configuration held the ports, pins, pin order, outline, placement
and clock tree to the released layout. The patches, the ECO scripts and that
configuration are at the release commit. The ECO added 542 cells (477 cone
copies, 47 registers and clock gates, 2 clock buffers and 16 hold buffers),
removed 121, moved none of the released cells and routed 916 nets again
(1,155 by sign-off's count, with the neighbours that the router moved). The
delivered constraints stand alone from this release on, one file for each
mode and corner with every port budget as a number.

``make signoff`` on a clean checkout of ``8b76c30``, with an empty
``build/``, rebuilt release 1.0 and gave SIGNOFF PASS on its configuration
(29 checks). It then applied the ECO and gave SIGNOFF PASS on the ECO
configuration (30 checks), and the project's checks passed but for the
two-read power ratio (Batten-MRC runs, Release 1.1). The figures of release
1.1 are those of the sign-off run with the record on the ECO layout, whose
DEF the release build reproduced byte for byte. Release 1.0 figures come
from its own release build.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification or release goal
     - Release 1.1
     - Release 1.0
     - Source
   * - Core clock, setup at SS, 0.63 V, 100 C, 5% OCV
     - 1.111 ns, 30 ps uncertainty
     - +26.0 ps
     - +51.1 ps
     - sign-off, func SS
   * - Fabric clock
     - 2.0 ns, 50 ps uncertainty
     - met
     - met
     - sign-off, func SS
   * - Hold at SS, TT and FF
     - 8 ps uncertainty
     - +3.6 ps (FF)
     - +5.6 ps (FF)
     - sign-off, both modes
   * - Scan shift mode
     - 100 MHz
     - setup +931 ps, hold +3.6 ps
     - setup +938 ps, hold +5.6 ps
     - sign-off, shift
   * - Port budgets
     - 500, 450, 1,100 and 1,000 ps
     - met, port registers within 44.4 ps of the mean
     - met, within 9.4 ps
     - sign-off clocks
   * - Sector of 36 windows, START to last beat
     - at most 37,888 cycles
     - 37,655
     - 37,657
     - testbench, workload
   * - First to last output beat
     - at most 36,900 cycles
     - 36,856
     - 36,856
     - testbench, workload
   * - Tentative decision to branch metric
     - at most 20 cycles
     - 15
     - 15
     - testbench, workload
   * - Cells
     - about 50,000
     - 48,399 synthesized (buffers and ties aside), 55,417 placed
     - 47,819 synthesized, 54,996 placed, 55,003 routed
     - sign-off size and placement
   * - ECO
     - no released cell moved, at most 800 cells added
     - 0 moved, 542 added
     -
     - sign-off frozen and goals
   * - SLVT share
     - at most 25% of cells
     - 4.8%
     - 4.8% (LVT 95.2%)
     - ``make vt_share``, final netlist
   * - Gated flip-flops
     - at least 90% of the block's own
     - 99.6% of 7,889
     - 99.6% of 7,844
     - ``make gated_share``, final netlist
   * - Idle standard-cell power
     - at most 15% of full load
     - 6.5%
     - 6.5%
     - ``make power_ratios``
   * - Two-read standard-cell power
     - at most 65% of full load
     - 87.4%, open
     - 87.3%, open
     - ``make power_ratios``
   * - Static IR drop
     - at most 3% per rail
     - 0.93% VDD, 0.80% VSS
     - 0.94% VDD, 0.80% VSS
     - sign-off ir
   * - Outline and starting utilization
     - 52%, 1.6:1, die at most 26,900 um²
     - die 26,886 um², unchanged
     - die 26,886 um², 51.1% of the fixed core
     - sign-off frozen and goals, floorplan check
   * - Routing layers
     - signals M1 to M7, power M8 and M9
     - signals M2 to M7, power M8 and M9
     - the same
     - sign-off routing
   * - DRC and LVS
     - clean
     - 0 markers beyond the stock classes, LVS clean
     - the same
     - sign-off drc, lvs
   * - Coverage and mutants
     - 90% lines and branches; 26 of 30, 14 of 20
     - 100% and 99.8%; 28 of 30, 20 of 20
     - the same
     - sign-off

Block power at TT in release 1.1 was 20.02 mW at full load, 16.62 mW in
two-read recovery and 2.11 mW idle (18.34, 15.28 and 2.80 mW at SS), with
the SRAMs by their typical-only model. Release 1.1 is not signed off, for
the two-read power ratio.

Its weaknesses at release were those of release 1.0, except that the
delivered constraints now stood alone, with the restrictions that release
1.4 lists. The quality unit's unseen clear branch and count-update cycle were
added, and three more (Batten-MRC runs, Release 1.1 ECO):

* The ECO's comparison of supports is structural. It brought in the cones of
  eleven registers of the serializer and the output whose RTL is unchanged,
  and a cone with the same support but another function would be missed. The
  equivalence checks are the guard.
* The extra mutant draws with seeds 2 and 3 on the patched design left the
  survivors outside the change that release 1.2 lists. Each draw's one
  mutant in ``mrc_quality`` was caught.
* The ECO times the start nets on the sign-off parasitics of release 1.0 and
  repairs before its own routing, so its own timing cannot see loads that it
  adds to old nets. The 25 ps of setup lost from ``u_registers.read_en[0]``
  to ``u_pass.mean`` was first seen by sign-off.

Release 1.0
-----------

Release 1.0 is commit ``81296e8``, the closing commit of the power attempts.
Its RTL was frozen at commit ``7046102``, and the two power changes that were
kept came after it, each with its reason in Batten-MRC runs, Power ratios.
The outline was fixed at that freeze, with a starting utilization of 51.9%
at the freeze and 51.1% with the netlist of the release.

``make signoff`` on a clean checkout of it, with an empty ``build/``, took 44
minutes. It rebuilt the layout, the hand-off views and the power table, and
the sign-off command gave SIGNOFF PASS with 29 checks, with the record and
the rebuilt pin order and power table compared. The project's own checks
passed but for the two-read power ratio (Batten-MRC runs, Release 1.0). The
release 1.0 column in the table of release 1.1 comes from that build. Its
synthesized netlist and routed DEF equal those of run F, whose sign-off with
the record gave the same figures (Batten-MRC runs, Closure after the power
changes). Block power was 19.97, 16.57 and 2.10 mW
at TT for full load, two-read recovery and idle. Release 1.0 is not signed
off, for the same two-read power ratio, at 87.3%.

Its weaknesses at release were the two mutants that no port can see, the
twelfth path-metric bit, the four-state check on the RTL and the routing of
the pass-through and the SRAM registers, as listed above, and two more. The
scan stitch kept chains off a synchronizer's first stage only where that
stage's input comes straight from a port or the other domain, so the scan
shift check confirmed that no chain ends on one but the stitch did not
guarantee it. The integration notes describe the stitch as it is now
(Batten-MRC integration notes, Known weaknesses). The delivered constraints
sourced a Tcl file of the sign-off command, which the chip's tools must be
able to read.

Rebuilding a release
--------------------

Each release commit holds its own RTL, flow, constraints and sign-off
configuration, and ``git checkout COMMIT && make signoff`` on a clean
checkout with an empty ``build/`` rebuilds its layout from them. At 1.1 and
1.3 that build first makes the release before and then its ECO. The sign-off
command's lock check compares the checkout with the locked files. The lock
now holds the limits of the four-read block, the limits of a five-read
derivative, which no release commit uses, and the four-read test cases. The
testbench is not locked.

A clean worktree of each release commit was given a copy of the lock and
checked with the sign-off command's lock check, which compared 63 locked
files:

.. list-table::
   :header-rows: 1

   * - Release
     - What the copy changes
     - Lock check
     - Case check of the release
   * - 1.4, 1.3
     - adds the five-read limits
     - PASS
     - PASS
   * - 1.2, 1.1
     - adds the five-read limits and case ``spread``, and rewrites
       ``tests/cases/README.rst``
     - PASS
     - FAIL, 11 files differ from the generator
   * - 1.0
     - as at 1.2, and adds the ``quality.hex`` files of the seven other
       cases
     - PASS
     - FAIL, 21 files differ from the generator

The four-read limits and every ``.hex`` file that the release already had
are equal to the locked ones at every release commit, so the copy changes
none of them. A lock check of the configuration alone (``signoff run ... --only
lock``) passed on every sign-off configuration of the five commits, ECOs
included. The case check is the generator's comparison that ``make ci`` runs,
and it fails at releases 1.0 to 1.2 because the copy leaves files there that
their generator does not write. ``make signoff`` does not run it. No release
was rebuilt beside the current lock. The release builds of 1.2, 1.3 and 1.4
ran beside the lock of their time, which still held the testbench. Those of
1.0 and 1.1 ran with no locked copy beside them, so their lock check was not
applicable.

Build targets
~~~~~~~~~~~~~

``make signoff`` builds the current release from a clean checkout, first the
four-read block and then the derivative: for each, synthesis, the layout to
GDS, its hand-off views and power table with the power breakdowns, and the
whole sign-off command on ``signoff/batten_mrc.toml`` or
``signoff/batten_mrc_r5.toml``. It then runs the project's own checks (power
ratios, release targets, gated share, Vt mix, four-state reset simulation),
the scan shift simulation, and a check of the stand-alone constraints against
the sign-off run, and gathers the hand-off in ``build/handoff`` and
``build/r5/handoff``. It fails while any of them fails in either block, and
names the failed blocks in ``build/signoff_blocks_failed.txt``. ``make
signoff-block`` builds the four-read block alone. ``SIGNOFF_RUN_ARGS=--record`` makes the sign-off
command write its record, ``runs/signoff.csv``. ``make r5-signoff`` does the
same for the five-read derivative on ``signoff/batten_mrc_r5.toml``, in
``build/r5``, with its hand-off in ``build/r5/handoff`` and its project checks
with the derivative's release targets of release 1.6. ``make netlist-check``
compares the four-read block's synthesized netlist with release 1.4's, in
continuous integration.

``make views``, ``make power_table`` and ``make power_breakdown`` build parts
of the hand-off and the records alone from a routed layout. ``make
timing-classes`` sorts the failing endpoints of a placed or clock-tree
database by class. The scripted ECO stage on the routed layout, ``make
build/flow/results/asap7/batten_mrc/eco/6_final.gds``, repairs slew, setup
and hold on the parasitics that sign-off extracted (``ECO_SPEF``, by default
those of ``make signoff-timing``) and places and routes only the new and
resized cells. Releases 1.4 to 1.6 closed without it. ``make picture`` draws the
README's picture of the routed layout, at present that of release 1.4, and
``make r5-picture`` the derivative's, at present that of release 1.6.
