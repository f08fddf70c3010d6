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
1.0 GHz (1.000 ns), the channel's 4.0 GS/s sample clock divided by four, and
the block sustains one combined sample per core cycle. Release 1.3 ran the
same function at 900 MHz (1.111 ns), and a part closed at 1.0 GHz also serves
a 900 MHz chip. ``N_READS`` is 4 and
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
   * - Quality counts
     - ``mrc_quality``
     - erasures and low-reliability samples of the transferred output beats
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
most 585 + 155 cycles at ``N_READS`` = 4 (732 + 155 at 5), against 1,024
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
   * - product sum and weight sum, dividend in ones' complement
     - 1
   * - division steps 1 and 2
     - 1
   * - division step 3, rounding thresholds
     - 1
   * - division step 4, rounding, sign, reliability
     - 1
   * - combined sample and reliability held
     - 1
   * - output register, erasure flag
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

P/Q is a weighted mean of 8-bit samples, so -128Q <= P <= 127Q, its rounded
value always lies in -128 to 127, and the saturation to 8 bits never changes
it.

A sample whose enabled reads are all erased has Q = 0 and is an erasure.

Division
~~~~~~~~

The combiner forms y[n] by restoring division in radix 4, with no saturation
logic. The dividend M is P itself when P >= 0 and the ones' complement
-P - 1 = \|P\| - 1 when P < 0, and s is 1 for a negative P and 0 otherwise.
The bound on P gives M < 128Q, so the first remainder r = M >> 7 is below Q
and the quotient floor(M/Q) has seven bits. Four steps bring down the
remaining bits of M:

.. list-table::
   :header-rows: 1

   * - Step
     - Bits of M brought down
     - Radix b
   * - 1
     - 6:5
     - 4
   * - 2
     - 4:3
     - 4
   * - 3
     - 2:1
     - 4
   * - 4
     - 0
     - 2

Each step forms the partial remainder t = b * r plus the bits brought down,
takes the digit d = floor(t/Q) from comparisons of t with Q, 2Q and 3Q made
side by side (with Q alone in step 4), and leaves r = t - d * Q. Because r < Q
before the step, t is below b * Q, so the digit fits the radix and r stays
below Q. The digits, most significant first, form q = floor(M/Q), and the last
r is M - q * Q.

The rounding bit c is 1 when r >= ceil(Q/2) - s and 0 otherwise. Then
y[n] = q + c for s = 0, and y[n] = -(q + c) for s = 1.

The result equals the formula above for every legal P and Q:

* For s = 0, \|P\| = q * Q + r with 0 <= r < Q, so floor((2\|P\| + Q) /
  (2Q)) = q + floor((2r + Q) / (2Q)). The second term is 1 when 2r >= Q,
  which for an integer r is r >= ceil(Q/2), and 0 otherwise.
* For s = 1, \|P\| = q * Q + r + 1 with 1 <= r + 1 <= Q. The second term
  becomes floor((2(r + 1) + Q) / (2Q)), which is 1 when r >= ceil(Q/2) - 1
  and never 2, because 2(r + 1) + Q <= 3Q.
* A tie, where 2\|P\| + Q is a multiple of 2Q, meets the threshold, so it
  rounds away from zero for either sign.
* The lowest mean, P = -128Q, gives M = 128Q - 1, q = 127 and c = 1, so
  y[n] = -128. The highest, P = 127Q, gives q = 127 and c = 0.

The ones' complement spares the increment of a negation and keeps q within
seven bits. The reference model carries out these steps, and its tests
compare them with the formula for every Q from 1 to 1,125 (five reads of
weight 225), at both ends of the range of P, at every rounding boundary and
its two neighbours, and at random P.

Steps 1 and 2 run in the first division stage. Step 3 runs in the second,
beside the two rounding thresholds ceil(Q/2) - s and Q + ceil(Q/2) - s, and
step 4 with the rounding, the sign and rel[n] in the third. Step 4 compares
its partial remainder with Q and both thresholds side by side, so the rounding
bit does not wait for the subtraction. At ``N_READS`` = 4 the sum stage holds
M, s and Q (28 bits), the first division stage holds the remainder after
step 2 with the three bits of M still to come, the two digits, s and Q
(28 bits), and the second holds the partial remainder of step 4, the three
digits, s, Q and both thresholds (49 bits). The comparison with 3Q subtracts
Q and 2Q together, so no stage holds 3Q.

The third stage writes y[n] and rel[n] (12 bits) into a ring of K entries,
written and read at one pointer that moves on every advance, and the output
register takes each entry K advances after it was written. K is set by the
number of division stages, 5 minus that number, so that the combiner keeps six
advances from the sum stage to its output and the scale applied to sample *n*
still includes the updates up to n - 24. Three division stages give a ring
of two entries. A sample with Q = 0 writes no entry and clocks none of the
division registers, and its erasure flag sets the output.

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

The metric of a branch is the expanded form of its weighted squared distance
from the filter output, shifted by six bits, raised by the term z² that all
branches share, and saturated to 8 bits:

* metric = min(255, ((g[n] * (v² - 2*z[n]*v)) >>> 6) + ceil(g[n] * z[n]² / 64))

The shared term is the same for all branches of a sample, so on its own it
does not change which path wins. It makes every metric equal to
g[n] * (z[n] - v)² / 64 within one unit, so that no metric is negative and
the saturation cuts only branches far from the filter output. At g[n] = 1,
for example, a branch saturates only when \|z[n] - v\| is 128 or more.

The weight g[n] = min(rel[n], rel[n-1], rel[n-2]) is the lowest reliability of
the three samples in the whitening filter, with the reliability history 0 at
a sector start. An erased sample thus gives no weight to the two filter
outputs that still contain it, and the first two samples of a sector have
zero metrics. While g[n] is 0 every branch metric is 0 and the operands of
the metric arithmetic are held, but the add-compare-select step still runs.

In the expanded form antipodal branches (every bit inverted, value -v) share
their terms, and no branch needs a multiplier of its own. For a branch with
b[n] = 1 the ideal value is split into a lead part
L = h0 + h1*a[n-1] + h2*a[n-2] and a trail part T = h3*a[n-3] + h4*a[n-4]:

* branch: (z - v)² = v² - 2*z*L + (z² - 2*z*T)
* antipodal branch: (z + v)² = v² + 2*z*L + (z² + 2*z*T)

The 16 squares v² are formed once after a sector start. For each sample the
first of the two branch-metric stages forms the four lead products z*L, the
four trail terms z² - 2*z*T for T = ±(h3 + h4) and ±(h3 - h4), and the offset
P = (-g[n] * z²) mod 64. The second stage weights the three terms of every
branch by g[n] and adds them, which gives g[n] * (z - v)², adds P, shifts the
sum by six bits and saturates it. The sum is then
g[n] * (v² - 2*z*v) + 64 * ceil(g[n] * z² / 64), so the stage yields the
metric above. The lead products lie within ±12,288 and the trail terms within
-4,096 and 32,768. Every sum is at most 15 x (128 + 160)² + 63 = 1,244,223,
which fits 21 bits, and is never negative, so the saturation has only an
upper limit.

Path metrics are 12-bit unsigned values added and compared modulo 2^12, and
are 0 at a sector start. For each new state s', the two predecessors p0 =
floor(s'/2) and p1 = floor(s'/2) + 8 give candidates PM[p] + metric. The
smaller candidate wins: p1 wins when (cand1 - cand0) mod 2^12 is 2^11 or
more, the sign bit of the 12-bit difference, and p0 wins otherwise, ties
included.

The width follows from the saturation. Every branch metric lies in 0 to 255,
and every state can be reached from every other in four steps. After any
step, therefore, no path metric lies more than 4 x 255 = 1,020 above the
smallest path metric of four steps before, and none lies below it. The two
candidates of a compare extend such paths by one more branch, so they differ
by at most 5 x 255 = 1,275. That is below 2^11, so the sign bit of the 12-bit
difference gives their true order, while 11 bits would not.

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
     - 3
   * - combined sample held
     - 1
   * - output register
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

Sector quality counts
~~~~~~~~~~~~~~~~~~~~~

Firmware chooses between another re-read and the LDPC decoder from two counts
of the sector's output, so that it need not count the beats itself.
SECTOR_ERASURES counts the samples whose erasure flag is 1, and
SECTOR_LOW_REL the samples whose erasure flag is 0 and whose reliability is
at or below REL_LOW (WEIGHT bits 15:12). Both count the output beats
transferred since the last START that was taken, the closing beat of an ABORT
included. They are cleared by that START and by a core reset. The registers,
their timing against a read and every case where requests meet are given in
:doc:`interface`.

``mrc_quality`` adds up each transferred beat's eight erasure flags and
eight comparisons with REL_LOW, registers the two sums with a valid bit, and
adds them to the counts one cycle later. Each stage has its own clock gate,
which opens only while a beat's sums are taken or added, for a START and for a
reset.

The counts are 16 bits wide and never wrap. WINDOWS is at most 63, so a
sector's beats hold at most 63 x 1,024 = 64,512 samples, and a closing beat
adds 8 more. Either count is therefore at most 64,520, below 2^16 = 65,536.

REL_LOW resets to 5. The value comes from the reference model's
reliabilities on the workload case (36 windows, four reads, REL_SHIFT 6),
whose 36,864 samples have 72 erasures:

.. list-table::
   :header-rows: 1

   * - Reliability
     - 1 to 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - All unerased samples
     - 135
     - 101
     - 286
     - 719
     - 2,026
     - 8,147
     - 17,571
     - 7,807
   * - Samples with four unerased reads
     - 68
     - 38
     - 75
     - 350
     - 1,918
     - 8,125
     - 17,456
     - 7,747
   * - Samples with three unerased reads
     - 22
     - 63
     - 211
     - 369
     - 108
     - 22
     - 115
     - 60

