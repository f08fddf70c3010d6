Own checks on bad inputs
========================

Every check that the project writes was run once on a bad input and failed.
A missing input, tool or report section fails each of them too.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - ``make cases-check``
     - a copy of the cases with one byte changed, one file deleted and one
       added
     - all three listed, exit 1
   * - constraint check (``flow/check_constraints.tcl``)
     - the functional constraints with a delay on a port that does not exist
     - ``matches nothing: get_ports s_axis_tdata_missing``, exit 1
   * - constraint check
     - the functional constraints without the input delay of
       ``m_axis_tready``
     - ``gap: Warning: There is 1 input port missing set_input_delay.``,
       exit 1
   * - layout check (``flow/check_layout.tcl``)
     - the CI placement with one SRAM unfixed and turned R180, and one cell's
       supply pin disconnected
     - four macro faults and ``supply pin _2334_/VDD is not on a POWER net``,
       exit 1
   * - ABORT sweep of the ``stream_errors`` run
     - a copy of the testbench whose marker beats are released 200 core
       cycles later than the sweep sets, so that no ABORT can meet them, run
       at four reads and 1.000 ns
     - ``ABORT against a registered beat: 0 of 40 met one, 40 came before
       the markers`` and ``BENCH FAIL stream_errors ... no ABORT of the sweep
       met a registered beat``
   * - four-read netlist check (``make netlist-check``)
     - the four-read block synthesized with the derivative's SLVT price of
       0.04 in place of its own 0.3 (``SYNTH_LEAK_PRICE=0.04``), as a
       setting changed in the shared synthesis script would do
     - ``netlist-check: FAIL, ... has MD5 19d784894f4f62aacbe09b07115187a0,
       release 1.4's netlist 757aefdc72f4ef48838c55930e673344``, exit 1;
       the netlist built from commit 63156bf and the one from this
       project's head both pass
   * - derivative's release targets (``make r5-release_targets``)
     - the full-load power report of the derivative's release 1.6 layout
       with its cell power raised from 15.69 to 16.50 mW; then the true
       reports with a block name that has no targets
     - ``full-load cell power at TT 16.50 mW at most 16.0 mW MISSED`` and
       ``release_targets: FAIL, missed: full-load cell power at TT``, exit
       1; ``release_targets: FAIL, no targets for the block
       batten_mrc_r6``, exit 1
   * - layout check of the derivative (``MACRO_ROWS=tracks``)
     - the derivative's CI placement, whose upper row of SRAMs stands ten M4
       pitches above the lower one, checked against the row grid
       (``MACRO_ROWS=rows``), then with the SRAM ``g_weight[1]`` moved up
       20 nm and checked against the M4 tracks, and with ``MACRO_ROWS=x``
     - ``macro ... is off the placement grid in y`` for each of the five
       upper SRAMs, then ``has 139 pins off the M4 tracks, rd_out[0] first``,
       then ``MACRO_ROWS is x, not rows or tracks``, exit 1 each; the placement
       as built passes with ``tracks``
   * - equivalence in CI
     - the placed netlist with one AND2 cell changed to an OR2
     - no proof within the budget (exit 2), which the target takes as a
       failure
   * - floorplan check (``scripts/check_floorplan.tcl``)
     - a placement with an SRAM in R0 instead of MY, missing files, settings
       with a core 2.16 um wider than the fixed one, and a placed DEF whose
       die is 2.16 um wider
     - fails on each (``the flow sets CORE_AREA to 6.48 6.48 199.206
       125.55``, ``the die is ... not the fixed outline``)
   * - Vt share (``make vt_share``)
     - a netlist with every LVT cell renamed to SLVT, once more on the
       release 1.3 netlist
     - 100%, exit 1
   * - gated share (``make gated_share``)
     - a netlist with the clock gates replaced by AND gates; the release 1.3
       netlist with every flop's clock pin on ``core_clk``
     - 0.0%, exit 1
   * - power ratios (``make power_ratios``)
     - a wrong dump scope, a dump of another netlist, a dump shorter than
       the window, a log without the window's figures
     - each stops with its message; on the real design it fails on the
       two-read ratio
   * - register port crossing test (``make crossing-test``)
     - the register port RTL at the bounds of the functional constraints
       before their come-up guard bounds (commit fa27387): 2,000 ps into the
       fabric clock and 1,000 ps into the core clock
     - ``CROSSING FAIL: 1833 of 21600 trials in 216 delay sets executed the
       write other than once after the second reset``, exit 1; the first
       miss has 1,000 ps on ``up`` and 500 ps on ``request`` and ``confirm``
       and executes the write twice
   * - register port crossing test (``make crossing-test``)
     - the second core reset at four core cycles, one less than the
       interface's minimum, with both edges resolved short (commit 55abec9,
       and by hand with ``+core_reset_cycles=4`` after the minimum became
       five)
     - ``CROSSING FAIL: 875 of 43200 trials in 216 delay sets executed the
       write other than once after a second reset of 4 core cycles (875 of
       the 21600 with its edges resolved short)``, exit 1; every miss
       executes the write twice
   * - bounds of the crossing test (``tests/crossing_bounds.tcl``)
     - the functional constraints without the ``fabric_clk`` to ``core_clk``
       bound; a bounds file holding a word that is no plusarg
     - ``no set_max_delay ... bounds the request wire (fabric_clk to
       core_clk)``, exit 1; the simulator stops on the word, and the run
       fails with ``crossing: the simulator stopped the run with exit 1``
   * - four-state reset check (``make reset_xcheck``)
     - an RTL copy whose reset synchronizer output is tied to 0
     - ``s_axis_tready is x at 7.500 ns``
   * - scan shift check (``make scan_shift``)
     - a netlist with the scan input of one flop of chain 3 left open, one
       with two flops of chain 5 swapped, and one with flops swapped between
       chains 0 and 8
     - fails on each: an unknown output from shift 1,022, a chain order that
       differs from the stitch, and wrong chain lengths and clocks
   * - power table (``make power_table``)
     - reports without the cells' leakage line
     - ``has no cell_leakage_mw for workload at TT``, exit 1
   * - view checks (``make views``)
     - a LEF with a pin removed or moved, a fast model that was the slow one,
       a model missing a pin, an SDC naming a missing port, a SPEF missing a
       loaded net, a GDS of the wrong outline, a DEF with two pass-through
       bits swapped
     - fails on each
   * - view checks, hand-off additions
     - a pin order file with the rows of bits 100 and 101 swapped, and one
       with their heights exchanged; an SS model without ``fabric_clk``'s
       arcs; an SS model with the setup of ``s_axis_tvalid`` raised by
       300 ps; an SS library in the FF model's list; a shift SDC naming
       ``scan_out[9]``
     - fails on each (``bit 101 stands in the row of bit 100``,
       ``fabric_clk is not a clock pin``, ``s_axis_tvalid misses its budget
       by 127.1 ps``, ``a library of the SS corner, not of FF``, a port not
       found)
   * - stand-alone constraints (``make views-sdc-check``)
     - the func SS file with the sample inputs' ``-max`` delay moved by 1 ps;
       the shift FF file without its pass-through lines; the project's own
       ``constraints/func.sdc``; a sign-off folder without its shift TT
       timing
     - fails on each (71 faults of 1.001 ps; 2,305 faults ``no stand-alone
       set_input_delay -max pt_in[0]``; ``needs another file: source
       /opt/signoff/sdc.tcl``; ``cannot read .../shift/TT/sta.tsv``)
   * - activity window (``scripts/activity.py cut``)
     - a dump of test=idle on the release 1.3 netlist clocked at 1.111 ns;
       the same dump with its ``core_clk`` variable renamed; a
       ``design.json`` without ``core_clk``
     - ``core_clk has a cycle of 1.111 ns at 162.762 ns, where design.json
       gives a period of 1 ns``, no window written; ``the dump has no
       core_clk in scope activity_top/bench/dut``; ``gives no single
       period_ns for core_clk``; exit 1 on each
   * - core period of the power reports (``power_table.py``,
       ``power_ratios.py``, ``power_breakdown.py``, ``release_targets.py``)
     - the 1.111 ns idle window, cut against a copy of ``design.json`` at
       1.111 ns and reported and broken down in full; a report without the
       period line; a period line changed to ``about 1 ns``
     - each refused: ``was measured with a core_clk period of 1.111 to
       1.111 ns, the design's is 1 ns``, ``gives no core_clk period of its
       window``, ``unparsed line``; exit 1
   * - core period of the power sessions (``scripts/power.tcl``,
       ``scripts/power_breakdown.tcl``)
     - the functional constraints with ``core_clk`` at 1,111 ps
     - ``the constraints clock core_clk at 1.111 ns, the design's core period
       is 1 ns``, exit 1
   * - release 1.4 targets (``make release_targets``)
     - copies of the release 1.3 reports at 1.0 GHz with full load at
       14.30 mW, and with idle at 2.10 mW (15.6%); the final netlist with
       200 buffers renamed ``hold<N>`` (1,008), and with 5,300 cells added
       (58,112 placed); a ``design.json`` at 1.111 ns; the synthesized
       netlist of release 1.2, which is hierarchical
     - ``MISSED`` on the one target each, exit 1; ``clocks the core at
       1.111 ns, the targets are set at 1 ns``; ``holds 54 modules, not the
       one of a flat final netlist``
   * - repair steps of the power breakdown (``scripts/repair_cells.py``,
       ``tools/repair_log.py``)
     - the stage DEFs of release 1.3 without ``4_cts.def``; its step
       figures with 600 hold buffers for global routing; a routed netlist
       without stage DEFs or figures; an empty log folder
     - ``cannot read .../4_cts.def``, ``stage 5_1_grt holds 671 new hold
       cells, its logs insert 600``, ``a netlist of the layout needs --stages
       and --steps``, ``no stage log``; exit 1 on each
   * - power breakdown (``scripts/power_breakdown.tcl``)
     - the list of the layout's cells without ``rebuffer1001``, and with a
       cell that the netlist lacks
     - ``cell rebuffer1001 has no unit in its name, and the layout's list
       does not hold it``; ``names nosuchcell, which the netlist does not
       hold``; exit 1
   * - ``scripts/eco_frozen.py``
     - an empty list of removed cells
     - ``lists no removed cell``, exit 1
   * - equivalence of the ECO layout (``make eco-equivalence``)
     - the routed netlist of release 1.0 against the patched RTL; an earlier
       ECO layout whose copied adders drove one net from both outputs
     - not equivalent, exit 1, first at ``cfg_rdata[12]``; netlist refused,
       exit 3
   * - model's quality counts
     - the comparison with REL_LOW changed from at or below to below
     - four model tests and the workload's quality file fail
   * - patched testbench
     - six RTL faults in the quality counts: ``<`` for ``<=``, no clear on
       START, no reset, counting valid without ready, two read-mux entries
       swapped, REL_LOW reset to 3
     - each fails at least one run
   * - bench runs at drifting phase (``make bench-drift``)
     - an RTL copy with the first version of the twice-acknowledged write
       below; one log removed; one log cut before its last line; a
       ``FIGURE`` line changed to ``FIGURE stream_cycles about 36856``; an
       exit status cut to ``exit``; an exit status removed; a time-out of
       0.2 s a run; an RTL copy with a syntax error
     - fails on each (``registers`` and ``fabric_reset`` at both periods;
       ``no log``; ``last line is not BENCH PASS``; ``cannot parse``;
       ``cannot parse the exit status``; ``no exit status``; 11 of 12 runs
       ``timed out``; 12 of 12 ``the simulator stopped with exit 1``),
       exit 1 from the judgement and 2 from make

