Monza-GRF interface specification
=================================

Monza-GRF is the register file of one GPU sub-core. It holds the registers of
16 warps for 32 lanes, sends the source operands of each issued instruction to
the lanes and writes their results back. A spill-fill engine moves blocks of
registers to and from the L1 partition, so that warps can hold more registers
than the 128 KB array. This document says what is seen at the ports, cycle by
cycle where the scheduler depends on it. Every figure that the testbench checks
is given here once.

All ports are synchronous to the rising edge of ``clk``. A transfer on a
valid/ready pair happens in a cycle in which both are high at the rising edge
that ends the cycle. Cycle numbers below count those edges.


Ports of ``monza_grf``
----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - use
   * - ``clk``
     - in
     - core clock, 909 ps in functional mode, 5 ns in scan shift
   * - ``rst_n``
     - in
     - reset, active low, asserted asynchronously, released through the
       reset synchronizer
   * - ``scan_en``
     - in
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - test mode, bypasses the reset synchronizer
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - scan chains; chains 4s to 4s+3 run through slice s, chains 32 to 35
       through the top
   * - ``sched_req_valid``, ``sched_req_ready``, ``sched_req_data[63:0]``
     - in, out, in
     - scheduler packets (issue and configuration)
   * - ``sched_evt_valid``, ``sched_evt_data[15:0]``
     - out
     - events to the scheduler, one a cycle, no ready
   * - ``lane_opnd_valid[7:0]``, ``lane_opnd_tag[39:0]``,
       ``lane_opnd_data[3071:0]``
     - out
     - operands, one valid, tag and 384 data bits per slice
   * - ``lane_wb_valid[7:0]``, ``lane_wb_tag[39:0]``, ``lane_wb_mask[31:0]``,
       ``lane_wb_data[1023:0]``
     - in
     - writeback, one valid and tag per slice, one mask bit per lane, 128
       data bits per slice
   * - ``l1_req_valid``, ``l1_req_ready``, ``l1_req_write``,
       ``l1_req_addr[39:5]``, ``l1_req_data[255:0]``
     - out, in, out, out, out
     - requests to the L1 partition, one 32-byte beat each
   * - ``l1_rsp_valid``, ``l1_rsp_ready``, ``l1_rsp_data[255:0]``
     - in, out, in
     - read data from the L1 partition, in request order

Slice s (0 to 7, slice 0 at the west end) serves lanes 4s to 4s+3. Its bits in
the lane buses are:

.. list-table::
   :header-rows: 1

   * - bus
     - bits of slice s
     - inside the slice's field
   * - ``lane_opnd_valid``
     - ``[s]``
     -
   * - ``lane_opnd_tag``, ``lane_wb_tag``
     - ``[5s+4:5s]``
     -
   * - ``lane_opnd_data``
     - ``[384s+383:384s]``
     - operand k of lane 4s+i at ``[128k+32i+31:128k+32i]``
   * - ``lane_wb_valid``
     - ``[s]``
     -
   * - ``lane_wb_mask``
     - ``[4s+3:4s]``
     - bit i enables lane 4s+i
   * - ``lane_wb_data``
     - ``[128s+127:128s]``
     - lane 4s+i at ``[32i+31:32i]``


Registers and banks
-------------------

A warp has up to 128 registers of 32 bits per lane, numbered r = 0 to 127.
Registers are allocated in blocks of eight: register r lies in block
``b = r[6:3]``. The residency table maps each (warp, block) that occupies the
array to one of 128 physical blocks p. Inside a slice a physical block is two
rows of each of the four banks:

* bank = ``(r[1:0] + w[1:0]) mod 4``
* row = ``2p + r[2]``

Each bank of a slice is 256 rows of 128 bits, one 32-bit word for each of the
slice's four lanes. All slices use the same bank and row for a register.


Scheduler packets
-----------------

