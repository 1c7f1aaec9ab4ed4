Monza-GRF implementation plan
=============================

Monza-GRF is the register file of one GPU sub-core in ASAP7 at 1.1 GHz. It is
built as eight identical hardened slices of four lanes, ``grf_slice``
(instances ``u_slice0`` to ``u_slice7``, slice 0 at the west end), under a top
``monza_grf`` that holds the scheduler channel, the residency table, the
spill-fill engine and the L1 port. The ports and their behaviour are in the
interface specification. This note gives the structure, the partition
interface, the floorplan, the clocking and the budgets.


Structure
---------

Top (``monza_grf``):

* ``grf_reset_sync`` and the reset pipeline to the slices
* ``grf_sched_in``: R1, the two-entry input register and ``sched_req_ready``
* ``grf_issue``: R2, decode, residency lookups, credit, tag, write-buffer
  entry, high-water and replay checks, the R3 broadcast register
* ``grf_residency``: residency table (16 warps x 16 blocks), free list, warp
  states, outstanding read and write counts
* ``grf_engine``: fill and spill sequencing, victim choice, engine slots
* ``grf_l1_port``: L1 request and response registers
* ``grf_spill_bus``, ``grf_fill_bus``: segmented 256-bit buses along the north
  strip, a register stage every two slices
* ``grf_events``: event queue and error collection
* ``grf_lockstep``: comparison of the eight writeback copies and slice returns

Slice (``grf_slice``, parameter ``COLLECTORS``, set to 4):

* ``grf_request``: R3 request register, request queue of four, credit return
* ``grf_tag_table``: destination per tag, set at R4, cleared by the writeback
* ``grf_wb_buffer``: writeback input register, tag lookup and the 16-entry
  write buffer
* ``grf_arbiter``: collector allocation and per-bank arbitration (R4)
* ``grf_bank`` (four): four ``grf_sram_256x32`` and the bank clock gate
* ``grf_collector`` (``COLLECTORS``): three 128-bit operand registers and the
  source state
* ``grf_dispatch``: on-time and oldest selection and the operand output
  register (R6)
* ``grf_spill_fifo``: eight rows of 128 bits in flops
* ``grf_fill_buffer``: one row of 128 bits

Wrappers: ``grf_sram_256x32`` (one ``fakeram7_256x32``), ``grf_clock_gate``
(one ASAP7 ICG cell, test enable from ``scan_en``), ``grf_reset_sync`` (two
flops with asynchronous clear, bypassed by ``scan_mode``).


Partition interface
-------------------

Every slice port is driven by a register on the far side or ends in one on the
near side, except the lane ports, which go straight to the block's edge
through one buffer of the top. ``req_*``, ``spill_pop`` and ``fill_*`` come
from top registers. All slice outputs come from slice registers.

.. list-table::
   :header-rows: 1
   :widths: 34 6 60

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - clock
   * - ``rst_n``
     - in
     - reset from the top's pipeline, synchronous, active low
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - scan; ``scan_en`` also enables every clock gate in test
   * - ``req_valid``
     - in
     - an ISSUE in R3: a read when a source is valid, else a destination
       record
   * - ``req_warp[3:0]``, ``req_tag[4:0]``
     - in
     - warp and tag of the ISSUE
   * - ``req_src_valid[2:0]``, ``req_src_bank[5:0]``, ``req_src_row[23:0]``
     - in
     - source k: valid bit k, bank ``[2k+1:2k]``, row ``[8k+7:8k]``
   * - ``req_dst_valid``, ``req_dst_bank[1:0]``, ``req_dst_row[7:0]``
     - in
     - destination recorded under the tag
   * - ``req_eng_valid``, ``req_eng_write``, ``req_eng_bank[1:0]``,
       ``req_eng_row[7:0]``
     - in
     - engine access in R3: a spill read into the spill FIFO, or a fill write
       of the fill buffer to all four lanes
   * - ``credit_valid``, ``credit_warp[3:0]``
     - out
     - a read was dispatched; high in the cycle in which its operands leave
   * - ``credit_late``
     - out
     - a late collector exists (registered)
   * - ``credit_high``
     - out
     - eight or more writes buffered (registered)
   * - ``credit_wdone[3:0]``, ``credit_wdone_warp[15:0]``
     - out
     - bank k wrote a buffered write in the previous cycle, for the warp in
       ``[4k+3:4k]``
   * - ``credit_overflow``
     - out
     - a writeback found the buffer full in the previous cycle
   * - ``spill_pop``
     - in
     - removes the spill FIFO's head
   * - ``spill_data[127:0]``
     - out
     - spill FIFO head
   * - ``fill_valid``, ``fill_data[127:0]``
     - in
     - captures this slice's 128 bits of a fill row into the fill buffer
   * - ``lane_opnd_valid``, ``lane_opnd_tag[4:0]``, ``lane_opnd_data[383:0]``
     - out
     - operands of this slice's lanes, from the R6 register
   * - ``lane_wb_valid``, ``lane_wb_tag[4:0]``, ``lane_wb_mask[3:0]``,
       ``lane_wb_data[127:0]``
     - in
     - writeback of this slice's lanes, registered at the south edge