The equivalence run on the bad netlist reached no verdict rather than a
counterexample, so it shows that the CI target fails on such a netlist, not
that the tool finds the fault.

Register port faults
--------------------

Three checks of the address-error test in the registers run had not been seen
to fail on a planted fault: that a write pending during a core reset is
acknowledged, that it is acknowledged once, and that a STATUS read raised
just after a reset gives no extra acknowledge. Each has a fault in
``tests/faults/``, a patch to the register port's front end, which the
sign-off configuration lists with ``fails = "bench:run/test=registers"``.
The faults were run with

.. code-block:: text

   signoff run signoff/batten_mrc.toml --only faults -j 2 --out build/signoff_faults

first with the testbench of release 1.4 and then with the changed one.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Testbench of release 1.4
     - Changed testbench
   * - ``pending_write_never_acknowledged``: the front end withholds its
       confirmation of a core reset while an access is pending, so the core
       never comes up again
     - the pending write is acknowledged
     - caught, ``write to 0x0C pending during core reset never
       acknowledged``
     - caught, the same line
   * - ``pending_write_acknowledged_twice``: a write that was pending while
       the core was seen in reset is taken again after its handshake
     - the pending write is acknowledged once
     - caught, ``write to 0x0C pending during core reset, STATUS: register
       0x02 reads 00000000, expected 00200000``
     - caught, ``cfg_ack rose without cfg_req``, then ``write to 0x0C
       pending during core reset: 2 acknowledges for one request``
   * - ``read_after_reset_acknowledged_twice``: a read accepted while the
       core was seen in reset, as in the first cycles after either reset, is
       taken again after its handshake
     - a STATUS read gives no extra acknowledge
     - not caught by the registers run, which passed (the core_reset,
       fabric_reset and quality runs failed)
     - caught, ``cfg_ack rose without cfg_req``, then ``STATUS read in the
       first cycle after fabric reset: 2 acknowledges for one request``