The scheduler sends one 64-bit packet per transfer. Bits ``[63:60]`` give the
kind. Fields that a kind does not use must be zero and are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - kind
     - code
     - fields
   * - NOP
     - 0
     - none; the packet is dropped
   * - ISSUE
     - 1
     - ``[59:56]`` warp, ``[55:51]`` tag, ``[50]`` restart,
       ``[49]`` source 0 valid, ``[48:42]`` source 0,
       ``[41]`` source 1 valid, ``[40:34]`` source 1,
       ``[33]`` source 2 valid, ``[32:26]`` source 2,
       ``[25]`` destination valid, ``[24:18]`` destination
   * - ALLOC
     - 2
     - ``[59:56]`` warp, ``[4:0]`` blocks n, 1 to 16
   * - FREE
     - 3
     - ``[59:56]`` warp
   * - SLEEP
     - 4
     - ``[59:56]`` warp
   * - WAKE
     - 5
     - ``[59:56]`` warp
   * - SETUP
     - 6
     - ``[39:18]`` spill area base, address bits 39 to 18;
       ``[7:0]`` spill threshold in blocks (values over 128 act as 128)

Codes 7 to 15 are answered with an ILLEGAL event and dropped. After reset the
spill base is 0 and the threshold 128.

An ISSUE with at least one valid source is a *read*. It takes a slot in every
slice, reads its sources and sends them to the lanes with its tag. An ISSUE
with a valid destination also records the destination under its tag for the
writeback. An ISSUE with neither is dropped without an event, in replay mode
too, and its restart bit has no effect.


Events
------

``sched_evt_data`` carries the code in ``[15:12]``, the warp in ``[11:8]`` and
the tag in ``[4:0]``. Bits ``[7:0]`` carry a slice map for the two mismatch
codes instead of the tag. Unused bits are zero.

.. list-table::
   :header-rows: 1
   :widths: 6 18 76

   * - code
     - name
     - meaning
   * - 1
     - REPLAY
     - the ISSUE with this warp and tag was dropped and must be sent again
   * - 2
     - FILL_DONE
     - every block of the warp occupies the array after a WAKE
   * - 3
     - WAKE_REFUSED
     - the WAKE was dropped, the warp stays asleep
   * - 4
     - ALLOC_REFUSED
     - the ALLOC was dropped, the warp stays free
   * - 5
     - TAG_BUSY
     - an ISSUE with a destination named a tag that is still held; dropped
   * - 6
     - ILLEGAL
     - a packet of an unknown kind, an ISSUE naming a block that is not
       allocated, or a configuration packet for a warp in the wrong state;
       dropped
   * - 7
     - WB_FREE_TAG
     - a writeback named a tag that is not held; dropped (tag in ``[4:0]``)
   * - 8
     - WB_MISMATCH
     - the eight copies of ``lane_wb_valid`` and ``lane_wb_tag`` differed;
       ``[7:0]`` marks the slices whose copy differed from slice 0's
   * - 9
     - SLICE_MISMATCH
     - the slices' credit or completion returns differed; ``[7:0]`` marks
       the slices that differed from slice 0
   * - 10
     - OVERFLOW
     - a write buffer was full and a writeback was lost; legal traffic never
       causes it (see Writeback)

Events of codes 1 and 3 to 6 leave in the order of the packets that caused
them. FILL_DONE events leave in the order of the WAKEs. The order between these two
groups, and of the error codes 7 to 10 against all others, is free. An error
code that occurs again before its event has left is merged into that event,
which keeps the first payload. For this rule, a writeback presented in cycle t
raises WB_FREE_TAG in cycle t+2 and WB_MISMATCH in cycle t+5.


Issue and operand timing
------------------------

A read accepted in cycle c drives ``lane_opnd_valid``, ``lane_opnd_tag`` and
``lane_opnd_data`` in cycle c+6 in every slice when it meets no conflict. The
operand k field holds source k's register; a source that is not valid gives
zeros. Two sources that name the same register are one access and both fields
carry it. ``lane_opnd_tag`` and ``lane_opnd_data`` keep their last values while
``lane_opnd_valid`` is low.

