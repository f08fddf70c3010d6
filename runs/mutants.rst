Surviving mutants
=================

The mutant check of the sign-off command draws 30 mutants over all modules
and 20 more in control logic. Besides its default draw, two further draws
were made on release 1.2 with ``--seed 2`` and ``--seed 3``. Each draw was run
on the testbench as it stood at release 1.2 and again after the tests below
were added, with

.. code-block:: text

   signoff run signoff/batten_mrc.toml --only lock,design,bench,coverage,mutants -j 6 [--seed N]

in ``build/signoff/mut_{default,seed2,seed3}_{before,after}``. Every run
passed lock, design, bench, coverage and mutants, and coverage stayed at 100%
of lines and 485 of 486 branches.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before: caught, survivors
     - After: caught, survivors
   * - default
     - 28 of 30 and 20 of 20; 24, 27
     - 28 of 30 and 20 of 20; 24, 27
   * - ``--seed 2``
     - 27 of 30 and 17 of 20; 22, 26, 30, 93, 99, 103
     - 27 of 30 and 17 of 20; 22, 26, 30, 93, 99, 103
   * - ``--seed 3``
     - 28 of 30 and 14 of 20; 29, 30, 90, 91, 93, 102, 105, 108
     - 30 of 30 and 17 of 20; 90, 105, 108

Numbers from 90 up are control mutants. The same number in two draws names
two different mutants.

Killed mutants
--------------

Each mutant below was made again by hand in a copy of ``rtl/`` outside the
project. The testbench of release 1.2 passes on every copy, and the present
testbench fails on each of them in the runs named and passes on the design.

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Change
     - Test, run
   * - ``--seed 3``, 29
     - ``mrc_pass_widen.v`` line 20: span 13 of the first level of the radius-4
       stage in read 1's thermal-asperity guard takes ``value[15]`` alone
     - second sector of the ``spread`` case, ``sectors``
   * - ``--seed 3``, 30
     - ``mrc_viterbi.v`` line 440: during a reset or clear the path metric of
       state 10 is loaded with its candidate instead of 0
     - ``spread`` case back to back, ``sectors``
   * - ``--seed 3``, 91
     - ``mrc_sequencer.v`` line 195: ``body_write`` on every pass write but
       the one of word 125
     - window schedule check, every run
   * - ``--seed 3``, 93
     - ``mrc_input.v`` line 209: ``err_last`` is neither reset nor cleared
     - ABORT against an overrun beat, ``stream_errors``
   * - ``--seed 3``, 102
     - ``mrc_sequencer.v`` line 215: ``body_ready`` of the half last written
       by the pass is set on every write of words 125 and 127 and on every
       release
     - window schedule check, ``boundary`` and ``backpressure``

The tests are these:

* The ``spread`` case has two sectors of one window, made by
  ``model/make_cases.py``. The first follows a target of five large taps
  (19, 22, 18, 17, 24) on noiseless samples, and its middle half is a run of
  ones 5 above the target, so the sector ends with every path metric at 2,563.
  The second has the taps 20, 0, 0, 0, 20, reliabilities of 1 to 3 and a one
  at sample 2. Mutant 30 leaves 2,563 in state 10 at the second START, which
  turns 15 of the second sector's decisions. The second sector also puts one lone thermal-asperity flag of each sign and one lone
  dropout flag on every lane of every read, five words apart, under a guard of
  4 alone. Only that guard setting shows mutant 29. With any other guard that
  uses the radius-4 stage, the stages around it cover the missing position
  again.
* The window schedule check runs in every sector that the testbench starts
  with ``case_sector``. A window's pass runs one step a slot in slots 1 to 7,
  so its step 127 comes at least 145 cycles after step 0 and writes word 125
  eight cycles later, and combining waits for that write (the specification,
  Sector sequence). The first output beat of each window must therefore leave
  at least 153 cycles after the window's last input beat. In the runs the
  design kept 197 cycles or more. Mutant 91 starts combining window 0 after the pass has
  written word 0, and its first beat leaves 57 to 81 cycles after the last
  input beat. Mutant 102 starts a later window early whenever the combiner
  waits at the tail of the window before, as it does with slow input, and its
  first beat leaves 75 to 89 cycles after.
