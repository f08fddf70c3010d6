Batten-MRC interface
====================

This is what is seen at the ports and registers of ``batten_mrc``. Cycle
counts are in cycles of the port's own clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 1.000 ns; at least as fast as ``fabric_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low, at least five core cycles
   * - ``fabric_clk``
     - in
     - 1
     -
     - south
     - fabric clock, 2.0 ns
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - south
     - fabric reset, active low, at least four fabric cycles
   * - ``s_axis_tdata``
     - in
     - 64
     - core
     - north
     - eight signed 8-bit samples, sample 0 (earliest) in bits 7:0
   * - ``s_axis_tuser``
     - in
     - 3
     - core
     - north
     - read index
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - north
     - marks the 128th beat of a read's window
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - north
     -
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - north
     - driven by a register
   * - ``m_axis_tdata``
     - out
     - 48
     - core
     - north
     - decisions 7:0, erasure flags 15:8, reliabilities 47:16 (4 bits each)
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - north
     - marks the last beat of a sector
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     - north
     - driven by a register
   * - ``m_axis_tready``
     - in
     - 1
     - core
     - north
     -
   * - ``cfg_req``, ``cfg_we``
     - in
     - 1
     - fabric
     - south
     - four-phase request, write when 1
   * - ``cfg_addr``
     - in
     - 8
     - fabric
     - south
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - fabric
     - south
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - fabric
     - south
     - four-phase acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - fabric
     - south
     - read data, valid while ``cfg_ack`` is 1
   * - ``pt_in``
     - in
     - 288
     - fabric
     - west
     - host-to-media buffer bus
   * - ``pt_out``
     - out
     - 288
     - fabric
     - east
     - ``pt_in`` two fabric cycles later, same bit order
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     -
     - south
     - chains 0 to 7 on ``core_clk``, chain 8 on ``fabric_clk``

Port budgets
------------

Input and output delays count from the mean clock arrival at the registers.
In the shift mode the functional ports keep these budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay in and out
   * - ``s_axis_*``
     - ``core_clk``
     - 500 ps
   * - ``m_axis_*``
     - ``core_clk``
     - 450 ps
   * - ``cfg_*``
     - ``fabric_clk``
     - 1,100 ps
   * - ``pt_*``
     - ``fabric_clk``
     - 1,000 ps
   * - ``scan_*``, functional mode
     - chain's clock
     - 250 ps, a quarter of the core period
   * - ``scan_*``, shift mode
     - chain's clock
     - 2,500 ps at the 10 ns shift clock

Every input is driven by a BUFx4_ASAP7_75t_L and every output carries 5 fF.

Sample input
------------

A beat is transferred when ``s_axis_tvalid`` and ``s_axis_tready`` are both 1
at a rising edge of ``core_clk``. Beat *b* of read *r*'s window holds samples
8b to 8b+7 of that window. The stream rules are:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``tuser`` of N_READS or more, or of a read disabled in CONFIG
     - accepted and dropped, ERR_READ set and no other error bit
   * - beat for a read that already has 128 beats in the loading window
     - accepted and dropped, ERR_OVERRUN set, and ERR_LAST as well if the
       beat carries ``tlast``
   * - ``tlast`` on a beat other than the 128th of its read's window, or
       missing on the 128th
     - the beat is stored by its count, ERR_LAST set
   * - sector idle (before START, after its last window is loaded, or after
       reset)
     - ``s_axis_tready`` is 0
   * - after ABORT, until the next START
     - ``s_axis_tready`` is 1 and every beat is dropped without setting an
       error bit, so that the buffer manager can stop without a stale beat
       entering the next sector

``s_axis_tready`` is 0 in the cycle before each slot 0 of the SRAM frame,
during a pass, while no half is free for loading, in the cycle after the beat
that completes a window, during a core reset, and for two cycles after a START
from idle; after a START taken while discarding it stays 1 for one more cycle,
in which a beat is still dropped, and is then 0 for one cycle. It is 1 in
every other cycle while a window is loading. While discarding it is 1 in every
cycle.

Decision output
---------------

