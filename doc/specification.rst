Batten-MRC specification
========================

Batten-MRC combines up to ``N_READS`` re-reads of a failed sector into one
sample stream and detects it. The buffer manager streams each read's equalized
samples in, one 1,024-sample window at a time. Each window is buffered,
scanned for thermal asperities and dropouts, and weighted by the agreement of
each read with the others. The weighted and normalized sum is whitened and
detected by a 16-state Viterbi detector. Eight decisions, their erasure flags
and their reliabilities leave on every output beat to the LDPC decoder.

The block is one flat level, ``batten_mrc``, on ASAP7. The core clock runs at
900 MHz (1.111 ns), the channel's 3.6 GS/s sample clock divided by four, and
the block sustains one combined sample per core cycle. ``N_READS`` is 4 and
may be set from 3 to 5. Ports, registers and the register port are specified
in :doc:`interface`. This document owns every number that verification needs.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input
     - ``mrc_input``
     - AXI4-Stream slave, read index decode, beat counts, stream error bits
   * - Sample buffers
     - ``mrc_sram`` (one per read)
     - 256 x 64 single-port SRAM, eight samples a word
   * - Defect scanners
     - ``mrc_defect_scan`` (one per read)
     - thermal asperity and dropout flags, widened by the guard
   * - Weight units
     - ``mrc_weight`` (one per read)
     - base weight of each sample from its residual against the mean
   * - Scale units
     - ``mrc_scale`` (one per read)
     - per-read scale adapted from the detector's tentative decisions
   * - Combiner
     - ``mrc_combiner``
     - effective weights, products, sums, divider, rounding, saturation,
       reliability, erasure flag
   * - Whitening filter
     - ``mrc_whiten``
     - three programmable taps
   * - Detector
     - ``mrc_viterbi``
     - branch metrics, 16 add-compare-select units, register-exchange
       survivors, tentative decisions
   * - Output
     - ``mrc_output``
     - packs eight decisions a beat, AXI4-Stream master with a four-beat buffer
   * - Sequencer
     - ``mrc_sequencer``
     - sectors, windows, halves, SRAM slots, drain, start and abort
   * - Registers
     - ``mrc_registers``, ``mrc_register_port``
     - configuration and status in the core domain, four-phase port front end
       in the fabric domain
   * - Pass-through
     - ``mrc_pass_through``
     - two register stages of the 288-bit host-to-media bus on ``fabric_clk``
   * - Wrappers
     - ``mrc_clock_gate``, ``mrc_sync``, ``mrc_reset_sync``
     - the only modules that name kit cells

Memories
--------

Every memory is a ``fakeram_256x64`` single-port SRAM (16.72 x 42 um) behind
``mrc_sram``. A word holds eight consecutive samples of one window, so a
1,024-sample window fills 128 words. Each SRAM is split into two halves of 128
words: address bit 7 selects the half and bits 6:0 the word in the window.
Window *k* of a sector uses half *k* mod 2.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Count
     - Word layout (sample *j* of the word, 0 to 7)
   * - Sample buffer *r*
     - ``N_READS``
     - bits 8j+7:8j, signed sample
   * - Defect map *m*
     - ceil(N_READS/4)
     - read r = 4m+i: bit 16i+2j is the thermal-asperity flag, bit 16i+2j+1
       the dropout flag
   * - Weights *m*
     - ceil(N_READS/2)
     - read r = 2m+i: bits 32i+4j+3:32i+4j, base weight
       (0 to 15)

Unused bits are written as 0. At ``N_READS`` = 4 there are seven SRAMs.

Read data of the SRAM changes on every access, writes included, and is
unknown after a cycle without access. Every read is therefore captured in the
cycle after it, whoever issued it.

SRAM slots
----------

SRAM access runs in frames of eight cycles, counted by a free-running 3-bit
slot counter that is cleared by reset.

* Slot 0 belongs to the combiner on every SRAM.
* Slots 1 to 7 belong to loading or to the scan and weight pass, which never
  run together.

A load beat writes one sample buffer. A pass step reads every enabled sample
buffer and, eight cycles later and so in the same slot, writes the defect map
and the weight SRAMs. ``s_axis_tready`` is therefore low in every cycle whose
next cycle is slot 0, during a pass and whenever no half is free for loading.

Sector sequence
---------------