The testbench of release 1.4 saw a second acknowledge only where it broke the
handshake (a rise while ``cfg_req`` was low, or a fall while it was high) or
changed the data of a read. The second fault was caught by the data alone.
Its second acknowledge came during the STATUS read that follows the write and
was taken for that read, which returned the stale 0 of the read before. With
the third fault the STATUS read after the fabric reset was taken again across
the core reset that follows, its acknowledge was taken for the first read
after that reset, and the replay returned 0, which is what that read expects.
The read itself was never carried out and the run passed.

The testbench now waits 100 fabric cycles with the port quiet after each of
the three accesses of the address-error test around resets, and requires
exactly one rise of ``cfg_ack`` since the request was raised. It reads the
count on a falling edge, because its monitor counts on the rising one. The
wait moves the rest of the test by half a fabric cycle. At 1.000 ns the
pending write is then accepted one fabric cycle before the front end sees the
core in reset instead of one cycle after. A first version of the second
fault, which took a write again only when it was accepted with the core seen
in reset, was therefore no longer planted at all. The fault now takes any
write again that waited for the core, and both testbenches catch it. The
first version is a broken RTL copy of the drifting-phase runs below.

The change leaves every figure of the four-read bench as it was. Both runs are
``signoff run signoff/batten_mrc.toml --only lock,design,bench,coverage,mutants
-j 2``, before the change in ``build/bench_r4_before`` and after it in
``build/bench_r4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - sector cycles
     - 37,658
     - 37,658
   * - stream cycles
     - 36,856
     - 36,856
   * - adaptation loop cycles
     - 15
     - 15
   * - lines covered
     - 963 of 963 (100%)
     - 963 of 963 (100%)
   * - branches covered
     - 487 of 488 (99.8%)
     - 487 of 488 (99.8%)
   * - mutants caught, all and control
     - 28 of 30 and 20 of 20 (survivors 24 and 27)
     - 28 of 30 and 20 of 20 (survivors 24 and 27)