Timing at the partition ports, for a read accepted in cycle c:

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - ``req_*`` valid at the slice's pins (top R2 register)
     - c+2
   * - R3 register loaded, request processed in R4
     - end of c+2, c+3
   * - SRAM read, operand registers loaded
     - c+4
   * - R6 register loaded
     - end of c+5
   * - ``lane_opnd_*`` and ``credit_valid`` high
     - c+6

*Engine accesses.* A spill read granted in R4 of cycle n is pushed into the
spill FIFO at the end of n+1. ``spill_data`` shows a row from the cycle after
it reaches the head. ``spill_pop`` in cycle m shows the next row in m+1. A fill
write in R4 of cycle n writes the fill buffer as captured by the end of n-1.
The top never pushes into a full FIFO, pops an empty one, or sends a fill write
before the row's data are in every slice. The top issues at most one engine
access per cycle and at most one to a bank in any eight cycles.

*Write completion.* A buffered write granted in R4 of cycle n is written at
the end of n, and ``credit_wdone`` for its bank is high in n+1.

*Writeback.* ``lane_wb_*`` presented in cycle t is registered at the end of t,
looked up in the tag table in t+1 and enters the write buffer at the end of
t+1. The tag is set by a destination record in R4 (cycle c+3).


Floorplan
---------

Utilization counts standard cells and macros over the core area, as OpenROAD
and the sign-off count it.

*Block.* 767.4 x 260.3 um in the trial floorplan. The eight slices stand in
one row along the south edge with 11.88 um channels between them, so that the
slice pitch (92.88 um) is a whole number of the slice's 2.16 um M5 strap
pitch and the top's M5 straps repeat the slices' own (the plan's 10.8 um would
put a strap over pin tracks). An east column of about 35 um holds the
engine's east end and the L1 registers. The channels hold no rows, because
the placer otherwise spread the top's logic 130 um down between the slices,
except two groups of four short rows in the middle channel for the clock
repeaters of the trunk's south branch. With the 53% slice (90.72 um wide)
the slice pitch becomes 101.52 um and the block 837.6 x 290.0 um (2.89:1,
242,900 um2). The top's M5 strap pattern runs on past the east end of the
slice's own straps and covered the slice's easternmost lane pins (run
top-r1), so the floorplan now keeps the straps off every lane and scan pin
track between a slice and the die edge.
Vertically there are a south strip of 5.4 um (20 rows) under the slices for the
top's 4,224 lane port buffers, the slices (240.3 um) and a north strip of
43.2 um (160 rows). The strip was first 35.1 um (130 rows), where the global
route with no layer adjustment filled its middle to the last track and the
detailed route did not converge (run top-r0). With the slice's layer
adjustments of 0.25 it got 30 more rows for the capacity that they take away
(run top-r2). The top cannot place cells over a slice, and every port needs a buffer,
so the south strip exists only for the lane ports. ``sched_*``, ``clk`` and
``rst_n`` are at the middle of the north edge, ``l1_*`` along the east edge
with the control pins at its north end, beside the engine, and each slice's
``lane_*`` pins on the south edge directly below the slice's own lane pins,
so the top's route from a slice to the edge is a few microns and one buffer. R1, R2 and the residency table sit in the middle of the north
strip, the engine and the L1 registers at its east end. The R2 register's
66 broadcast bits stand midway between slice 0 and slice 7, just north of
the slices, because the farthest slice sets their timing and the placer
alone pulled the engine's bits to the east end (run top-r8, trial
top-t12). The spill and fill
buses run along the strip with a register stage every two slices. The slices' returns are compared with slice 0's beside the slices, so
that only slice 0's copy, one set of counter flags and a short mismatch map
run along the strip. The centre cut then carries 632 wires (both buses with
their controls 518, the request broadcast 66, slice 0's copy and flags 46,
reset and scan enable 2), within the planned 650. Cuts east of the centre
also carry about 235 wires between the engine and the residency table, so
they stand at about 870; moving the engine next to R2 is the open fix.