The stages, each ended by a register:

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - R1
     - c
     - scheduler input register
   * - R2
     - c+1
     - decode, four residency lookups, bank and row, credit and tag checks
   * - R3
     - c+2
     - broadcast to the eight slices, request register
   * - R4
     - c+3
     - collector allocation, bank arbitration, SRAM address and enables
   * - R5
     - c+4
     - SRAM read, crossbar into the collector's operand registers
   * - R6
     - c+5
     - dispatch into the operand output register

A read meets a conflict, and leaves later, when any of these happens:

* it waits in R1 behind a packet that R2 holds (see Flow control);
* a bank that it reads is granted to another access in R4;
* two of its sources are different registers of one bank;
* one of its sources waits for a buffered write to the same register;
* no collector is free when it reaches R4;
* another collector is dispatched in its R6 cycle.

The slices are in lockstep. Each slice makes the same choices in the same
cycle, so the eight ``lane_opnd_valid`` bits are always equal, and so are the
eight tags.


Collectors and dispatch
-----------------------

Each slice has ``COLLECTORS`` collectors (4) and a request queue of four. A read
that reaches R4 takes a free collector if the queue is empty; otherwise it joins
the queue, and the queue's oldest entry takes the first collector that frees.
At most one collector is allocated per cycle. A collector is freed in the cycle
in which it is dispatched, and can be allocated again in the next cycle.

*Age order.* Reads are ordered by the cycle in which they passed R2, which is
their order of acceptance. Older means earlier in R2.

*Dispatch* (R6 of cycle n). A collector is complete once all its operand
registers hold their data. Among the complete collectors, the one whose read
passed R2 in cycle n-4 (the *on-time* one) is dispatched. If there is none,
the oldest complete collector is dispatched. At most one collector is
dispatched per cycle.

*Late flag.* A collector that is complete in cycle n and whose read passed R2
in cycle n-8 or earlier is *late*. A collector late in cycle n makes the top
hold ``sched_req_ready`` low in cycle n+2, unless the late flag already held
it low in one of the seven cycles before. While a late collector remains, the
top holds ``sched_req_ready`` low for one cycle in every eight. In a stream of
conflict-free reads, the cycle without a transfer leaves the next R2 cycle
without a read, and the dispatch cycle four cycles after it without an
on-time collector, so the stream can never starve a late one.


Bank arbitration
----------------

In R4 each bank grants at most one access per cycle. For each bank the grant
goes to the first of these that exists:

1. The engine's access to this bank carried in R3.
2. If the oldest buffered write to this bank has waited two cycles or more in
   the buffer (from cycle t+4 for a writeback presented in cycle t): when a
   source of an older read (in a collector or the queue) is still unread at
   the same register, the oldest such source whose read holds a collector or
   is given one in this cycle; otherwise the write.
3. The unread sources of collectors in this bank, oldest read first; within a
   read, the lowest source number. A source that waits for a buffered write
   (see Writeback) is not a candidate. The read being allocated in this cycle
   comes last.
4. The oldest buffered write to this bank, unless a source of an older read
   is still unread at the same register.

A grant to a source reads every source of that read that names the same
register. The data are written into the operand registers at the end of the
next cycle (R5).


Writeback
---------

``lane_wb_*`` is registered at the slice's south edge. The tag gives the
destination recorded by the ISSUE, and the entry goes into the slice's write
buffer at the end of the cycle after the writeback. Every slice takes every
writeback and spends its bank cycle on it, whatever its own four mask bits.
The mask bit of a lane only enables the write of that lane's word.

A writeback presented in cycle t:

* is seen by every read that is in R2 in cycle t or later, and by no read
  that was in R2 earlier; a read that R1 did not hold is in R2 one cycle after
  its acceptance, so a read accepted in cycle t-1 or later sees the write; a
  read that sees it returns the new value of the lanes whose mask bit was set
  and the old value of the others;
* releases its tag: an ISSUE with a destination may use the tag again when
  accepted in cycle t+2 or later;
* is written into the array after every writeback to the same register that
  was presented before it.