* In the ABORT against an overrun beat, read 0 has its 128 beats in an open
  window and one more beat of read 0 with ``tlast`` is swept across the cycle
  in which ABORT clears the input, in two sweeps of ten offsets three cycles
  apart against the SRAM frame. The beat must set ERR_OVERRUN and ERR_LAST
  together or neither of them. With mutant 93, a beat taken in the cycle before
  the clear sets ERR_LAST alone.

The sectors run grew from 5 to 9 us of simulated time and the stream_errors
run from 6 to 11 us. All twelve runs together take 244 us of simulated time
against 235 us before, and 4.6 s of wall time in the sign-off's bench check
against 4.2 s, well within its 40 s.

The twelfth path-metric bit
---------------------------

The specification, Detector, bounds the difference of two compared
candidates by 5 x 255 = 1,275, so 11 bits of path metric cannot order them
all. No case showed it before, because none came near that bound. The first
``spread`` sector reaches it: its largest candidate difference is exactly
1,275 and 747 of its compares differ by 1,024 or more, while its path metric
spread stays at the bound of 1,020. With 11 bits, the reference model changes
346 of its 1,024 decisions, and a copy of the RTL with 11-bit path metrics
fails the sectors run at output beat 0.

Survivors that no port can see
------------------------------

The survivors were searched once more with the sign-off's own mutated
netlist and a copy of the testbench outside the project. Each survivor and
the original ran the twelve runs and a further run with sectors back to back
at depths 32, 16, 24, 20 and 32, ABORT while the pipeline advances and while
it is stalled, each followed by a new sector, a core reset while the pipeline
advances followed by new sectors, and both resets together at eight offsets
with a read raised in the first fabric cycle after them. Every change on the
core ports and the register port was compared with the original's. Only
mutant 22 of ``--seed 2`` changed anything, and only the cycle of an
acknowledge, as described below. The reasoning assumes that the SRAM returns
on a read the word last written at that address.

Erased flag of a weight lane (default, 24)
   ``mrc_weight.v`` line 81 holds the erased flag of lane 2 of read 2's
   weight unit at 0. Where that lane's thermal-asperity or dropout flag is 1,
   the base weight becomes the scaled residual instead of 0. The flags that
   make the erased flag also make the lane's two defect-map bits in the same
   step, and both reach their SRAMs through registers with the same enables,
   in the same cycle and at the same address. The serializer reads both words
   in the same slot 0 into the same word set and takes a sample's erased flag
   and weight from the same lane. An erased read is left out of the effective
   weight, the weight sum, the product sum and the scale update, so its base
   weight is never used, and no register or port shows an SRAM word.

Stored survivor bits of state 4 (default, 27)
   ``mrc_viterbi.v`` line 440: a reset or clear no longer takes priority over
   a step in ``survivor_a`` of state 4, which holds bits 4 to 14 of that
   state's survivor, so those bits are never cleared. Each step shifts the
   register exchange by one place, so after k steps since a sector start every
   bit below k + 4 comes from the current sector, and the step count keeps its
   own clear. The tentative decision reads bit 8 of state 0 after at least 9
   steps, when bits up to 12 are current. The decision reads bit D - 2 of a
   predecessor after at least D - 1 steps, when bits up to D + 2 are current,
   at every depth. The nearest old bit is thus five places above any bit that
   is read.

Reset value of the front end's view of the core (``--seed 2``, 22)
   ``mrc_sync.v`` line 15: the second stage of the synchronizer that brings
   the core's ``up`` level to the front end resets to 1. It shows 1 only in
   the first fabric cycle after a fabric reset, when the front end has no
   pending access, so it can only delay the front end's confirmation by one
   fabric cycle. Where the core was in reset as the fabric reset ended, the
   search saw the acknowledge of the next access one fabric cycle (2 ns)
   later, with the same data. The interface specification, Register port,
   gives an access's duration only as about twelve fabric cycles, so no test
   may rely on that cycle.

Reset value of a scanner's partial sums (``--seed 2``, 26)
   ``mrc_defect_scan.v`` line 114: bit 36 of ``base_part`` in read 3's
   scanner resets and clears to 1. The register is loaded in every step of the
   pass one cycle before the moving sum reads it, and the step pipeline is
   cleared with it, so its reset value is never read.