A sector has ``WINDOWS`` windows (register CONFIG, 36 after reset) of 1,024
samples, so a sector of 36 windows holds 36,864 samples and gives 4,608
output beats. Sample *n* of the sector is sample *n* mod 1,024 of window
floor(n/1,024).

Load
~~~~

After START, window 0 is loaded into half 0. A beat for read *r* is written to
word *c* of sample buffer *r* in the loading half, where *c* is read *r*'s
beat count in the window, and the count is incremented. A window is loaded
when every enabled read has 128 beats. The reads of a window may arrive in any
order or interleaved. Beats are accepted for window *k* + 1 only when its half
has been released by the combiner and no pass is running or waiting. After the
last window of the sector is loaded, no beat is accepted until the next START.

Beats that break the stream rules are handled as :doc:`interface` states:
they set sticky error bits, and the beat count always governs.

Scan and weight pass
~~~~~~~~~~~~~~~~~~~~

When window *k* is loaded, its pass runs 128 steps, one a slot in slots 1 to
7. Step *i* reads word *i* of the window from every enabled sample buffer.
The pass pipeline has a fixed latency of eight cycles and writes the defect
map and weight SRAMs at address (A - 2) mod 256, where A is the address read
by the step. The two-word lag is the guard's lookahead. The pass is therefore
one stream across the windows of a sector:

* The first two steps of the first window write nothing.
* The first two steps of every later window complete words 126 and 127 of the
  previous window, in the half that the combiner is reading. The combiner
  does not read those two words before they are written.
* After the last window, two flush steps read nothing, take the raw flags
  beyond the sector's end as 0, and write words 126 and 127 of that window.

A pass lasts about 147 cycles. Load and pass of a window together take at
most 585 + 155 cycles at ``N_READS`` = 4 (731 + 155 at 5), against 1,024
cycles to combine a window, so combining never waits once the first window
has been combined.

Combine
~~~~~~~

Combining of window *k* starts when its pass has written word 125, and reads
word *w* of all SRAMs in slot 0 of a frame. Word 126 is read only after the
tail of window *k* is complete. The serializer holds two words for each SRAM
and skips the slot-0 read while neither is free. When word 127 of window *k*
has been read, its half is released for loading.

Drain
~~~~~

After the sector's last sample the sequencer feeds filler samples into the
combine and detect pipeline until the last output beat is formed. A filler
has combined value 0, reliability 0 and its erasure flag set, its branch
metrics are all 0 and it updates no scale. The output drops the decisions of
fillers and raises ``m_axis_tlast`` on the sector's last beat (beat 4,608 at
36 windows).

A sector start clears the path metrics, survivors, whitening history,
reliability history, tentative decision history, scales and scanner history,
so nothing of one sector reaches the next.

Combine and detect pipeline
---------------------------

The pipeline from the serializer to the output packer advances as one, on a
single advance signal: a sample or a filler is ready and the output buffer
has room for a beat. The advance signal drives the pipeline's clock gates.
Every latency in the pipeline is therefore a fixed number of samples, and the
reference model counts in samples. Stalls from ``m_axis_tready`` stop only
this pipeline. Each stage carries a valid bit, and the add-compare-select,
survivor, whitening and adaptation state changes only for a valid sample.

.. list-table:: Pipeline stages, in advances after the serializer
   :header-rows: 1

   * - Stage
     - Advances
   * - effective weight, base times scale (E)
     - 1
   * - products, operands held for erased and unused reads
     - 1
   * - product sum and weight sum
     - 1
   * - division
     - 4
   * - rounding, saturation, reliability, erasure flag
     - 1
   * - whitening filter
     - 2
   * - branch metrics
     - 2
   * - add-compare-select and survivors
     - 1

Arithmetic
----------

Every operation below is exact integer arithmetic. ``>>>`` is an arithmetic
right shift, which rounds towards minus infinity. ``sat8`` limits a value to
-128 to 127. Samples are signed 8-bit values.

Defect scan
~~~~~~~~~~~

For each enabled read *r*, with x[n] its sample *n* of the sector and x[n] = 0
for n < 0:

* baseline sum B[n] = x[n] + x[n-1] + ... + x[n-15]
* envelope sum E[n] = \|x[n]\| + \|x[n-1]\| + ... + \|x[n-15]\|
* raw thermal-asperity flag ta_raw[n] = \|B[n]\| > TA_THR
* raw dropout flag dr_raw[n] = E[n] < DROP_THR
* both raw flags are 0 for n < 15, while the sums are filling, and for n at
  or beyond the sector's length L