A beat is transferred when ``m_axis_tvalid`` and ``m_axis_tready`` are both 1.
Once ``m_axis_tvalid`` is 1, the beat is held unchanged until it is
accepted, also across ABORT. Only a core reset withdraws it. Decision *i* of a
beat is 1 for a bit of value +1. A sector gives exactly WINDOWS x 128 beats,
and the last one carries ``m_axis_tlast``.

On ABORT, the beat on offer is kept until accepted and the rest of the output
buffer is discarded. If the sector has sent at least one beat, the beat on
offer at the ABORT included, and not its last, one closing beat follows with
decisions 0, every erasure flag 1, reliabilities 0 and ``m_axis_tlast`` 1.

Register port
-------------

Each access is a four-phase handshake on levels in the ``fabric_clk``
domain:

1. The requester sets ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``. They must stay stable until ``cfg_ack`` is 1.
2. The block performs the access in the core domain and raises ``cfg_ack``.
   For a read, ``cfg_rdata`` is valid while ``cfg_ack`` is 1.
3. The requester lowers ``cfg_req``.
4. The block lowers ``cfg_ack``. A new request may then be raised.

An access takes about twelve fabric cycles. Accesses are executed in order,
one at a time.

Registers
---------

Addresses count 32-bit registers. Unmapped addresses read 0. Configuration
registers (CONFIG to DET_TARGET1) can be written only while STATUS.BUSY is 0.
A write to them while BUSY is 1 is ignored and sets ERR_CONFIG. A write to an
address that holds no writable register is ignored and sets ERR_ADDR (Address
errors). Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4D5243nn
     - nn = N_READS
   * - 0x01
     - CONTROL
     - WO
     - 0
     - bit 0 START, bit 1 ABORT; reads 0
   * - 0x02
     - STATUS
     - RO, W1C
     - 0
     - bit 0 BUSY (RO), bit 1 DISCARD (RO), bit 8 DONE, bit 9 ABORTED, bit 16
       ERR_READ, bit 17 ERR_LAST, bit 18 ERR_OVERRUN, bit 19 ERR_START, bit 20
       ERR_CONFIG, bit 21 ERR_ADDR
   * - 0x03
     - CONFIG
     - RW
     - see fields
     - bits N_READS-1:0 READ_EN (all ones), bits 13:8 WINDOWS (36), bits
       17:16 DEPTH_SEL (3)
   * - 0x04
     - SCAN
     - RW
     - see fields
     - bits 10:0 TA_THR (512), bits 27:16 DROP_THR (128), bits 31:28 GUARD (4)
   * - 0x05
     - WEIGHT
     - RW
     - see fields
     - bits 2:0 WSHIFT (2), bits 11:8 REL_SHIFT (5), bits 15:12 REL_LOW (5)
   * - 0x06
     - ADAPT
     - RW
     - see fields
     - bits 9:0 ERR_THR (24), bits 15:12 STEP_UP (4), bits 19:16 STEP_DOWN (4),
       bits 27:24 SCALE_INIT (8)
   * - 0x07
     - WHITEN
     - RW
     - see fields
     - bits 7:0 c0 (64), bits 15:8 c1 (0), bits 23:16 c2 (0)
   * - 0x08
     - PR_TARGET
     - RW
     - see fields
     - bits 7:0 p0 (8), bits 15:8 p1 (16), bits 23:16 p2 (8)
   * - 0x09
     - DET_TARGET0
     - RW
     - see fields
     - bits 5:0 h0 (8), bits 13:8 h1 (16), bits 21:16 h2 (8), bits 29:24 h3 (0)
   * - 0x0A
     - DET_TARGET1
     - RW
     - see fields
     - bits 5:0 h4 (0)
   * - 0x0B
     - SECTOR_ERASURES
     - RO
     - 0
     - bits 15:0 erasures in the output beats since START
   * - 0x0C
     - SECTOR_LOW_REL
     - RO
     - 0
     - bits 15:0 unerased samples with reliability at or below REL_LOW in the
       output beats since START
   * - 0x10 + r
     - SCALE_r
     - RO
     - 0
     - bits 9:0 accumulator of read r (r below N_READS); after ABORT,
       max(1, SCALE_INIT) x 64

DEPTH_SEL 0, 1, 2 and 3 select a survivor depth of 16, 20, 24 and 32.