Half 0 taken at the end of an odd window's load (``--seed 2``, 30)
   ``mrc_sequencer.v`` line 136: when a window in half 1 is loaded, half 0 is
   also marked as not free. Half 0 then always holds the window before, whose
   words 126 and 127 are written only by the pass of the window just loaded,
   so half 0 has not yet been released and is not free anyway.

Path metric of state 12 at a clear during a step (``--seed 2``, 93)
   ``mrc_viterbi.v`` line 440: where a step and a reset or clear meet, the path
   metric of state 12 takes the step's value instead of 0. Only the clear of an
   ABORT can meet a step. The pipeline then stays empty until the next START,
   whose clear meets no step and sets the metric to 0. A core reset lasts at
   least four cycles, and no step is made after its first.

Stage 6 gate of read 0's weight unit at reset (``--seed 2``, 99)
   ``mrc_clock_gate.v`` line 11: the gate in front of read 0's weight and
   defect registers at position 7 no longer opens for reset. The registers
   keep their values through a reset, but START clears them, and they reach
   the SRAMs only in a pass, after a START.

Stored survivor bits of state 12 at START (``--seed 2``, 103)
   ``mrc_viterbi.v`` line 456: ``survivor_c`` of state 12, bits 19 to 22 of
   the survivor, is no longer cleared at START. By the argument given for
   mutant 27, its old bits leave the survivor before the decision at depth 24
   or 32 reads bit D - 2, and no other read of it exists.

Tentative decision without its valid bit (``--seed 3``, 90)
   ``mrc_viterbi.v`` line 227: a tentative decision is taken on every advance
   once 8 steps have been made, without waiting for a valid metric. A stage is
   invalid only in the first two advances after a sector start, when the step
   count is still below 8.

Depth-32 survivor columns always clocked (``--seed 3``, 105)
   ``mrc_viterbi.v`` line 66: the survivor and history columns for depths
   above 24 are clocked at every depth. They are read only at depth 32, so
   the change costs power and nothing else.

Reads after the last window (``--seed 3``, 108)
   ``mrc_sequencer.v`` line 227: the combiner's ``available`` no longer
   looks at ``combine_done``. After the last window is released, the combiner
   points at the other half, whose ready bits were cleared at its own release
   and are set again only by a pass, and no pass follows in that sector.

Default draw of the five-read derivative
----------------------------------------

The derivative's RTL has a top level of its own and five reads, so its
default draw is not the four-read one. It was run on the testbench before the
change of its register port driver (Own checks on bad inputs, Register port
driver) and again after it, with

.. code-block:: text

   signoff run signoff/batten_mrc_r5.toml --only lock,design,bench,coverage,mutants -j 2 --out build/r5_mut_{before,after}

.. list-table::
   :header-rows: 1

   * - Run
     - Caught, all
     - Caught, control
     - Survivors
     - Lines
     - Branches
   * - ``build/r5_mut_before``
     - 29 of 30
     - 17 of 20
     - 16, 90, 95, 112
     - 964 of 964
     - 488 of 489
   * - ``build/r5_mut_after``
     - 29 of 30
     - 17 of 20
     - 16, 90, 95, 112
     - 964 of 964
     - 488 of 489

The four-read draw, run as ``build/bench_r4_before`` and ``build/bench_r4``,
stayed at 28 of 30 and 20 of 20 with survivors 24 and 27, and at 963 of 963
lines and 487 of 488 branches.

.. code-block:: text

   note: survivor 16 (all): rtl/mrc_register_port_front.v:91: '~up_seen' stuck at 1, in the logic of u_core.u_register_port.u_front.confirm
   note: survivor 90 (control): rtl/mrc_output.v:39: '~sector_formed' stuck at 1 in 'advance & dec_valid & ~sector_formed', in the logic of u_core.u_output.take
   note: survivor 95 (control): rtl/mrc_input.v:117: u_core.u_sequencer.clear stuck at 0 in '~clear', in the logic of u_core.u_input.store
   note: survivor 112 (control): rtl/mrc_input.v:117: '~clear' stuck at 1 in 'beat_valid & ~clear', in the logic of u_core.u_input.store