A writeback whose tag is not held is dropped in every slice and reported as
WB_FREE_TAG. The writeback of an ISSUE may be presented at the earliest two
cycles after the ISSUE passed R2, which is cycle c+3 for a packet accepted in
cycle c that R1 did not hold. A writeback presented earlier, in the cycle in
which its ISSUE is in R2 or the next, breaks this rule and its outcome is
not specified. It can be dropped without WB_FREE_TAG and leave its write
counted by R2 until reset, which takes one write-buffer entry and keeps the
warp from being spilled or freed. An ISSUE with only a destination shows no
sign of its own at the ports when it passes R2. R2 takes packets in order, so
an ISSUE has passed R2 once a read accepted after it has sent its operands,
or once a packet accepted after it has had its event.

A source of a read that was in R2 in cycle k waits for every buffered write
to its register that was presented in cycle k or earlier. A buffered write
presented in cycle t waits for every unread source at its register whose read
was in R2 in cycle t-1 or earlier. Arbitration step 2 moves such a source ahead of the
aged writes, so that an older read is not overtaken by a younger instruction's
result.

*Write buffer.* Each slice holds up to 16 buffered writes. Every ISSUE with a
destination that passed R2 keeps one entry of each slice counted until its
write is in the array of all eight slices, and R2 holds an ISSUE with a
destination while 16 are counted (see Flow control). A slice therefore never
holds more buffered writes than are counted, and a writeback never finds the
buffer full. A slice also raises its high-water flag while 8 or more writes
are buffered, and R2 holds every ISSUE with a destination while the flag is
seen. The derivation is in the plan. The writeback run fills all 16 entries.

OVERFLOW reports a writeback that found the buffer full anyway, which only a
fault can cause (a slice out of step after a WB_MISMATCH). The writeback is
lost.


Flow control
------------

R1 holds up to two packets. ``sched_req_ready`` is low while it holds two, in
reset, in the cycle chosen by the late flag, and while the event queue (eight
entries) has fewer than four free entries. R2 takes the oldest packet from R1 each cycle
unless it holds it:

* a read, while no credit is free;
* an ISSUE with a destination, in a cycle that follows one in which a slice
  held 8 or more buffered writes;
* an ISSUE with a destination, while 16 writes are counted. A write is
  counted from the cycle after its ISSUE passes R2, and a write that the
  slices' banks grant in cycle n is no longer counted by R2 in cycle n+3;
* any packet, while an ALLOC is still assigning blocks: the packet after an
  ALLOC of n blocks reaches R2 n + 1 cycles after the ALLOC did.

*Credits.* The top has ``COLLECTORS + 4`` credits (8), one for each slot of a
slice. A read that passes R2 takes one. Each slice returns it when it
dispatches the read, and the top takes it back when all eight slices have
returned it. A credit returned with operands leaving in cycle d can be taken
by a read in R2 in cycle d+2. A read is never sent to a slice that has no free
slot.

The top takes a credit back only in a cycle in which all eight slices return
one. Slices out of step after a WB_MISMATCH can return a read's credit in
different cycles, and that credit is then lost until reset (SLICE_MISMATCH
reports the difference). The block reads more slowly after such a loss, and
passes no read once all eight credits are lost.


Residency, replay and the spill-fill engine
-------------------------------------------

*Warp states.* A warp is free, awake, asleep or freeing. Each of its 16 blocks
is unallocated, resident (occupies a physical block), or away (its data are
in the spill area or on their way there or back).

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - packet
     - needs the warp
     - effect
   * - ALLOC w n
     - free
     - accepted when n blocks are free and the pending fills still fit (see
       below); blocks 0 to n-1 become resident in the lowest free physical
       blocks, block 0 in the lowest; their contents are undefined. Else
       ALLOC_REFUSED. A freeing warp also gets ALLOC_REFUSED.
   * - SLEEP w
     - awake, FILL_DONE queued (or allocated since)
     - the warp sleeps; its resident blocks may be spilled
   * - WAKE w
     - asleep
     - accepted when the warp's away blocks fit (see below); the warp is
       awake at once and the engine fills its away blocks. FILL_DONE follows
       when all its blocks are resident, at once if none is away. Else
       WAKE_REFUSED.
   * - FREE w
     - awake with FILL_DONE queued (or allocated since), or asleep
     - the warp is freeing; once it has no read and no write outstanding and
       no spill or fill in progress, its physical blocks return to the free
       list and it is free
   * - SETUP
     - any
     - sets the spill base and threshold