Every sample with only one or two unerased reads (45) lies at 3 or below. With
REL_LOW at 5 the count takes 0.5% of the samples with four unerased reads,
31% of those with three, and every sample with fewer, 522 samples in all
(1.4% of the unerased samples). At 6 it would take 1.5% of the four-read
samples and rise to 3.4%, because the body of the four-read distribution
starts there. A value of 5 thus marks the samples that lost a read or whose
reads disagree, while a clean sector counts few. Reliability is Q >>
REL_SHIFT, so a lower REL_SHIFT raises every reliability, and REL_LOW must
then be raised with it, doubled for each step. The reset value suits REL_SHIFT 6, as
the workload sets it. At REL_SHIFT's reset value of 5 every reliability is
about doubled, so firmware that keeps REL_SHIFT at 5 should write REL_LOW as
10 or 11.

Registers
---------

``mrc_registers`` holds the configuration registers and STATUS in the core
domain. Their map, the access rules and the outcome wherever requests meet
are given in :doc:`interface`. Each configuration register has its own clock
gate, which opens on a write to it while BUSY is 0. The sticky STATUS bits
share one clock gate, whose enable is a STATUS write or any of their events.
Like every gate it also opens in reset.

STATUS bit 21, ERR_ADDR, records a write to an address that holds no writable
register, which is every address but CONTROL, STATUS and the configuration
registers (0x03 to 0x0A). Such a write sets the bit and also joins the enable
of the sticky bits' clock gate, so that the flip-flop gets an edge when it is
set, when a STATUS write clears it and in reset. In the layout of release 1.3
the bit was a spare scan flip-flop; from release 1.4 it is a register of the
RTL like the other sticky bits. Like every flip-flop of the block it has
no reset pin and takes its reset value only at an edge of its gated clock. A
refused write changes no other register, and reads never set the bit.

Release 1.3
~~~~~~~~~~~

Release 1.3 adds ERR_ADDR and changes nothing else. In release 1.2 a write to
such an address was ignored without a trace, and STATUS bit 21 read 0. The
bit is added to the routed layout of release 1.2 by a metal-only ECO on its
spare cells. Its ``rtl/`` therefore stayed that of release 1.2, and the
change to the RTL, the reference model and the testbench was kept as patches,
which its build applied to a copy for the ECO and its sign-off. Release 1.4
folds the change into ``rtl/`` and the reference model, and builds the block
again from synthesis.

Clocks and resets
-----------------

``core_clk`` drives all datapath logic, the SRAMs, the sequencer and the
configuration registers. ``fabric_clk`` drives the pass-through and the
register port's front end. The two clocks are asynchronous.

Each reset pin passes through a two-flop synchronizer in its own domain, and
every flip-flop has a synchronous reset, because ASAP7's scan flip-flops have
no asynchronous reset. ``core_rst_n`` must be held for at least five
``core_clk`` cycles (Crossings) and ``fabric_rst_n`` for at least four
``fabric_clk`` cycles. Every clock gate's enable is its functional enable ORed with its
domain's synchronized reset and with any synchronous clear (start, abort), so
that a reset reaches every gated flip-flop. The pass-through stages and the
held fields of the register port have no reset.

Crossings
---------

Only the register port and the core's reset state cross between the domains.
Both use levels, never toggles, through two-flop synchronizers. The sector
quality counts reach the fabric domain as read data of the register port,
like every other status register.

* The front end captures a request and holds address, data and direction in
  registers without reset, so neither reset can change them while the other
  side captures them.
* The core raises its acknowledge level with the read data in a register
  without reset, stable until the acknowledge falls.
* The core's ``up`` level is 0 during its reset and rises only after the core
  has seen, on two samples in a row, the front end's confirmation that it saw
  the core down with its request level low (``confirm`` 1, ``request`` 0).
  Until then the core ignores requests. So that a request is not executed
  twice across a short core reset, a confirmation left from before the reset
  must have fallen by the second sample. The guard needs three things:

  - the core reset seen on at least four ``core_clk`` edges, so that the two
    samples come four and five core periods after ``up`` fell. A reset pin
    may change inside the sampling window of its synchronizer's first flop,
    which can then see the fall one edge late and the rise one edge early, so
    a ``core_rst_n`` of four cycles may be seen on three edges. The minimum
    of five cycles is seen on four at any phase;
  - ``fabric_clk`` at 500 MHz: the front end drops ``confirm`` and raises
    ``request`` two fabric periods after it last takes ``up`` high;
  - the delay of ``up`` into the front end's synchronizer, added to that of
    ``confirm`` or ``request`` into the core's, under five core periods less
    two fabric periods: 1,000 ps at 1.0 GHz.

  The functional constraints bound each of these three crossings to 400 ps,
  half of that margin after 200 ps for clock uncertainty and skew, and
  sign-off times them. The crossing test (``make crossing-test``) runs the
  register port with transport delays on every crossing wire at the bounds
  of the constraints and counts the executions of a write across two core
  resets close together.