Each survivor was made by hand in a copy of ``rtl/`` outside the project. On
each copy all twelve runs passed at four reads (1.000, 0.997 and 1.003 ns) and
at five reads (1.111 ns), and the ports, sampled at every falling edge of
either clock, were the same as the design's in every run. Further runs of a
copy of the testbench outside the project then aimed at each change, as
described below. The sign-off's own mutated netlist (``mutated.v`` of
``build/r5_mut_before``, chosen by ``+signoff_mutant``) gave the same ports as
the copies made by hand in those runs. None of the four changes anything that
the specification defines at the ports or registers, so none got a new test and
all four stay as survivors.

Confirmation without the core's reset state (16)
   ``mrc_register_port_front.v`` line 91: ``confirm`` follows ``~request``
   alone. The core leaves reset only after it has seen the front end's
   confirmation on two samples. In the design that confirmation means that the
   front end has seen the core in reset and has lowered its request. With the
   mutant the front end confirms whenever its request is low, so after a core
   reset with the port idle the core comes up without waiting for the front
   end. A request that is high holds the confirmation low in both, so a request
   pending across the reset is still lowered, raised again and executed once.
   A request raised while the front end still sees the core up reaches the
   core before it can come up, because after a reset of four cycles the core
   is down for at least seven core cycles and the front end sees that within
   two fabric cycles. The change is thus only the cycle in which the first
   access after a short core reset is acknowledged. A START was raised in each
   of the 14 fabric cycles from the assertion of core resets of four, five and
   six core cycles, at 0.997, 1.000, 1.003, 1.108, 1.111 and 1.114 ns, 252
   accesses on each RTL. Every START was executed once, with one acknowledge
   and STATUS reading BUSY. The mutant's acknowledge came one fabric cycle
   earlier in 6 of them, at the same time in 244, and later in 2 (by 1.0 and
   2.2 ns), where an earlier difference had moved the drifting phase. The
   interface specification gives an access's duration only as about twelve
   fabric cycles, so no test may rely on that cycle.

Take after the sector's last beat (90)
   ``mrc_output.v`` line 39: ``take`` no longer looks at ``sector_formed``.
   ``advance`` is ``(head_valid | filler_mode) & out_room`` (``mrc_combiner.v``
   line 59), and ``out_room`` is registered with ``~formed_next``, which
   includes the next value of ``sector_formed``. After the first clock edge
   ``out_room`` and ``sector_formed`` are therefore never 1 together, and
   ``take`` is the same in the design and the mutant in every cycle. The
   sign-off's own proof of this mutant reached no verdict within its time
   limit. No run of the testbench saw ``advance`` and ``sector_formed`` high
   together.

   ``make proof-output`` proves it by induction on ``mrc_output`` alone, in
   SymbiYosys with Yosys and the Yices solver, outside CI (``tests/proof/``).
   After a reset over two rising edges it asserts that ``out_room`` and
   ``sector_formed`` are never both 1, and, with ``advance`` assumed only
   where ``out_room`` is 1, that ``advance``, ``dec_valid`` and
   ``sector_formed`` are never all 1. The clock gates stay in, with the kit
   gate cell's model of the testbench, and the clock makes one edge a proof
   step. The proof passed by k-induction at depth 30 in 2 s. The target
   applies ``PROOF_PATCH`` to its copies of the RTL, and on the copy whose
   ``out_room`` leaves out ``formed_next``
   (``tests/proof/out_room_without_formed_next.patch``) the base case found a
   trace from reset:

   .. code-block:: text

      $ make proof-output PROOF_PATCH=tests/proof/out_room_without_formed_next.patch
      summary: engine_0 (smtbmc yices) returned FAIL for basecase
      summary:   failed assertion output_room_proof._witness_.check_assert_output_room_sv_73_14 at output_room.sv:73.21-73.58 step 21
      DONE (FAIL, rc=2)
      proof-output: no proof, exit 2 (see build/proof/output/sby.log)

   The target takes only a run that ends in ``DONE (PASS, rc=0)`` as a proof.
   It also failed with ``sby`` off the path (``proof-output: sby not found``)
   and with ``PROOF_TIMEOUT=0.3`` (``timed out after 0.3 s``, exit 124). At
   depth 12, run by hand on the same copy, the base case passed and the
   induction failed, which SymbiYosys reports as ``DONE (UNKNOWN, rc=4)`` and
   the target would take as a failure.