STATUS bits 8, 9 and 16 to 21 are sticky. Each is set by its own event and
stays set until a STATUS write with a 1 in that bit, or a core reset, clears
it. A 0 leaves the bit as it is, so a write clears only the bits that it
holds as 1. BUSY, DISCARD and the reserved bits ignore writes.

Address errors
~~~~~~~~~~~~~~

Only CONTROL, STATUS and the configuration registers (0x03 to 0x0A) can be
written. A write to any other address is refused: ID (0x00),
SECTOR_ERASURES (0x0B), SECTOR_LOW_REL (0x0C), each SCALE_r (0x10 to
0x10 + N_READS - 1), and every unmapped address, 0x0D to 0x0F and 0x10 +
N_READS to 0xFF. A refused write changes no register, is acknowledged like
any other access and sets ERR_ADDR, whether BUSY is 0 or 1. Writes to
CONTROL, STATUS and the configuration registers never set ERR_ADDR, and a
configuration write while BUSY is 1 sets ERR_CONFIG alone. Reads never set
it.

ERR_ADDR is set at the edge at which the core executes the write, before
``cfg_ack`` rises, so a STATUS read issued after the write's handshake
returns it. START, ABORT and the end of a sector leave it as it is.

ERR_ADDR is new in release 1.3. Release 1.2 ignored such a write without a
trace, and its STATUS bit 21 reads 0.

Sector quality counts
~~~~~~~~~~~~~~~~~~~~~

SECTOR_ERASURES and SECTOR_LOW_REL count the samples of the output beats
transferred since the last START that was taken. A sample counts towards
SECTOR_ERASURES when its erasure flag is 1, and towards SECTOR_LOW_REL when
its erasure flag is 0 and its reliability is at or below REL_LOW. Each sample
counts towards at most one of them, and the closing beat of an ABORT counts
like any other beat. The counts never wrap (see the specification, Sector
quality counts).

A beat transferred at a rising edge of ``core_clk`` is added to both counts
at the next rising edge. A register read takes the counts as they stand at
the edge at which the core executes it, so it includes every beat
transferred two or more cycles before that edge. Every beat transferred
before ``cfg_req`` rises is therefore included, and no beat transferred after
``cfg_ack`` rises. Once STATUS reads BUSY 0 after a sector, the counts are
final and stay until the next START or core reset.

REL_LOW is a configuration field, so it can change only while BUSY is 0 and
stays the same for every beat of a sector. Writing it leaves the counts
already made as they are.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Write to CONTROL
     - State
     - Outcome
   * - START
     - BUSY 0 (idle or discarding)
     - a sector starts with the configuration as it stands; BUSY is 1, the
       input accepts window 0
   * - START
     - BUSY 1, also while the closing beat waits
     - ignored, ERR_START set
   * - START
     - any, with WINDOWS = 0 or no read enabled
     - ignored, ERR_START set
   * - ABORT
     - BUSY 1 and DISCARD 0
     - the sector stops, the pipeline and SRAM state are cleared, the output
       closes as described above, DISCARD is 1, ABORTED is set and BUSY falls
       when the closing beat, if any, is accepted; with no beat on offer and
       none to close, at the second ``core_clk`` edge after the core executes
       the ABORT
   * - ABORT
     - BUSY 0, or DISCARD 1
     - no effect
   * - START and ABORT together
     - any
     - taken as ABORT alone