At five reads, ``signoff run signoff/batten_mrc_r5.toml --only
lock,design,bench -j 2 --out build/r5_bench`` passed all twelve runs with the
changed testbench, at 37,799 sector cycles, 36,856 stream cycles and an
adaptation loop of 15.

Bench runs at drifting phase
----------------------------

At the core period of 1.000 ns the 2.0 ns fabric clock is exactly two core
periods, so every sign-off bench run sees the register port's and the resets'
crossings at one phase, while the specification makes the two clocks
asynchronous. ``make bench-drift`` runs every run of the design description's
bench in the simulator on the RTL at core periods of 0.997 and 1.003 ns, two
runs at a time, and judges the 24 logs together. At either period the fabric
edge moves by 6 ps a fabric cycle against the core clock and passes through a
whole core period in about 0.33 us, so every run sees each crossing at many
phases. The derivative's 1.111 ns does not divide 2.0 ns either and its bench
passes there.

Every run passed at both periods. The whole target took 8.1 s of wall time
with an empty ``HOME`` on a loaded machine, 24 runs and their judgement.

.. list-table::
   :header-rows: 1

   * - Run
     - 0.997 ns
     - 1.003 ns
   * - workload
     - pass, 37,659 sector and 36,856 stream cycles, loop 15
     - pass, 37,659 sector and 36,856 stream cycles, loop 15
   * - tworead
     - pass, 37,363 sector cycles
     - pass, 37,363 sector cycles
   * - idle, registers, core_reset, fabric_reset, backpressure, sectors,
       stream_errors, quality
     - pass
     - pass
   * - boundary
     - pass, 3,855 sector cycles
     - pass, 3,855 sector cycles
   * - erased
     - pass, 3,859 sector cycles
     - pass, 3,859 sector cycles