Beat stored while the input is cleared (95 and 112)
   ``mrc_input.v`` line 117: ``store`` no longer looks at ``clear``. Mutant 95
   holds the sequencer's ``clear`` at 0 in that term and mutant 112 the term
   itself at 1, so the two are the same change. ``store`` then differs only in
   a cycle in which ``clear`` is high and a registered beat of an open read
   waits. At START no beat is registered, because the input is not ready while
   the sector is idle and drops every beat while discarding. Only an ABORT can
   meet a beat taken in the cycle before it. The same clear resets the beat
   counts, the remaining count and the stream events, and ABORT sets
   ``s_axis_tready`` through ``ready_all``, so one write to the SRAM is all
   that remains. The aborted beat is written to the word of its read's sample
   buffer that it would have taken anyway, in the loading half, and never in
   slot 0. The next sector loads every word of each enabled read before its
   pass reads it, and the combiner reads only words that the sector's own
   loads and pass have written, so the word is overwritten before anything
   reads it.

   The ``stream_errors`` run now sweeps ABORT against registered beats at
   both read counts: 40 sectors of the two-window ``guard`` case are each
   aborted at a point spread over the load, and each is followed by the
   ``short`` case, checked beat by beat against the model. Two marker beats
   follow each ABORT, and the status bits that they set tell whether the
   ABORT met a beat registered in the cycle before the clear; the run fails
   if none of the 40 met one. In the sign-off command's bench, coverage and
   mutant runs on the testbench of this change (``--only
   lock,design,bench,coverage,mutants``, one for each block), the ABORT met a
   registered beat 35 times of 40 at four reads and 1.000 ns, and 25 times at
   five reads and 1.111 ns. The run takes 1.2 and 1.5 s. Mutants 95 and 112
   still survive at five reads: the beat that the mutant stores is written
   to a word that the next sector loads again before anything reads it, so
   the ports are the same. At four reads the survivors stay 24 and 27, and
   coverage and the other verdicts of both blocks did not move.

   A fuller record of the sweep, with its counts at the drifting periods,
   was written at release 1.5 but did not land and was not recovered. The
   counts below were taken again in release 1.6, with the testbench of
   release 1.5 unchanged: the 1.000 ns figures from the sign-off command's
   bench runs (four reads at release 1.5, five reads on commit b354cff), the
   others from ``make bench-drift`` and ``make r5-bench-drift`` on commit
   b354cff. A sweep ABORT either met a beat registered in the cycle before
   it, came before the marker beats, came after them, or left the markers'
   status unresolved, as the run's note counts them.

   .. list-table:: ABORTs of the sweep that met a registered beat, of 40
      :header-rows: 1

      * - Block
        - Core period
        - Met
        - Before the markers
        - After them
        - Unresolved
      * - four reads
        - 1.000 ns
        - 35
        - 
        - 
        - 
      * - four reads
        - 0.997 ns
        - 29
        - 3
        - 0
        - 8
      * - four reads
        - 1.003 ns
        - 33
        - 0
        - 0
        - 7
      * - five reads
        - 1.000 ns
        - 34
        - 6
        - 0
        - 0
      * - five reads
        - 0.997 ns
        - 33
        - 4
        - 0
        - 3
      * - five reads
        - 1.003 ns
        - 33
        - 4
        - 0
        - 3
      * - five reads
        - 1.108 ns
        - 20
        - 12
        - 7
        - 1
      * - five reads
        - 1.114 ns
        - 18
        - 11
        - 8
        - 3
      * - five reads (release 1.5)
        - 1.111 ns
        - 25
        - 
        - 
        - 

   The split of the 1.000 ns four-read run and of release 1.5's five-read
   run was not kept. Every run of the sweep met a registered beat at least
   18 times, so none comes near the failure that the run reports when none
   does. The sweep's failure on a bad copy of the bench is recorded in Own
   checks on bad inputs (marker beats released 200 cycles late); the fuller
   record's own demonstration, with the markers 64 cycles late, was not run
   again.