BUSY falls and DONE is set in the cycle after the sector's last beat is
accepted. ABORTED is set when the ABORT is taken. If the sector's last beat is
on offer when ABORT arrives, it is kept, no closing beat follows, and only
ABORTED is set. An ABORT in the same cycle as the acceptance of the last beat
is ignored and DONE is set.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a status event and a W1C write of the same bit in one cycle
     - the bit is set
   * - a configuration write while a sector runs
     - ignored, ERR_CONFIG set and ERR_ADDR left as it is; the sector keeps
       its configuration
   * - START while the last window's beats are still arriving for the
       previous sector
     - refused, since BUSY is 1
   * - two error kinds in one beat
     - both bits set
   * - SCALE_r read during a sector
     - the accumulator's value at the access; the order against the
       adaptation is free
   * - SECTOR_ERASURES or SECTOR_LOW_REL read at the edge at which a beat is
       added to it
     - the count before the beat is added; the beat shows in the next read
   * - START taken
     - both counts are 0 from the edge at which BUSY rises, and count the
       beats transferred after it. No beat can be transferred at or before
       that edge, since ``m_axis_tvalid`` is 0 while BUSY is 0
   * - START refused (BUSY, WINDOWS = 0 or no read enabled)
     - the counts are left as they are
   * - ABORT in mid-sector
     - the counts are left as they are. The beat on offer and the closing
       beat are counted when they are transferred, so the closing beat adds 8
       to SECTOR_ERASURES and nothing to SECTOR_LOW_REL. The counts are final
       when BUSY falls
   * - ABORT with the sector's last beat on offer, or with no beat sent or on
       offer
     - the counts are left as they are; no closing beat is sent, so none is
       counted
   * - a refused write and a W1C write of ERR_ADDR
     - they never meet in one cycle, because the port executes one access at
       a time. The later access decides: ERR_ADDR is 1 after a refused write
       and 0 after a STATUS write with bit 21 set
   * - a refused write in the cycle of another bit's status event
     - both bits set
   * - a refused write while a sector runs
     - ERR_ADDR set; the sector goes on unchanged
   * - fabric reset, with ERR_ADDR set or with a refused write or a W1C of
       ERR_ADDR in flight
     - ERR_ADDR keeps its value, since the reset does not reach the core. An
       access cut by the reset is executed once or not at all, so ERR_ADDR
       may show either outcome, and a STATUS read after the reset tells which
   * - core reset
     - ERR_ADDR is 0 from the third rising edge of ``core_clk`` after
       ``core_rst_n`` falls, like every other sticky bit
   * - core reset with a refused write pending and not yet executed
     - the write is executed once after the reset, so ERR_ADDR is 1 after it
   * - core reset after the core executed a refused write that is not yet
       acknowledged
     - the reset clears ERR_ADDR. If the acknowledge had already left the
       core, ERR_ADDR stays 0, else the write is executed again and ERR_ADDR
       is 1; which of the two happens is free, as for every access (Resets)

Resets
------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - core reset, port idle
     - every core register takes its reset value, the sector stops,
       ``s_axis_tready`` and ``m_axis_tvalid`` are 0 from the third rising
       edge of ``core_clk`` after ``core_rst_n`` falls (the pin is
       synchronized), and a beat on offer is withdrawn
   * - core reset in mid-sector
     - as with the port idle; SECTOR_ERASURES and SECTOR_LOW_REL are 0 and
       REL_LOW is 5 from that third edge, so the beats already transferred
       are no longer counted
   * - core reset with a register request pending and not yet executed
     - ``cfg_ack`` stays 0; the request is executed once after the reset ends
   * - core reset after the core executed a request that is not yet
       acknowledged
     - the reset clears the effect, as it clears every register; if the
       acknowledge had already left the core, ``cfg_ack`` rises, else the
       request is executed again after the reset; which of the two happens
       depends on the crossing latency and is free
   * - core reset while ``cfg_ack`` is 1
     - the handshake completes normally with the read data already returned
   * - fabric reset, port idle
     - ``cfg_ack`` is 0 from the third rising edge of ``fabric_clk`` after
       ``fabric_rst_n`` falls; the pass-through keeps running, and ``pt_out``
       still carries ``pt_in`` two fabric cycles later. The core side is
       untouched: a sector runs on and its counts go on counting
   * - fabric reset with a request in flight
     - the access is executed once or not at all, never partially; the
       requester sees ``cfg_ack`` 0 and must issue it again. The requester
       shares the fabric reset and must hold ``cfg_req`` low during it; a
       request held high through the reset is taken as a new request after it
   * - first cycle after a core reset ends
     - ``s_axis_tready`` is 0; a register request is executed once the
       handshake with the front end has completed. A read of either count
       returns 0, since no sector can have sent a beat in between
   * - first cycle after a fabric reset ends
     - a request raised then is executed once. A read of either count returns
       the count as it stands, the beats transferred during the fabric reset
       included