*Slice.* 90.72 x 240.3 um. With the netlist of the RTL freeze, standard cells
and macros take 53.0% of the core at global placement (run slice-r1), the
figure that the outline was derived from. The trial outline (81.0 x 218.7 um)
stood at 63.6% and left global routing in overflow. The width makes the
slice pitch at the top 101.52 um, 47 of the slice's 2.16 um strap pitches with
a 10.8 um channel. Each lane has a column
of four SRAMs, banks 0 to 3 from the south. Columns 0 and 1 face each other
across channel A, columns 2 and 3 across channel B (columns 0 and 2 mirrored
about the vertical axis, columns 1 and 3 unrotated), so that the pins of both
columns of a channel face it, read data at the south end toward the
collectors and the address at the north end. The four columns take 33.4 um,
so each channel is about 28 um wide. A south band of 45.9 um holds the
collectors, dispatch, the operand output register and the writeback register
beside the lane pins. The channels hold each lane pair's crossbar, the arbiter
at mid-height, the spill FIFO and the fill buffer beside the SRAM data pins. A
north band of 26.4 um holds the request register and the buffers of the
top-facing pins. Heights: 4 x 42 um of SRAM, 45.9 um and 26.4 um of bands.

*Layers.* Slices route signals on M1 to M6. Their supply pins are M6
horizontal straps, with M5 straps over the SRAMs to reach the SRAMs' M4 supply
pins. The top routes signals up to M7 and uses M8 and M9 for power, with M7
straps landing on the slices' M6.


Clocking, reset and scan
------------------------

One clock, ``clk``: 909 ps in ``func`` and 5 ns in ``shift``. Setup
uncertainty 27 ps, hold 8 ps, 5% OCV on cells and nets and 10% on the SRAMs,
whose only timing view is typical. Setup is signed off at SS (0.63 V, 100 C),
hold at FF and SS, power at TT.

The SRAM clock pins are disconnected before the tree is built and hung on the
register tree from an early branch, so that the SRAMs see the edge ahead of
the registers' mean at SS. R5 gains that time, and the SRAM inputs' 50 ps
hold needs few delay cells. The lead was 60 ps up to run slice-r5. That run
ended with R4 at -73 ps, the write data into the SRAMs at -2 ps and R5 at
+247 ps, while the SRAM inputs kept 35 ps (write data), 45 ps (write enable)
and 79 ps (address) of hold at FF. The SRAM clock moves about 0.6 ps at FF for
each ps at SS, so the lead is now 20 ps. That spends 24 ps of the write
data's hold at FF and gives R4, the write data and the write enable 40 ps.
Run rel1, the first at 20 ps, measured R4 (address) at -40 ps, the write
enable at -16 ps and the write data at +6 ps at SS, with 51 ps (address)
and 14 ps (write data) of hold at FF. The 20 ps lead thus gained 33 ps on
R4 and spent 21 ps of the write data's hold, as derived, and R4 still
misses. The register tree is built to a spread of 60 ps at SS (latest less earliest
register), which every clock report of the flow checks. Run rel1 met it at
the tree (60 ps) and missed it at global route (73 ps) and routed (104 ps),
since the clock nets are routed among the signal nets without a wider rule.
Clock gates (ICG cells behind
``grf_clock_gate``, test enable from ``scan_en``) sit on each bank's SRAM
clocks, each collector, the spill FIFO, the write buffer, the fill buffer and
the residency table's rows.

A residency row's gate opens on an assigning ALLOC of its warp, and while
the engine is in its fill-start state for a fill of that warp. Both are
decoded from flops. The fill's own start, which also needs a free block
and no ALLOC at R2, is nine levels deep and too late for a gate enable. A
start refused there leaves the gate open with nothing to write, so the row
takes the new entry only on the real write and otherwise stores its own
contents again.