The outcomes at the port are listed in :doc:`interface`.

The testbench clocks ``fabric_clk`` at 2.0 ns and ``core_clk`` at the period
that design.json gives. At the 1.111 ns of releases 1.0 to 1.3 the two edges
drifted against each other, so a crossing met every phase over a run. At the
1.000 ns of release 1.4 the fabric clock is exactly half the core clock with a
fixed phase (each fabric edge 130 ps ahead of a core edge), so every bench run
of release 1.4 sees the crossings at that one phase only. The synchronizers and
the held fields are the same as in release 1.3, whose bench saw the drifting
phases; the crossings check of sign-off judges their structure whatever the
phase.

Test
----

Full scan with every flip-flop in a chain: chains 0 to 7 on ``core_clk`` and
chain 8 on ``fabric_clk``, so that no chain mixes clocks. The flow swaps the
flip-flops for scan flip-flops after the floorplan and stitches them by
clock branch after the first global placement. Clock gates take ``scan_en`` on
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
on every sample. The detector's widths are therefore the least that its
decisions need: branch metrics saturate at 8 bits, and path metrics are 12
bits, the width that the spread bound under Detector requires.

The combiner's division works on every sample, whatever the number of reads,
so it carries the operands through three register stages, and the 12 bits of
its result wait in the ring (Division above), where one entry is clocked per
sample instead of a register in each of two more stages.

Floorplan
---------

The block is one flat level with its seven SRAMs in a row along the south
edge of the core and the logic north of them. Positions below are in um from
the die's south-west corner.

Size
~~~~