A packet for a warp in another state is answered with ILLEGAL and dropped.
A SLEEP or FREE sent after FILL_DONE arrives always finds it queued. After a
WAKE that finds no block away, a SLEEP or FREE in R2 finds FILL_DONE queued
from the cycle after the WAKE's R2 cycle, one cycle before the event enters
the queue. The scheduler sends no ISSUE for a warp between its FREE and its
next accepted ALLOC.

*Fit rule.* Let F be the free physical blocks, V the physical blocks held by
asleep and freeing warps together with every block whose spill has started
and not ended, and P the away blocks of awake warps whose fill has not yet
taken a physical block. The engine keeps P no greater than F + V, so every
accepted wake can be filled. A WAKE of
warp w with A away and R resident blocks is accepted when P + A is at most
F + V - R. An ALLOC of n blocks is accepted when n is at most F and P is at
most F - n + V.

*Replay.* R2 looks up the warp's entries for each valid source and the
destination. If one is unallocated, the packet gets ILLEGAL. If one is away, it
gets REPLAY and is dropped, and the warp enters replay mode. In replay mode
every later ISSUE of the warp is answered with REPLAY and dropped, until an
ISSUE with the restart bit set arrives; that one leaves replay mode and is
handled as usual (and may replay again). So the scheduler, after FILL_DONE,
sends again the first replayed instruction with restart set and then the rest
in program order. Replay mode also ends when the warp's blocks are released
and at reset. R2 checks an ISSUE in this order: replay mode, unallocated
block (ILLEGAL), away block (REPLAY), held tag (TAG_BUSY). Configuration
packets are never held for residency.

*Tags.* An ISSUE with a destination holds its tag in the top and in every
slice until the writeback. An ISSUE with a destination on a held tag gets
TAG_BUSY and is dropped. ISSUEs without a destination do not hold their tag.

*Outstanding work.* The top counts, for each warp, reads that passed R2 and
were not yet dispatched in all slices, and writes that passed R2 and were not
yet written into the array in all slices. A block is spilled, and a freeing
warp's blocks are released, only while both counts of its warp are zero.

*Engine.* In order of priority, the engine:

1. releases the blocks of freeing warps;
2. fills the away blocks of awake warps, in the order of their WAKEs and
   lowest block first, taking the lowest free physical block, or when none is
   free first spilling a victim block;
3. spills victim blocks while more than the threshold of physical blocks are
   in use.

A victim block is the lowest resident block of the lowest-numbered asleep warp
whose outstanding counts are zero. R2 acts before the engine in a cycle: the
engine starts no spill in a cycle in which R2 takes a packet of the victim's
warp, and starts no fill in a cycle in which R2 assigns a block to an ALLOC.
It chooses again in the next cycle. A spill reads the block's eight registers
and writes them to the L1 partition as 32 beats, then frees the physical
block. A fill reads the 32 beats, writes the eight registers in all slices,
and makes the block resident. The engine uses at most one bank of each slice
in any eight cycles, and its accesses win arbitration.

Whether a WAKE or FREE of an asleep warp finds a block resident or already
spilling is free. After a WAKE the events report the outcome (REPLAY for an
ISSUE that names the block, and FILL_DONE once it is filled). A FREE has no
event, and its release waits for the spill to end. The release and the events
have no fixed latency. An ALLOC that gets ALLOC_REFUSED may be sent again.

*Spill area.* Register r of warp w, lanes 8j to 8j+7, is the beat at byte
address ``base + w * 16384 + r[6:3] * 1024 + r[2:0] * 128 + j * 32``, with
lane 8j+i in bits ``[32i+31:32i]``. Beats of one block may be written and read
in any order. A SETUP that moves the spill base while a block is away loses
that block's data. The base may be changed while no warp is asleep and every
WAKE has had its FILL_DONE.