The same target at 1.000 and 1.111 ns (``DRIFT_PERIODS="1.000 1.111"``)
passed all 24 runs. At 1.000 ns the simulator gave 37,652 sector cycles for
the workload where sign-off's bench gave 37,658. The cause was a race in the
testbench, which is described and fixed below (Register port driver).

The first version of the twice-acknowledged write fault shows what the
drifting phase adds. On that RTL copy the registers run passes at 1.000 ns and
fails at 0.997 and 1.003 ns (``cfg_ack rose without cfg_req`` at 12,551 and
12,585 ns), since only at a drifting phase is the pending write accepted after
the front end has seen the core in reset. The fabric_reset run fails on it at
all three periods.

The derivative's bench ran the same way at 1.108 and 1.114 ns
(``make r5-bench-drift``, commit 639323b), and all 24 runs passed. Its
workload gave 37,798 sector cycles at 1.114 ns, 36,856 stream cycles and an
adaptation loop of 15, and 37,804 cycles after the change to the register
port driver below. CI runs both targets.

Not run: any netlist at drifting phase.

Register port driver
~~~~~~~~~~~~~~~~~~~~

At 1.000 ns the workload's first input beat came at 305 ns in the simulator
and at 283 ns in sign-off's bench, and the stream from the first to the last
output beat took 36,856 cycles in both. The eleven register accesses before
START took 20 ns each in the simulator and 18 ns in sign-off's bench. START
was therefore executed in slot 0 of the SRAM frame in the simulator and in
slot 2 in sign-off's bench, and the first window's load and pass met the frame
at another phase, which gave the six cycles. The derivative showed the same at
1.111 ns, with 37,801 sector cycles against sign-off's 37,799.

A trace of ``cfg_req``, ``cfg_ack`` and the front end's ``pending`` flag,
sampled at the falling edges of both clocks in both simulations, showed where
the fabric cycle went. The first access of the workload run:

.. code-block:: text

   sign-off's bench   58.000 ns  req=1 ack=1    60.000 ns  req=0 ack=0
   simulator          58.000 ns  req=1 ack=1    60.000 ns  req=0 ack=1    62.000 ns  req=0 ack=0