In the slice, every gated group that holds data of more than one lane has one
gate per lane, all four on the same enable. Lane k's gate clocks bits
32k to 32k+31 of each 128-bit word, which go to or come from lane k's SRAM
column, so its flops and its tree can stay near that column instead of
spanning the slice. This covers the write-buffer entries (with each lane's mask bit), the
banks' head data, the spill FIFO rows and head, the collector operands and the
fill buffer. The bank, row and warp of a write-buffer entry are read by the
request and head logic and have a fifth gate of their own. A bank's SRAM gate
stays single, because it is taken off the register tree and drives one buffer
in each channel.

The top's tree reaches each slice's ``clk`` pin early by the slice's own
insertion delay, so slice and top registers see the edge within about 30 ps of
each other. The insertion delay is the mean clock arrival at the slice's
registers on its extracted wires, as flat timing counts it, and not the
midpoint of its view's clock tree path arcs, which lies 17 to 18 ps lower
because the SRAMs are clocked early.

The top's clock gates are ICGx4 (the flow swaps the RTL's ICGx1 before the
tree is built). Each drives a tree of 112 or 256 registers, and with ICGx1 the
first spill-bus stage's gate drove its 28.3 fF gated net with 449.5 ps of slew
(run top-r12). That group, the latest, set the target of every other group
and of the slices' branch, so all of them carried pads for it. With ICGx4 the
top's registers' mean clock arrival at the balance stage fell from 804.2 to
660.8 ps at SS and from 490.1 to 410.3 ps at FF (trial top-t22 on top-r12's
placement), and every path between two clock branches that share only the
root loses that much less to the 5% derates.

The top's tree is balanced with buffer pads in front of each group of
registers (a trunk leaf, a clock gate, a south leaf, the slice branch). Pads
that every group below a buffer needs stand once in front of it: the
register trunk's head, the south branch's head, and a buffer that feeds the
sixteen residency row gates. Top-r10, with pads at the groups alone, had 765
pads and stopped in the global route on the residency gates' 270 parallel
pads. The top's pads are SLVT, whose delay scales from FF to SS as the
slices' own insertion does (1.55 against 1.70 for LVT), so that slices
balanced at SS are balanced at FF too. The balance stage routes the clock
nets before the signal nets, on M4 and M5 with double spacing on the trunks,
sets the pads in three rounds on the global route of the clock nets, routes
them in detail and extracts them, then sets the pads once more on the
extracted clock and routes every clock net again. The global route's
estimate put the gated groups 40 to 230 ps later than their routed wires
(trial top-t16), and the last round brought the slices to -6.9 to +3.0 ps
(SS) and +5.2 to +14.0 ps (FF) from the top's registers (trial top-t17). The
global route's repair reads that extraction. The global route's stage
legalizes cells after each repair, so the detailed route removes those clock
wires and routes the clock nets again with the signal nets from the global
route's guides. The routed clock is therefore not the one that was balanced:
in run top-r8 the groups' means lay within 781 to 857 ps at SS against 623
to 770 ps at the balance stage. Each slice has pads of its own at its leaf
of the slice branch. Slice timing views are written without
``set_driving_cell``, one corner per session.

Top signal wires are capped at 100 um between drivers. A BUFx2 at SS
(about 3.2 kohm) driving 100 um of 32 ohm/um, 0.17 fF/um wire into 2 fF
gives an Elmore slew at the far end of about 213 ps, and the 320 ps limit is
reached at about 140 um.

``rst_n`` enters ``grf_reset_sync`` (two flops with asynchronous clear, the
only such flops in the design, kept out of the chains) and then three
pipeline registers to every slice and to the top's own logic. The first two
stages are shared. The third has a copy for each slice and for each unit of
the top, so the long wire along the north strip lies between the second and
third stages, and each copy drives only a short net to its load. In run
top-r4, with one shared third stage, the path to slice 0's ``rst_n`` carried
584 ps of wire and buffers and missed setup by 237 ps at SS. The copies carry
``keep``, because synthesis would otherwise merge them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - register
     - drives
     - placed
   * - ``reset_stage1``, ``reset_stage2``
     - the next stage
     - next to ``u_reset_sync``
   * - ``g_slice_reset[k].reset_stage3``
     - ``rst_n`` of ``u_slice<k>``
     - at that pin
   * - ``reset_sched_in``, ``reset_issue``, ``reset_residency``,
       ``reset_engine``, ``reset_l1_port``, ``reset_spill_bus``,
       ``reset_fill_bus``, ``reset_events``, ``reset_lockstep``
     - ``rst_n`` of the unit of the same name
     - by the placer, at its unit