L1 port
-------

The engine sends spill writes (``l1_req_write`` high, 256 data bits) and fill
reads. The L1 partition answers every read with one beat on ``l1_rsp_*`` in
request order and serves requests in order, so that a fill read after a spill
write of the same beat returns the written data. Once raised,
``l1_req_valid`` stays high and ``l1_req_write``, ``l1_req_addr`` and
``l1_req_data`` stay unchanged until the cycle of the transfer or a reset.
``l1_rsp_ready`` is low while the engine has no room for a beat.

The L1 partition must be reset with the block. From the first rising edge at
which ``rst_n`` is low until the block leaves reset, it accepts no request,
sends no response and discards all requests and responses that are
outstanding. The block's own logic enters reset four edges after ``rst_n``
falls (two synchronizer stages are bypassed by the asynchronous clear, the
three pipeline stages are not), so the engine can still present a request in
those edges. Responses carry no identifier, so a response left over from
before a reset would be taken for the next fill's data.


Reset
-----

``rst_n`` is asserted asynchronously into the reset synchronizer and released
synchronously. The synchronizer's output is pipelined through three more
registers to every slice and to the top's own logic, so all of them leave
reset in the same cycle. ``scan_mode`` bypasses the synchronizer.

*Minimum length.* ``rst_n`` must be low across at least two rising edges of
``clk``. The synchronizer stretches any low pulse by two edges, and every
register that reset clears is cleared by one edge of the pipelined reset.

*Leaving reset.* The block leaves reset in the cycle in which
``sched_req_ready`` first rises, the sixth cycle after the first rising edge at
which ``rst_n`` is high. From that cycle on, writebacks and L1 responses are
taken and a packet can be accepted. Writebacks before it are ignored and not
reported. A writeback in that cycle finds no tag held and is reported as
WB_FREE_TAG.

*What reset clears.* All packets, reads, collectors, buffered writes, tags,
credits, the residency table (every warp free), the free list (every block
free), the engine, the spill and fill buffers and the event queue. The array
keeps its contents, which are then undefined for the scheduler. No port
accepts a transfer while the logic behind it is in reset: ``sched_req_ready``
and ``l1_rsp_ready`` are low, ``l1_req_valid``, ``sched_evt_valid`` and
``lane_opnd_valid`` are low. The lanes must be reset or drained with the block.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two sources of one read name one register
     - one access; both operand fields carry it (no conflict)
   * - two sources of one read in one bank, different registers
     - the lower source number is read first; the read is one cycle late
   * - two reads need one bank in one cycle
     - the older read is granted; the younger waits
   * - engine access and a read need one bank
     - the engine access is granted
   * - read in R2 in cycle k (k = c+1 unless R1 held it), writeback to its
       register presented in t
     - the read sees the write when t is at most k
   * - older read still unread, younger writeback to its register
     - the read returns the old value; the write waits for it
   * - two writebacks to one register
     - written in the order presented; a read sees the later one if both
       are visible to it
   * - two reads complete for one dispatch cycle
     - the on-time one, else the oldest, is dispatched
   * - ISSUE with a destination on a held tag
     - TAG_BUSY, dropped
   * - writeback to a tag not held
     - WB_FREE_TAG, dropped
   * - ISSUE naming an away block
     - REPLAY, dropped; replay mode for its warp
   * - later ISSUE of a warp in replay mode, without restart
     - REPLAY, dropped
   * - WAKE that does not fit
     - WAKE_REFUSED
   * - SLEEP of a warp with reads or writes outstanding
     - accepted; its blocks are spilled only after they finish
   * - FREE of a warp with reads or writes outstanding
     - accepted; blocks return after they finish
   * - engine spill and a buffered write to the same row
     - cannot meet: a block is spilled only when its warp has no write
       outstanding
   * - fill write and a read of the same block
     - cannot meet: reads of an away block replay