The testbench drove ``cfg_req`` with nonblocking assignments at a rising edge
of ``fabric_clk``, the edge at which the front end samples it, and lowered it
at the rising edge at which it first saw ``cfg_ack`` high. The simulator
applies such a change after the front end has sampled, as the language
defines, so the front end saw the lowered request one fabric cycle later.
Sign-off's bench (Verilator) let the front end's flops take the new level at
that same edge, which saved a fabric cycle in every access. It did not do so for a raised request in this
testbench, but did in a reduced bench of the register port alone outside the
project, so the outcome followed its scheduling order. The testbench released
``fabric_rst_n`` at a rising edge in the same way. The RTL had no part in the
race, since with the testbench changed both simulators give the same ports in
every run that can be compared (below).

The testbench now changes ``cfg_*`` and ``fabric_rst_n`` only at a falling
edge of ``fabric_clk``. ``reg_raise`` still returns at the next rising edge,
and a small driver block raises the request at the falling edge after it.
``reg_wait_ack`` looks at ``cfg_ack`` while the clock is low and lowers
``cfg_req`` as soon as it sees it high. Each fabric reset is released at the
falling edge before the rising edge of its old release. Every change thus
reaches the front end at the rising edge at which sign-off's bench took it
before, so that sign-off's runs stay as they were. A request that a fabric
reset cuts in the half cycle before it would be driven is taken back
(``reg_lower``), as the old one of half a cycle was never sampled.

.. list-table:: Sector cycles, before and after the change
   :header-rows: 1

   * - Run
     - Period
     - Sign-off's bench, before
     - Simulator, before
     - Sign-off's bench, after
     - Simulator, after
   * - workload
     - 1.000 ns
     - 37,658
     - 37,652
     - 37,658
     - 37,658
   * - tworead
     - 1.000 ns
     - 37,362
     - 37,364
     - 37,362
     - 37,362
   * - boundary, erased
     - 1.000 ns
     - 3,854 and 3,858
     - 3,848 and 3,852
     - 3,854 and 3,858
     - 3,854 and 3,858
   * - workload, five reads
     - 1.111 ns
     - 37,799
     - 37,801
     - 37,799
     - 37,799
   * - workload
     - 0.997 and 1.003 ns
     -
     - 37,659 and 37,659
     -
     - 37,657 and 37,658
   * - workload, five reads
     - 1.108 and 1.114 ns
     -
     - 37,799 and 37,798
     -
     - 37,802 and 37,804

Sign-off's figures are those of ``build/bench_r4_before`` and
``build/r5_mut_before`` before the change and of ``build/bench_r4`` and
``build/r5_mut_after`` after it. In all of them the stream took 36,856 cycles
and the adaptation loop 15. The simulator's are from ``make bench-drift`` and
``make r5-bench-drift``, each with the periods named, and with the testbench
before the change given as ``CHECKS_TB`` for the figures before. Every run of
these targets passed, 72 before and 72 after.

Sign-off's runs print exactly the lines that they printed before, in all
twelve runs at four and at five reads, the three with random stimulus
included, so its random numbers are drawn in the same order as before. Its coverage and mutant
figures did not change either (Surviving mutants). A copy of the testbench
outside the project, with a monitor of ``cfg_ack``, ``s_axis_tready``,
``m_axis_tvalid`` and ``m_axis_tlast`` at every falling edge of either clock,
was built as sign-off builds its bench, before and after the change. At
1.000 ns the two gave the same trace in all twelve runs. The changed one gave
the same trace in the simulator as in that build in the nine runs without
random stimulus, and the same printed lines as sign-off's bench, the quality
run's counts of beats before ``cfg_req`` rose and after ``cfg_ack`` rose
included. The backpressure, boundary and fabric_reset runs draw their stimulus
from each simulator's own generator, so the two simulators cannot be compared
there. The registers run still catches the three register port faults with
the same first messages as before (``signoff run signoff/batten_mrc.toml
--only faults -j 2 --out build/signoff_faults``).

What is left:

* The test process still writes some of the testbench's own variables at a
  rising edge of ``core_clk`` that ``always`` blocks read at the same edge,
  such as ``sink_limit`` in the quality sweep and the sink's mode after
  ``wait_outputs``. Both simulators gave the same ports in every run that
  could be compared, so they were left as they are.
* The activity runs of the power checks simulate the netlist in the
  simulator and cut their windows at ``sector_start_ns`` and
  ``sector_end_ns`` of their own run. Those of Release 1.3 at 1.0 GHz were
  cut at 305 and 37,958 ns (37,652 cycles) and were not run again.

The activity runs of the four-read power checks moved with the driver. In
``make signoff`` on commit 8924e00 their windows became sign-off's, 283 to
37,942 ns at full load where release 1.4 had 305 to 37,958 ns, and the
rebuilt check failed on the committed power table (``doc/power_table.rst``).
Two of its figures moved by 0.01 mW: the full-load total at TT from 21.72 to
21.71 mW and the full-load cells at SS from 12.40 to 12.39 mW. The table was
written again from that build. The release targets gave the figures of
release 1.4 (13.97 mW at full load, idle 6.4%, two-read 87.7%, 462 hold
buffers), and the routed DEF was release 1.4's. ``make signoff`` on commit
7456d5c, with the table written again, gave SIGNOFF PASS with 31 checks
(faults 3 of 3, rebuilt 3 of 3), the hand-off of 17 files and every project
check but ``power_ratios``, on the routed DEF of release 1.4 (MD5 f8e904f5).

Fabric reset width
------------------

The interface specification (Ports) holds ``fabric_rst_n`` low for at least
four fabric cycles. The fabric resets in mid-sector of the fabric_reset run,
each cutting a CONFIG write, held it low for three. They now hold it for
four, as the other fabric resets of the testbench did already: five in the
idle-port loop of the same run and in the registers and quality runs, four
where a fabric reset cuts a START, and eight at power-on. The four-state
reset check holds it for four.

Both blocks were run before and after the change with

.. code-block:: text

   signoff run signoff/batten_mrc.toml --only lock,design,bench,coverage,mutants -j 3 --out build/{base,fr}_r4
   signoff run signoff/batten_mrc_r5.toml --only lock,design,bench,coverage,mutants -j 3 --out build/{base,fr}_r5

and with ``make bench-drift`` and ``make r5-bench-drift``, the testbench
before the change given as ``CHECKS_TB``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four reads, before
     - Four reads, after
     - Five reads, before
     - Five reads, after
   * - fabric_reset run, end of simulation
     - 3,864.5 ns
     - 4,010.5 ns
     - 4,380.1 ns
     - 4,422.3 ns
   * - fabric_reset run, wall time
     - 0.03 s
     - 0.08 s
     - 0.04 s
     - 0.04 s
   * - twelve runs, wall time summed
     - 2.9 s
     - 2.4 s
     - 2.7 s
     - 2.8 s
   * - lines covered
     - 963 of 963
     - 963 of 963
     - 964 of 964
     - 964 of 964
   * - branches covered
     - 487 of 488
     - 487 of 488
     - 488 of 489
     - 488 of 489
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - survivors
     - 24, 27
     - 24, 27
     - 16, 90, 95, 112
     - 16, 90, 95, 112

Every run passed in all four, and in the drifting-phase runs (0.997, 1.003,
1.108 and 1.114 ns), 48 before and 48 after. Only the fabric_reset run moved.
Its only printed line that changed is the time of the window note, and in
sign-off's bench the run ends 146 ns later at four reads and 42 ns later at
five. The sector, stream and adaptation loop figures of the workload,
tworead and idle runs, and their activity windows, are those of before. The
drifting-phase logs are the same as before, line for line. The mutant
verdicts are the same. Three of the five-read mutants are named against
another run that catches them (erased for 3 and 26, stream_errors for 96,
where quality was named before). The wall times are those of a shared
machine and vary by more than the change.