``N_READS`` is 4. Each read costs about 4,450 cells (3,323 in its defect
scanner, 852 in its weight unit, 253 in its scale unit and about 20 in its
sample buffer's wrapper), so 3 reads would give about 43,500 cells, 4 reads
give 47,960 and 5 reads about 52,400 with ten SRAMs. Four reads come nearest
to the block's size of about 50,000 cells and keep the SRAMs in one row. The
cells of each unit after synthesis are:

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Cells
     - Area (um²)
   * - ``mrc_viterbi``
     - 1
     - 14,503
     - 1,910.1
   * - ``mrc_defect_scan``
     - 4
     - 13,291
     - 1,966.7
   * - ``mrc_weight``
     - 4
     - 3,410
     - 499.3
   * - ``mrc_combiner_delay``
     - 2
     - 2,718
     - 398.1
   * - ``mrc_combiner``
     - 1
     - 2,540
     - 330.0
   * - ``mrc_combiner_serializer``
     - 1
     - 2,528
     - 385.9
   * - ``mrc_pass``
     - 1
     - 2,410
     - 269.5
   * - ``batten_mrc`` (top level)
     - 1
     - 1,116
     - 69.8
   * - ``mrc_scale``
     - 4
     - 1,012
     - 136.7
   * - ``mrc_output``
     - 1
     - 915
     - 136.5
   * - ``mrc_pass_through``
     - 1
     - 864
     - 180.6
   * - ``mrc_whiten``
     - 1
     - 749
     - 102.5
   * - ``mrc_registers``
     - 1
     - 575
     - 97.0
   * - ``mrc_input``
     - 1
     - 380
     - 60.4
   * - ``mrc_register_port`` with its two sides
     - 1
     - 308
     - 52.9
   * - ``mrc_sram``, SRAMs included
     - 7
     - 239
     - 4,830.3
   * - ``mrc_sequencer``
     - 1
     - 193
     - 27.8
   * - ``mrc_clock_gate``, ``mrc_sync``, ``mrc_reset_sync``
     - 
     - 60
     - 10.0

Modules that several instances share, the clock gates above all, are counted
once in this table, so it adds up to 47,811 of the 47,960 cells.

The outline rests on the first synthesis, whose standard cells took
6,890 um², and is fixed since RTL freeze. The present netlist has 6,684 um²
of standard cells, which with the SRAMs fill 51.1% of the core.

The margin holds the supply ring, which takes 1.5 + 1.6 + 1.0 + 1.6 = 5.7 um
(Power grid below). It is 6.48 um, which is 24 rows of 0.27 um and 135 M4
tracks of 0.048 um, so that the core's south edge, on which the SRAMs stand,
puts every SRAM pin on an M4 track. The core is cut down to whole sites and
rows, so the margin is 6.509 um on the east side and 6.532 um on the north
side.

SRAM row
~~~~~~~~

The SRAMs stand on the core's south edge, from y = 6.480 to 48.480, in the
order of the data from west to east. An SRAM has its pins on its west edge,
so the west SRAM of each pair is mirrored (MY) and the two face each other
across a channel of 12 um that holds their pins. The defect map is mirrored
too and has a channel of its own to the east. Standard-cell rows keep 2 um
clear of every SRAM.

.. list-table::
   :header-rows: 1

   * - x (um)
     - Contents
     - Orientation
   * - 19.224 to 35.944
     - sample buffer 0
     - MY
   * - 35.944 to 48.060
     - channel 1, scan pins below it
     -
   * - 48.060 to 64.780
     - sample buffer 1
     - R0
   * - 64.854 to 81.574
     - sample buffer 2
     - MY
   * - 81.574 to 93.690
     - channel 2, ``core_clk`` and register port inputs below it
     -
   * - 93.690 to 110.410
     - sample buffer 3
     - R0
   * - 110.484 to 127.204
     - weights 0
     - MY
   * - 127.204 to 139.320
     - channel 3, ``fabric_clk`` and register port outputs below it
     -
   * - 139.320 to 156.040
     - weights 1
     - R0
   * - 156.114 to 172.834
     - defect map
     - MY
   * - 172.834 to 184.950
     - channel 4
     -

The row is planned as 7 x 16.72 + 4 x 12 = 165.04 um. Of the core's width,
190.566 - 165.04 = 25.53 um remain for a strip of 3 um for port buffers, a gap
of 2 um and a fence of 7.76 um at each end of the row. Each step from one
SRAM to the next adds the wide-metal M4 spacing of 0.072 um and is then
rounded up to the site grid. Back-to-back SRAMs therefore stand 0.074 um
apart, each channel is 12.116 um wide, and the row takes 165.726 um. The
growth leaves the port strip east of the east fence 2.333 um wide.

Pass-through fences
~~~~~~~~~~~~~~~~~~~

The first register stage of the pass-through is fenced at the west end of the
row and the second at the east end, each in an exclusive region as high as
the row. The bus therefore crosses the core over the SRAMs and stays clear of
the detector. The flow finds the 288 registers of each stage by following
every ``pt_in`` bit forward, and every ``pt_out`` bit back, through buffers
and inverters, and stops if a bit reaches no single register.

.. list-table::
   :header-rows: 1

   * - Fence
     - x (um)
     - y (um)
     - Contents
   * - ``pass_through_west``
     - 9.480 to 17.224
     - 6.480 to 48.480
     - 288 flops fed by ``pt_in``
   * - ``pass_through_east``
     - 186.950 to 194.713
     - 6.480 to 48.480
     - 288 flops that drive ``pt_out``

The fences are 325 um² and 326 um², of which their flops take 105 um² each.

The units north of the row are placed by the timing-driven placer at a target
density of 0.60. No region holds them.

Pins
~~~~

Pins are spread evenly over the routing tracks of their span, each bus from
bit 0 upwards, in the order the table gives.

.. list-table::
   :header-rows: 1

   * - Ports, in order
     - Edge
     - Layer
     - Span (um)
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``,
       ``s_axis_tready``
     - north, west half
     - M5
     - x 5.724 to 96.060
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - north, east half
     - M5
     - x 107.772 to 197.580
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south, below channel 1
     - M5
     - x 37.212 to 46.668
   * - ``core_clk``, ``core_rst_n``, ``cfg_req``, ``cfg_we``, ``cfg_addr``,
       ``cfg_wdata``
     - south, below channel 2
     - M5
     - x 82.716 to 92.460
   * - ``fabric_clk``, ``fabric_rst_n``, ``cfg_ack``, ``cfg_rdata``
     - south, below channel 3
     - M5
     - x 128.316 to 138.108
   * - ``pt_in``
     - west
     - M4
     - y 7.068 to 47.916
   * - ``pt_out``
     - east
     - M4
     - y 7.068 to 47.916
   * - ``VDD``, ``VSS``
     - over the whole block
     - M9
     - Power grid below

Bit *i* of ``pt_in`` and bit *i* of ``pt_out`` stand at the same height, bit 0
lowest, because both buses take the same M4 tracks within the SRAM row's
height. The height of every bit is given in the Pass-through pin order
section of the Batten-MRC integration notes.

Routing layers
~~~~~~~~~~~~~~

Signals are routed on M2 to M7. M1 carries only the cells' own shapes and the
followpins. The supply grid uses M1, M2, M8 and M9, and the block's supply
pins are on M9.

Utilization
~~~~~~~~~~~

After detailed placement in the placement run, the cells and SRAMs take 56.4%
of the core (12,767 um², taps and end caps excluded). The growth from 52.2%
comes from the scan flops, each 0.073 um² larger than the flop it replaces
(about 640 um² in all), and from the buffers added at the ports and during
placement.

After routing in layout run D, the 56,784 standard cells and the SRAMs take
13,164 um², 58.0% of the core, and 58.5% as the placer counts them with taps
and end caps. The growth comes from the 3,620 hold buffers (299 um²) and the
813 clock buffers (137 um²), less the buffers that timing repair removed.

Departures from the first floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* M8 carries only the ring's horizontal sides in the core margin, and every
  strap is on M9, because horizontal M8 straps over the rows would cut the
  via stacks of the other net.
* The pass-through wires are not yet held to M6.
* The SRAMs' input and output registers are not yet held to their channels.

Power grid
----------

The block has one supply domain with the nets ``VDD`` and ``VSS``. Signals
keep M1 to M7, so below M8 the grid has only the followpins of the cell rows.
The static drop may be at most 3% per rail at full load, with 2.0 mW for each
active SRAM.

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width (um)
     - Pitch (um)
     - Notes
   * - followpins
     - M1 and M2
     - 0.018
     - 0.54 per net
     - along every row boundary
   * - straps
     - M9, vertical
     - 1.2
     - 5.4 per net
     - VDD and VSS alternate every 2.7 um, 35 VDD and 34 VSS straps, each
       reaching the ring
   * - ring
     - M8 horizontal sides, M9 vertical sides
     - 1.6
     -
     - 1.0 um between the nets, 1.5 um outside the core, VDD outside
   * - followpin stacks
     - M2 to M9
     - two cuts
     - cut pitch 0.114
     - at every crossing of a followpin and a strap of its net
   * - SRAM stacks
     - M4 to M9
     - two cuts
     - cut pitch 0.114
     - from each SRAM's M4 supply stripes to the straps above it

The stacks are two cuts wide so that they cost few M3 to M7 tracks, and the
cut pitch of 0.114 um keeps the V6 and V8 cuts at their spacing. Horizontal M8
straps would cover the rails of the other net and cut their stacks, so M8
carries only the ring's horizontal sides, which tie the straps together at
both ends.

The straps and the ring's vertical sides are the block's supply pins: 37
shapes of ``VDD`` from y = 0.78 to 131.25 and 36 shapes of ``VSS`` from y =
3.38 to 128.65.

On the routed layout of run D, fed over these pins, the static drop at the
workload's power is 0.94% (6.6 mV) on ``VDD`` and 0.79% (5.56 mV) on ``VSS``.
Both figures are estimates, because the power of the SRAMs rests on their
typical-only view.

Clock trees
-----------

``core_clk`` enters below channel 2 and drives 8,173 scan flops, the seven
SRAMs and the clock gates. ``fabric_clk`` enters below channel 3 and drives
659 flops, 576 of them in the two pass-through fences at the ends of the row.
The figures below are those of layout run D.

* Before the tree is built, every clock gate is moved to the middle of the
  clock pins that it drives and legalized, so that the tree below it is short
  and the branches above it are balanced to the gate. The gate of an SRAM goes
  to the SRAM's clock pin in the channel. In run D the 146 gates moved
  2,032 um in all.
* The SRAM clock pins leave their gated nets while the tree is built, so that
  the SRAMs get no macro tree of their own, and are joined to them again
  afterwards.
* Each SRAM gate is then made an ICGx4, for a sharp edge on the 25 fF clock
  pin, and its clock input is moved to the net of the register tree that
  brings the SRAM clock about 60 ps before the registers' mean arrival at SS.
  An SRAM needs about 50 ps of hold on its inputs. Clocked early, it needs no
  hold buffers, its inputs keep their setup slack and its outputs gain time.
  The lead also brings the read data early to the registers that capture it,
  so each gate is then tried on the trunk nets within 40 um and kept where
  the smaller of the input and read-data hold slacks at FF is largest, with
  100 ps of setup slack kept on both sides.
* Every data port has a hold budget of 0 ps from the registers' mean arrival.
  The clock gate or leaf buffer of each branch of registers at ports that
  arrives 3 ps or more from the mean is tried on other nets of the tree and
  at the next size, and kept where its registers come nearest the mean, as
  measured. Two clock gates of consecutive pipeline stages with eight or more
  short paths between them are put on one net, so that their clock paths
  share more.
* The trees use BUFx4, BUFx8 and BUFx12 LVT buffers, with BUFx16f at the
  upper levels. Run D has 338 BUFx4, 288 BUFx8, 93 BUFx12 and 94 BUFx16f.
* The clock wires are estimated on M5 while the tree is built and routed on
  M2 to M7 like the signals. In run D the 815 buffered clock nets take
  18,871 um of wire, about a fifth of it on each of M3, M4 and M6.
* The tree is built to 30 ps of skew, so that every register on a port path
  stays within 30 ps of the mean clock arrival from which the port budgets
  count, and to 50 ps of slew at the slow corner.
* Once the trees are built and these branches set, the constraints are read
  again so that the port budgets count from the registers' mean clock
  arrival, and setup and hold are repaired. The layout's constraints carry
  16 ps of hold uncertainty, 8 ps over sign-off's 8 ps for its hold goal of
  3 ps and for what routing changes, and the repair pads only the ends that
  miss it. Run D has 3,620 hold buffers, two thirds of them on scan shift
  paths, and none at an SRAM; at 1.000 ns run H3 has 369 (runs, Hold
  buffers at 1.0 GHz).

The flow measures the trees with estimated parasitics after they are built
and after global routing, and sign-off measures them on the extracted
layout. Insertion delay is the mean clock arrival at the registers, and
spread is the range of the registers' arrivals, SRAMs and clock gates left
out.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``core_clk``
     - ``fabric_clk``
   * - registers
     - 8,173
     - 659
   * - clock buffers, of them at the leaves
     - 738, 609
     - 75, 69
   * - buffer levels
     - 5 to 7
     - 4
   * - insertion delay after the tree, SS and FF
     - 266.7 ps, 156.7 ps
     - 191.0 ps, 114.1 ps
   * - spread after the tree, SS and FF
     - 24.2 ps, 14.4 ps
     - 14.1 ps, 9.0 ps
   * - spread after global routing, SS and FF
     - 25.9 ps, 23.5 ps
     - 26.1 ps, 14.8 ps
   * - worst slew at a register after the tree, SS
     - 49.8 ps
     - 29.8 ps
   * - insertion delay at sign-off, SS, TT and FF
     - 252.5 ps, 187.0 ps, 149.8 ps
     - 174.5 ps, 129.5 ps, 103.8 ps
   * - farthest port register from the mean at sign-off, SS
     - 9.1 ps
     - 10.7 ps

Sign-off measured a clock skew of 22 ps and a worst slew of 31.9 ps at a
register clock pin at TT, against its limit of 60 ps. The slew at FF was not
reported.

The layout of release 1.2 keeps these steps, sizes the root buffer below
each clock gate by its load, and clocks the pass-through's west stage one
level higher in the ``fabric_clk`` tree. Its 483 clock buffers (47 of them
BUFx16f) give the figures below, from the flow's reports and the sign-off run
of the release build of commit eb36fb6; ``registers`` counts the clock pins
that the flow's report takes as registers.

.. list-table:: Clock trees of release 1.2
   :header-rows: 1

   * - Figure
     - ``core_clk``
     - ``fabric_clk``
   * - registers
     - 7,806
     - 659
   * - insertion delay after the tree, SS and FF
     - 234.0 ps, 136.5 ps
     - 164.1 ps, 99.4 ps
   * - spread after the tree, SS and FF
     - 39.0 ps, 21.2 ps
     - 31.1 ps, 20.1 ps
   * - spread after global routing, SS and FF
     - 38.6 ps, 28.4 ps
     - 37.8 ps, 26.4 ps
   * - insertion delay at sign-off, SS, TT and FF
     - 218.6 ps, 160.8 ps, 128.4 ps
     - 151.6 ps, 113.1 ps, 91.6 ps
   * - farthest port register from the mean at sign-off, SS
     - 18.6 ps
     - 18.6 ps

Sign-off measured a clock skew of 35.5 ps and a worst slew of 38.6 ps at a
register clock pin at TT.

After global routing the SRAM clocks arrive 34 to 61 ps before the registers'
mean at SS and 20 to 36 ps before it at FF. The defect map leads most and
sample buffer 1 least. Each gate takes the nearest net within 15 ps of the
wanted arrival, up to 46 um away, so the leads vary and fall short of 60 ps.

Scan chains
-----------

After the floorplan, every flop is replaced by the scan flop (SDFH) of the
same drive and threshold voltage, under its own name, with its scan enable on
``scan_en``. The flow stops on a flop that has no scan twin. Clock gates stay
as they are and take ``scan_en`` on their test enable. In the placement run
8,832 flops were swapped.

After the first global placement the flops are stitched by clock branch. A
branch is the set of flops on one clock net at that point: the gated net of
one clock gate, or the ungated net of a clock pin. The flops of each clock are
found by following its pin through buffers, inverters and clock gates, and the
flow stops unless the two clocks together reach every scan flop. The tree
builder balances the branches against each other only to its skew limit, so a
scan input that follows a flop of another branch needs hold buffers. The
``core_clk`` branches are therefore laid end to end from west to east by
their centroids and cut into eight chains of equal count, chains 0 to 7, so
that a cut splits at most one branch, and the ``fabric_clk`` flops form chain
8. Each piece of a branch is swept in bands of 5.4 um, alternating direction
from band to band, and the pieces of a chain are arranged from the south edge,
where its ports are. The floorplan check holds the ``core_clk`` chains within
2% of each other. Every scan port has a BUFx2 buffer next to its pin.

.. list-table:: Chains of release 1.2
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Branches
   * - 0 to 5
     - ``core_clk``
     - 976 each
     - 13 to 31
   * - 6 and 7
     - ``core_clk``
     - 975 each
     - 14 and 9
   * - 8
     - ``fabric_clk``
     - 659
     - 3

Of the 8,456 links from a flop to the next, 142 cross from one branch to
another, against 3,222 when the chains were stitched by location alone.

Each flop's scan input is driven by the inverted output (QN) of the flop
before it, so data is inverted at every flop, and a chain of odd length
delivers its scan input inverted at its scan output.

A chain must not end on a flop that samples a port or the other domain, such
as a synchronizer's first stage. The flow takes as such a flop any whose data
input is reached from a port or from a flop of the other domain through any
logic, and moves the last flop of the chain that is not one of them to the
end. A simulation of the routed netlist in the shift mode passes a pattern
through all nine chains (``make scan_shift``).

Five-read derivative
--------------------

``batten_mrc_r5`` is the block at ``N_READS`` = 5, for a drive whose
firmware re-reads a failed sector up to five times. Its top module of that
name instantiates ``batten_mrc`` with ``N_READS`` = 5 as ``u_core`` and has
the same ports, so that its views carry a cell name of their own. Its core
clock is 1.0 GHz (1.000 ns) from release 1.6 on, as the four-read block's,
and the part also serves a 900 MHz drive, the clock of release 1.5. Every
rule of this document holds for it with
``N_READS`` = 5, and throughput stays one combined sample per cycle. The
items that change are these:

.. list-table::
   :header-rows: 1

   * - Item
     - ``batten_mrc``
     - ``batten_mrc_r5``
   * - ID (0x00)
     - 0x4D524304
     - 0x4D524305
   * - READ_EN in CONFIG, and CONFIG after reset
     - bits 3:0, 0x0003240F
     - bits 4:0, 0x0003241F
   * - SCALE_r
     - 0x10 to 0x13
     - 0x10 to 0x14
   * - unmapped addresses above the scales
     - 0x14 to 0xFF
     - 0x15 to 0xFF
   * - ``s_axis_tuser`` values that set ERR_READ whatever READ_EN holds
     - 4 to 7
     - 5 to 7
   * - sample buffers, defect maps, weight SRAMs
     - 4, 1, 2
     - 5, 2, 3
   * - bits written by the pass in the last defect map and weight SRAM
     - 64 of 64, 64 of 64
     - 16 of 64 (read 4), 32 of 64 (read 4)
   * - weight sum Q
     - at most 900, 10 bits
     - at most 1,125, 11 bits
   * - beats of a window; cycles from its first beat to its last, both
       counted, at full input rate
     - 512; at most 585
     - 640; at most 732

The unused bits of the second defect map and the third weight SRAM are
written as 0. A pass reads all five sample buffers in one step, so it takes
as many cycles as at four reads, and a five-read window is loaded and
passed within 732 + 155 of the 1,024 cycles that combining the previous
window takes. Only the first window of a sector loads longer, so a sector of
36 windows takes about 140 cycles more than at four reads, and the stream
from the first to the last output beat is unchanged. The combiner sums five
products and five weights in the stage that sums four, so the pipeline
stages, the adaptation distance of 24 samples and the loop of 15 cycles are
those of the four-read block.

Tests at five reads
~~~~~~~~~~~~~~~~~~~

One testbench serves both blocks. A design description may give the
testbench these defines, and without them the testbench tests the four-read
block:

.. list-table::
   :header-rows: 1

   * - Define
     - Default
     - ``batten_mrc_r5``
   * - ``MRC_READS``, the read count
     - 4
     - 5
   * - ``MRC_DUT``, the module under test
     - ``batten_mrc``
     - ``batten_mrc_r5``
   * - ``MRC_CASE_SET``, the case folder below ``tests/cases``
     - none
     - ``r5``
   * - ``MRC_ADAPT_DISTANCE``, in samples
     - 24
     - 24

The five-read cases are generated by ``python3 model/make_cases.py --reads 5``
and have the names and runs of the four-read cases. The generator refuses to
write them unless they hold the read-enable patterns and erasures of the table
below. The tests in which the fifth read matters are:

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - Stimulus and check
   * - read 4 alone clean
     - ``erased``
     - reads 0 to 3 drop out from sample 1,064 to 1,923 and read 4 does
       not, so that read 4 is the only unerased read of 806 samples
   * - all five reads erased
     - ``erased``
     - spans that every read shares give 98 samples with Q = 0
   * - five reads
     - every run
     - the first sector of each case enables every read
   * - two reads
     - ``tworead``, ``erased``
     - reads 0 and 2 (the samples of the four-read case, so that both blocks
       must give the same beats), and reads 1 and 4 in the second probe
       sector
   * - one read
     - ``workload``
     - the adaptation sector enables read 0 alone
   * - read 4 alone
     - ``sectors``
     - the second short sector enables read 4 alone over two windows; after
       it SCALE_0 to SCALE_3 hold their start value and SCALE_4 does not
   * - ERR_READ
     - ``stream_errors``
     - ``s_axis_tuser`` 5, 6 and 7, and reads 3 and 4 while disabled, each
       set ERR_READ
   * - SCALE_4 and ID
     - ``registers``, ``erased``
     - ID reads 0x4D524305, SCALE_0 to SCALE_4 read their start values, a
       write to 0x10 to 0x15 sets ERR_ADDR, and in the scale-limit sector
       read 4 reaches 1023 before the swap and 64 after it
   * - workload
     - ``workload``
     - 36 windows of five reads, 23,040 input beats, which give the sector
       and stream cycles and the activity of full load

Every case sector is checked beat by beat against the reference model.