Two more kinds of register are held through global placement for the
half-period budget of the slices' ``spill_*`` and ``fill_*`` pins. The
engine's ``g_pop_copy[k].pop_copy`` (one for each slice, ``keep``) drives
only ``spill_pop`` of slice k and is set midway between that pin and the
core's east edge, where the engine's pop logic sits; in run top-r12 the
single spill pop flop at the east edge missed slice 0 by 193.1 ps. The fill
bus's ``fill_valid[j]`` is set midway between the ``fill_valid`` pins of
slices 2j and 2j+1.

*Spill bus flow control.* ``l1_req_ready`` arrives half a period late at the
east edge, so only the L1 request register, its skid entries and the
engine's drained and stalled counts take it in the cycle. The bus advance
for the next cycle is decided from flops alone, on the assumption that the
request register does not drain, and two skid entries behind the request
register hold the beats that arrive meanwhile. The advance and the engine's
pop can then be registered as copies along the strip: each spill-bus stage
has its own load flop, which opens its clock gate, and its own select flop.
With one skid entry the advance had to take ``l1_req_ready`` in its cycle,
and one flop at the east end enabled all four stages: in run rel5's global
route it missed the first stage, at the west end, by 119.6 ps, and
``l1_req_ready`` missed spill pop copy 0 by 116.5 ps in trial top-t23.

Full scan with mux-D flops (``SDFHx1``, swapped in after the floorplan since
synthesis maps to ``DFFHQNx1``). Each slice has four chains of 1,824
flops, brought to the top's ``scan_in[31:0]`` and ``scan_out[31:0]``, and the
top has four chains of its own on bits 32 to 35 (1,652 flops each in run
rel5). Every chain is flushed in
simulation on each level's netlist.


Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - budget
     - value
     - derivation
   * - slice lane outputs and inputs
     - 700 ps outside, 182 ps inside
     - 590 ps at the block edge, 110 ps for the top's port buffer, its OCV
       and a 30 ps clock offset: 909 - 27 - 700 = 182
   * - slice ``req_*`` inputs
     - 500 ps outside
     - the R2 register to the farthest slice, about 400 um of buffered wire
   * - slice ``credit_*``, ``spill_*``, ``fill_*``
     - 455 ps outside
     - half the period, registered on both sides
   * - R4
     - about 700 ps
     - 909 less 27 of uncertainty, the 20 ps early SRAM clock and the SRAM's
       50 ps setup and the clock-to-output
   * - R5
     - about 560 ps
     - 909 - 27 - 240 (SRAM clock to data with 10% derate) less setup and
       skew, for the wire down the channel and the crossbar
   * - credits
     - ``COLLECTORS`` + 4 = 8
     - the loop from R2 to the slices' dispatch and back is seven cycles,
       and 0.8 reads a cycle need at least six slots; with the banks of
       each instruction drawn at random, reads wait behind other accesses
       of their banks and hold their slots longer (see Throughput below)
   * - IR drop per rail
     - slice 0.5%, top 1.5%
     - the drops add, so the 2% is shared
   * - SLVT
     - at most 32% of cells
     - at each level
   * - cells
     - slice 27,000, top 18,000
     - first estimate; ``COLLECTORS`` is 4, which the throughput needs,
       and the measured size by unit is given under Size below

*Lane budget as measured.* The 110 ps that the lane budget gives the top
for its port buffer, OCV and a 30 ps clock offset is too little once the
clock insertion is long. The input delay counts from the top's reference
register, whose late clock stood at 949 ps at SS in trial top-t21, while
the slice's clock pin is reached early at 513 ps, and the two paths share
only the clock root: the 5% derates apart take about 73 ps. In the slice
the same holds for its own reference register and the lane registers
(about 38 ps at SS, run rel4), and the hold cells that the same inputs need
at FF leave the inside budget of 182 ps short by up to 79 ps. The ICGx4
gates shorten the top's insertion by about 140 ps (trial top-t22), which
gives back about 14 ps of it.