* ta[n] is 1 if ta_raw is 1 anywhere in n-G to n+G, where G is GUARD (0 to
  15), and dr[n] likewise from dr_raw

A disabled read has both flags 0 in the defect map.

Base weight
~~~~~~~~~~~

Read *r* is erased at sample *n* when ta[n] or dr[n] is 1. U is the set of
enabled reads that are not erased at *n*, and c its size.

* S = sum of x_r[n] over U
* mean m = (S * R[c]) >>> 8, with R[1..5] = 256, 128, 85, 64, 51
* d_r = \|x_r[n] - m\|
* base weight w_r = 15 - min(15, d_r >> WSHIFT) for r in U, else 0

Combiner
~~~~~~~~

With s_r[n] the scale of read *r* applied to sample *n* (1 to 15):

* effective weight W_r = w_r * s_r[n] (0 to 225), 0 for a disabled read
* product P_r = x_r[n] * W_r, taken as 0 for an erased or disabled read
* product sum P = sum of P_r, weight sum Q = sum of W_r
* if Q = 0: y[n] = 0, rel[n] = 0, erasure flag 1
* else: y[n] = sat8(sign(P) * floor((2\|P\| + Q) / (2Q))), which is P/Q
  rounded to nearest with ties away from zero; rel[n] = min(15, max(1,
  Q >> REL_SHIFT)); erasure flag 0

P/Q is a weighted mean of 8-bit samples, so its rounded value always lies in
-128 to 127 and the saturation to 8 bits never changes it. The divider
therefore needs eight quotient bits and a rounding bit, and no saturation
logic.

A sample whose enabled reads are all erased has Q = 0 and is an erasure.

Whitening filter
~~~~~~~~~~~~~~~~

z[n] = sat8((c0*y[n] + c1*y[n-1] + c2*y[n-2] + 32) >>> 6)

The taps c0 to c2 are signed 8-bit values in units of 1/64. y[-1] and y[-2]
are 0 at a sector start, and fillers enter as y = 0.

Detector
~~~~~~~~

The detector's target h0 to h4 is five signed 6-bit taps, programmed
directly. Bits b are 0 or 1 and stand for a = 2b - 1. The state before sample
*n* is s = b[n-1] + 2*b[n-2] + 4*b[n-3] + 8*b[n-4]. The branch from state *s*
with input b[n] leads to s' = (2s + b[n]) mod 16 and has the ideal value
v = h0*a[n] + h1*a[n-1] + h2*a[n-2] + h3*a[n-3] + h4*a[n-4].

Branch metrics use the expanded form, without the z² term that all branches
share. The 16 branches with b[n] = 1 are computed, and each antipodal branch
(every bit inverted, value -v) reuses its terms:

* A = v * v, B = 2 * z[n] * v
* metric of the branch: (g[n] * (A - B)) >>> 5
* metric of its antipodal branch: (g[n] * (A + B)) >>> 5

The weight g[n] = min(rel[n], rel[n-1], rel[n-2]) is the lowest reliability of
the three samples in the whitening filter, with the reliability history 0 at
a sector start. An erased sample thus gives no weight to the two filter
outputs that still contain it, and the first two samples of a sector have
zero metrics. While g[n] is 0 every branch metric is 0 and the operands of
the metric arithmetic are held, but the add-compare-select step still runs.

Path metrics are 19-bit unsigned values added and compared modulo 2^19, and
are 0 at a sector start. For each new state s', the two predecessors p0 =
floor(s'/2) and p1 = floor(s'/2) + 8 give candidates PM[p] + metric. The
smaller candidate wins: p1 wins when (cand1 - cand0) mod 2^19 is 2^18 or
more, the sign bit of the 19-bit difference, and p0 wins otherwise, ties
included. The metric spread stays
below 4 x 38,730, well inside 2^18.

Each state keeps a 32-bit survivor by register exchange: bit 0 is the state's
own newest bit, and bit *d* the bit *d* samples older on its path. After
sample *n*:

* the decision for sample n - (D - 1) is bit D - 1 of state 0's survivor,
  where D is the survivor depth (16, 20, 24 or 32 by DEPTH_SEL)
* the tentative decision for sample n - 8 is bit 8 of state 0's survivor

Survivor columns beyond D are not clocked.

Scale adaptation
~~~~~~~~~~~~~~~~