*Write buffer.* Writebacks arrive at most one a cycle and cannot be stalled,
so the bound must hold whatever the banks do, and a drain rate does not give
one. The head write of a bank waits while an older read of its register is
still in the request queue, and every later write to that bank waits behind
it for as long as the reads ahead of that read take. A run of writes that each
need a step-2 read first drains at half rate. The high-water flag stops new
destinations at 8 buffered writes, but the tags already held, up to 32, can
still write back. The writeback case "write pile past the buffer depth"
(``+test=writeback``) lost a writeback this way before R2 counted entries.

R2 therefore counts the writes in flight, W:

* an ISSUE with a destination adds one to W in the cycle after it passes R2;
* a write leaves W when all eight slices return ``credit_wdone`` for it, which
  R2 sees three cycles after the bank grant;
* R2 holds an ISSUE with a destination while W, with the one that passed in
  the last cycle, is 16.

Every buffered write of a slice was counted when its ISSUE passed R2 and is
still counted while its entry is in use, so a slice never holds more than
W <= 16 writes and the 16 entries cannot overflow. This needs no assumption
about the arbitration, the engine or the lanes. W is a five-bit counter in
``grf_issue``. A slice out of step never returns its writes, which leaves W
high and holds destinations but loses nothing, and SLICE_MISMATCH reports it.

The price is the time that a write stays in W. An ISSUE that passes R2 in
c+1 has its writeback in c+7 when the lanes answer at once, the bank writes
it from c+9, and R2 drops it three cycles after the grant, about 11 cycles in
all, or 9 writes in flight at 0.8 writes a cycle. Each cycle that the lanes
take beyond the cycle after the operands adds 0.8.

*Throughput.* The workload run measures the rate on instructions whose three
sources and destination lie in four different banks, taken in rotation or
chosen at random for each instruction. After an ALLOC of 8 blocks for each
of the 16 warps, the scheduler offers an ISSUE in every cycle, the lanes write
each result back N cycles after the cycle after its operands, and the run
counts the cycles between the acceptance of the 100th and of the 1,100th
ISSUE (seed 1, cycles per 1,000 instructions):

.. list-table::
   :header-rows: 1

   * - lane delay N
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - banks in rotation
     - 1,000
     - 1,000
     - 1,000
     - 1,075
     - 1,100
     - 1,150
     - 1,167
     - 1,187
   * - random banks
     - 1,155
     - 1,162
     - 1,156
     - 1,156
     - 1,189
     - 1,214
     - 1,248
     - 1,285

With random banks, reads wait behind other accesses of their banks and hold
their slots longer. With three collectors the slices' slots ran out and R2
waited for credits in 158 to 287 cycles of each phase (1,250 to 1,288 cycles
per 1,000 instructions), so ``COLLECTORS`` is 4. From N = 3 on, the write
count holds destinations as well (156 cycles at N = 5 with random banks).
Seeds 2 to 4 give 1,210 to 1,218 at worst over N = 0 to 5. The block
therefore keeps its rate while the lanes write a result back at most six
cycles after its operands leave (N <= 5). N = 6 stands at 1,248 with seed
1, and N = 7 misses (1,285).

The high-water flag is kept. It no longer bounds the buffer, but it keeps a
burst of writes from filling it, because buffered writes hold back the reads
of their registers and aged writes take bank cycles from reads.

*Power grid of the top.* The 128 SRAMs draw about 4.6 mW each (3.1 mW from
Liberty and 1.5 mW for the requirement's 3 mW per 64 bits at full read rate),
0.59 W in all, about 4 W/mm2 over the slices. A measured ASAP7 grid gave 1.3%
drop at 1.6 W/mm2 with each rail's bumps 50 um apart. Drop grows with power
density and with the square of the pitch, so 1.5% at 4.1 W/mm2 needs a pitch
of 50 x sqrt((1.5 / 1.3) x (1.6 / 4.1)) = 33.5 um. The sign-off gets the bump
centres on M9 as power sources.

Run top-r4 read 1.69% on VDD (over slice 6) and 1.64% on VSS (over slice 3),
with bumps 33.44 um apart, 1.6 um M8 straps every 10.8 um per rail and M7
straps every 5.4 um. The analysis draws each slice's current from the middle
of its M6 pins, so the drop is taken on the way to that column. Split by the
power lost in each layer of that run, it lies in:

* the slices' M6 pins, between the middle and the nearest M7 strap (45 to 50%),
* M8, which carries the current sideways from the M9 straps (30 to 36%),
* M7 (8 to 10%), the vias from M9 to M6 (6 to 7%) and M9 (4%).

The slices differed by up to 4.7 mV on one rail (VDD 7.1 to 11.8 mV) only
because the bump and M7 patterns fall differently on each. We therefore
changed the grid in three places:

* M8 straps every 5.4 um per rail, still 1.6 um wide, because the kit allows
  M8 no wider than 2 um. M8 carries no signals.
* Over the slices the M7 straps belong to the slices' own grid, 2.7 um apart
  per rail, with a VDD and a VSS strap 0.57 um either side of the slice's
  middle. They cover 47% of the M7 tracks over the slices (24% before). The
  strips and channels keep the 5.4 um pattern and 24%, which leaves the north
  strip all of its M7 tracks. Run top-r4 routed 1.1 mm of M7 signal wire in
  the slice row and 1.2 mm in the north strip.
* The bump pitch is a third of the slice pitch, 33.84 um, with a VDD column a
  quarter pitch west and a VSS column a quarter pitch east of each slice's
  middle, so that every slice sees the same bumps (408 bumps, 425 before).

The same analysis on the floorplan, with each slice at its sign-off power of
92.8 mW and no standard cells, gives the figures below. On run top-r4's grid
it reads 1.69% and 1.63%, close to that run's sign-off. The new grid built on
run top-r4's routed layout, with the sign-off's power for every instance,
reads the same 0.84% and 0.85%, and its worst standard cell falls from 5.4 to
1.6 mV on VDD and from 7.2 to 3.1 mV on VSS. The sign-off of run top-r8,
the first top routed on the new grid, read 0.84% (VDD) and 0.85% (VSS),
both worst inside slice 0.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - run top-r4
     - 1.69%
     - 1.63%
   * - M7 over the slices every 2.7 um
     - 1.39%
     - 1.49%
   * - and M8 every 5.4 um
     - 0.95%
     - 0.99%
   * - and bumps a third of the slice pitch apart
     - 0.84%, every slice
     - 0.85%, every slice


Size
----

The first estimate put the slice at about 27,000 cells and the top at about
18,000 of its own, about 4,900 of them port buffers. Both levels came out
larger. ``COLLECTORS`` is 4, one above its minimum, because the rate with
random banks needs it (Budgets, *Throughput*). The fourth collector took the
slice from 36,190 to 39,501 synthesized cells and from 54.7% to 56.9% at
global placement, in the outline set at the RTL freeze with three. The
tables below say where the cells are.

Cells by unit come from ``make units-grf_slice`` and ``make units-monza_grf``,
a synthesis of the same RTL with the same mapping in which every unit is
mapped on its own. Synthesis buffers are left out, because placement removes
them all. Mapped alone, the units need 6,006 more cells in the slice and
3,618 more in the top than the flow's flat netlist, whose count is given
below the units, so the unit figures run high. Runs slice-r4 and top-r4
were made before the slice's per-lane clock gates and the top's reset
copies, from netlists of 36,514 and 27,282 cells, and their routed figures
are of that RTL.

.. list-table:: Slice cells by unit
   :header-rows: 1
   :widths: 22 42 12 12 12

   * - unit
     - holds
     - flops
     - other
     - total
   * - write buffer
     - 16 entries of 152 bits, a head copy for each bank, a 16-way select
       of the next entry for each bank
     - 3,218
     - 12,378
     - 15,596
   * - collectors (4)
     - three 128-bit operands each, source state, the crossbar select
       into them
     - 2,012
     - 6,844
     - 8,856
   * - request queue
     - R3 register, queue of four, credit returns
     - 529
     - 3,840
     - 4,369
   * - spill FIFO
     - eight rows of 128 bits
     - 1,038
     - 2,016
     - 3,054
   * - dispatch
     - operand output register (R6), on-time and oldest select
     - 391
     - 3,199
     - 3,590
   * - tag table
     - destination of each of 32 tags
     - 480
     - 1,550
     - 2,030
   * - arbiter
     - collector allocation, bank arbitration (R4)
     - 6
     - 1,400
     - 1,406
   * - banks (4)
     - write-data select and clock gate of each bank
     - 0
     - 1,032
     - 1,032
   * - fill buffer
     - one row of 128 bits
     - 128
     - 132
     - 260
   * - sum of units
     - with 14 cells of the slice's own module
     - 7,802
     - 32,405
     - 40,207
   * - flat netlist
     - 39,501 less 5,299 buffers and one tie
     - 7,802
     - 26,399
     - 34,201
   * - routed
     - run slice-r4
     -
     -
     - 45,565

.. list-table:: Top cells by unit
   :header-rows: 1
   :widths: 22 42 12 12 12

   * - unit
     - holds
     - flops
     - other
     - total
   * - residency table
     - 16 warp rows of 137 bits, free list, outstanding counts, row
       selects
     - 2,538
     - 10,093
     - 12,631
   * - spill bus
     - 256-bit segments, a stage every two slices
     - 1,035
     - 1,818
     - 2,853
   * - L1 port
     - request register with two skid entries, response ready
     - 882
     - 2,159
     - 3,041
   * - fill bus
     - 256-bit segments, a stage every two slices
     - 1,037
     - 1,046
     - 2,083
   * - R2
     - decode, lookups, credit and tag checks, R3 broadcast
     - 283
     - 1,538
     - 1,821
   * - engine
     - fill and spill sequencing, victim choice
     - 257
     - 1,271
     - 1,528
   * - lockstep
     - comparison of the writeback copies and slice returns
     - 457
     - 764
     - 1,221
   * - R1
     - two-entry scheduler input register
     - 197
     - 700
     - 897
   * - events
     - event queue, error collection
     - 157
     - 622
     - 779
   * - writeback taps (8), reset
     - with 39 cells of the top's own module, the reset
       copies among them
     - 69
     - 73
     - 142
   * - sum of units
     -
     - 6,912
     - 20,084
     - 26,996
   * - flat netlist
     - 25,455 less 2,075 buffers and two ties
     - 6,902
     - 16,476
     - 23,378
   * - routed
     - run top-r8, 4,904 port buffers included (run top-r4, on the RTL
       before the reset copies: 41,912)
     -
     -
     - 46,983

``make inserted-cells`` sorts every cell of a final database by the step
that inserted it. In each run it finds the synthesized cells kept and the
following (runs slice-r4 and top-r4 on the RTL before the per-lane gates
and reset copies; rel1 and top-r8 on the current RTL, in one build):

.. list-table:: Cells inserted after synthesis
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - kind
     - slice-r4
     - rel1 slice
     - top-r4
     - top-r8
   * - synthesized cells kept
     - 32,003
     - 31,611
     - 25,082
     - 25,485
   * - port buffers
     - 890
     - 890
     - 4,827
     - 4,904
   * - design repair in global placement
     - 5,083
     - 4,927
     - 5,386
     - 5,081
   * - design repair after placement
     - 1,024
     - 673
     - 431
     - 4,639
   * - timing repair
     - 76
     - 91
     - 123
     - 216
   * - hold cells
     - 5,062
     - 4,153
     - 4,239
     - 4,563
   * - clock buffers and dummy loads
     - 1,427
     - 1,434
     - 1,824
     - 2,095
   * - total
     - 45,565
     - 43,779
     - 41,912
     - 46,983

Against the first estimate, the slice's difference is made up as follows:

* The write buffer is 39% of the slice's units. Its 16 entries follow from
  the overflow bound under Budgets. Each bank loads its head registers for
  R4 and the SRAM write port through a 16-way select of the next entry's
  141 bits, and the four selects are most of the unit's 12,378 other cells.
* The four collectors take 8,856 cells, with the crossbar select into
  their operand registers, and dispatch's four-way select of 384 bits
  another 3,590.
* The placer's timing-driven design repair and the hold repair insert about
  5,000 cells each.

For the top, the residency table keeps its 16 warp rows of 137 bits in flops
and reads whole rows through 16-way selects (the head warp for R2, the
allocation port, the engine and its queue). The table alone (12,578) is
near the first estimate for the whole top less its port buffers (about
13,100). The port buffers came out as planned (4,827 in top-r4, 4,904 in
top-r8). The placer's design repair and the hold repair add another 9,625
cells in top-r4; in top-r8 the global route's design repair adds 4,639 more,
most of them buffers that cap each net at 100 um of wire (see Clocking,
reset and scan).