Each enabled read keeps a 10-bit accumulator acc_r, set to
max(1, SCALE_INIT) * 64 at a sector start. Its scale is s_r = acc_r >> 6.

For every real sample *j*, once the tentative decisions a[j], a[j-1] and
a[j-2] are known (a = -1 before the sector start):

* ideal sample I[j] = p0*a[j] + p1*a[j-1] + p2*a[j-2], with the partial-response
  taps p0 to p2 (signed 8-bit)
* error e_r = \|x_r[j] - I[j]\|
* if read *r* is enabled and not erased at *j*: acc_r = min(1023, acc_r +
  STEP_UP) when e_r <= ERR_THR, else acc_r = max(64, acc_r - STEP_DOWN)

Fillers update nothing, and the accumulator of a disabled read keeps its
start value. A read whose base weight is 0 without a defect flag still
updates. The scale applied to sample *n* includes the updates
of every sample j <= n - 24 and of no later sample.

The loop from the registered tentative decision to the add-compare-select of
the first sample that uses the updated weight takes 15 cycles, against the
20 that the specification of the block allows:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - ideal sample from the tentative decisions
     - 1
   * - per-read error and accumulator update
     - 1
   * - effective weight, base times scale
     - 1
   * - products and operand hold
     - 1
   * - product and weight sums
     - 1
   * - division
     - 4
   * - rounding, saturation, reliability
     - 1
   * - whitening filter
     - 2
   * - branch metrics
     - 2
   * - add-compare-select
     - 1

Counted in samples, the tentative decision for sample *j* is available after
the add-compare-select of sample j + 8; the updated scale then reaches the
effective weight of sample j + 24.

Output
------

Each output beat carries eight consecutive decisions. Decision, erasure flag
and reliability of sample 8k+i go to beat *k* at bit i, bit 8+i and bits
16+4i+3:16+4i. Erasure flag and reliability are those of the combiner for the
same sample, delayed to meet its decision.

Clocks and resets
-----------------

``core_clk`` drives all datapath logic, the SRAMs, the sequencer and the
configuration registers. ``fabric_clk`` drives the pass-through and the
register port's front end. The two clocks are asynchronous.

Each reset pin passes through a two-flop synchronizer in its own domain, and
every flip-flop has a synchronous reset, because ASAP7's scan flip-flops have
no asynchronous reset. A reset must be held for at least four cycles of its
clock. Every clock gate's enable is its functional enable ORed with its
domain's synchronized reset and with any synchronous clear (start, abort), so
that a reset reaches every gated flip-flop. The pass-through stages and the
held fields of the register port have no reset.

Crossings
---------

Only the register port and the core's reset state cross between the domains.
Both use levels, never toggles, through two-flop synchronizers.

* The front end captures a request and holds address, data and direction in
  registers without reset, so neither reset can change them while the other
  side captures them.
* The core raises its acknowledge level with the read data in a register
  without reset, stable until the acknowledge falls.
* The core's ``up`` level is 0 during its reset and rises only after the front
  end has confirmed, through a synchronizer, that it saw the core down and its
  request level is low. Until then the core ignores requests. A request can
  therefore not be executed twice across a short core reset.

The outcomes at the port are listed in :doc:`interface`.

Test
----

Full scan with every flip-flop in a chain: chains 0 to 7 on ``core_clk`` and
chain 8 on ``fabric_clk``, so that no chain mixes clocks. The flow swaps the
flip-flops for scan flip-flops after the floorplan and stitches them by
location after the first global placement. Clock gates take ``scan_en`` on
their test enable. In the shift mode both clocks run at 10 ns and ``scan_en``
is 1. In the functional mode ``scan_en`` is 0.

Power
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - Clock gating
     - at least 90% of the block's own flip-flops (all but the pass-through)
       behind gates: per-read units by read enable and pass activity, the
       combine and detect pipeline by the advance signal, registers by their
       write strobe, SRAMs by their access enable
   * - Idle
     - every gate closed; the ungated tree and flip-flops below 15% of
       full-load standard-cell power
   * - Two-read recovery
     - unused reads' units gated and their operands held; the shared logic
       below 30% of full-load standard-cell power to meet 65%
   * - Operand isolation
     - multiplier operands of unused reads and erased samples keep their
       values, and the product is masked in the sum
   * - Vt
     - LVT first, SLVT only where a path needs it, at most 25% of cells

Power is budgeted as energy per combined sample for each unit, because the
scanners and base-weight lanes work only in the pass while the detector works
on every sample.
