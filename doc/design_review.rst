Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it. Each finding below came with a failing case. The plan and the
specification carry the fixes. The last column names the testbench case
(in the run given by its plusargs) or the layout run that covers the finding,
and its result on the commit that the README's tables name.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 28 17 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - result
   * - DR-01
     - serious
     - A read of a spilled block held the channel while every block was held
       by awake warps; the sleep that would free a victim queued behind it.
     - The channel is never held for residency: a miss is answered with
       REPLAY. A WAKE is refused unless its blocks fit in the free blocks and
       those of asleep and freeing warps (fit rule).
     - Murphi message model (no-victim state); case "DR-01 wake with no
       victim" in ``+test=residency``
     - pass
   * - DR-02
     - serious
     - Destination packets to one bank while a wake's fill wins the bank
       grow the write buffer without bound.
     - Aged writes win over reads, a high-water flag holds destination
       packets in R2, and R2 counts the writes in flight against the 16
       entries (plan, Budgets).
     - case "DR-02 writes to one bank during a fill" in ``+test=writeback``;
       case "write pile past the buffer depth", which lost a writeback
       before R2 counted entries; case "write pile one deeper than the
       buffer", which loses a writeback (OVERFLOW) with R2's bound at 17
     - pass
   * - DR-03
     - serious
     - A dependent read one cycle after a writeback read the old value; a
       sleeping warp was spilled with a write still buffered.
     - The specification states the first read that sees a writeback. A
       source waits for older buffered writes to its register. The engine
       spills only while the warp has no write outstanding.
     - cases "DR-03 dependent read" (``+test=operands``) and "DR-03 sleep
       with a write buffered" (``+test=residency``)
     - pass
   * - DR-04
     - serious
     - One slice that skipped a masked writeback fell out of step, and
       credits taken from slice 0 alone overran a lagging slice.
     - Every slice takes every writeback whatever its mask. The top compares
       the eight copies (WB_MISMATCH) and the slices' returns
       (SLICE_MISMATCH), and takes a credit back only from all eight.
     - cases "DR-04 one slice masked" and "DR-04 unequal writeback copies"
       in ``+test=writeback``
     - pass
   * - DR-05
     - serious
     - A tag reused before its writeback sent the old result to the new
       destination; a stale writeback after reset wrote through a cleared
       table.
     - A valid bit per tag in the top and in every slice. A writeback to a
       free tag is dropped with WB_FREE_TAG, an ISSUE on a held tag with
       TAG_BUSY.
     - case "DR-05 tag reuse" in ``+test=writeback`` and the first-cycle
       writeback in ``+test=resets``
     - pass
   * - DR-06
     - serious
     - A conflicted instruction and a conflict-free one completing in one
       cycle made the conflict-free one late.
     - Dispatch serves the on-time collector first.
     - case "DR-06 dispatch order" in ``+test=operands``
     - pass
   * - DR-07
     - serious
     - ``r6 = r1 * r1`` counted as two accesses of one bank.
     - Sources that name one register are one access.
     - case "DR-07 repeated source" in ``+test=operands``
     - pass
   * - DR-08
     - serious
     - An .odb naming ``fakeram_256x128`` loaded on a platform without its
       views.
     - The flow's load step walks every master after each ``read_db``,
       ``read_def`` and ``link_design`` and stops with GRF-0001.
     - ``make test-withdrawn`` in CI (netlist, DEF and .odb)
     - pass
   * - DR-09
     - serious
     - The top had no rows for the 4,224 lane port buffers.
     - A 5.4 um south strip under the slices.
     - top placement, run top-c3: 4,224 port buffers in the south strip,
       each within 1 um of its pin in x; routed top, run top-r4 (72 router
       markers left in the whole top after four passes)
     - routed; the top's sign-off is open elsewhere (run top-r4)
   * - DR-10
     - serious
     - Lane budgets left the top 30 ps, less than its port buffer and OCV.
     - Slice lane budgets 700 ps outside and 182 inside; the top's tree
       reaches each slice early by its insertion delay.
     - top sign-off port items and ``make flat-timing`` on the routed top
       (run top-r4 with slice-r4)
     - fail: with the branch's repeaters every 150 um and the top padded to
       the slices (commit 0036065), the slices are clocked +4 to +82 ps
       (SS) and +34 to +98 ps (FF) after the top's registers (limit 30 ps),
       against 183 to 253 ps in run top-r3; lane output setup -17 ps (was
       -271), hold -95 ps at FF on lane writeback inputs (was -141)
   * - DR-11
     - serious
     - 128 SRAMs give about 0.6 W, near 4 W/mm2, about 3% drop at the top.
     - Bank clocks gated by access, 0.5% slice and 1.5% top, bumps about
       33.5 um apart per rail (plan, Budgets). After run top-r4 the bumps
       are a third of the slice pitch apart, M8 is twice as dense and M7
       twice as dense over the slices (plan, Budgets).
     - slice and top sign-off ir with bumps as sources
     - slice pass, 0.29% against 0.5% (run slice-r4); top fail, VDD 1.69%
       over slice 6 and VSS 1.64% over slice 3 against 1.5% (run top-r4);
       with one row clear along the slices' edges the edge rows (VSS 2.7%
       in run top-r3) no longer carry the worst drop
   * - DR-12
     - minor
     - The north band could not hold the spill FIFO, fill buffer, request
       register and port buffers.
     - Spill FIFO and fill buffer in the channels, a north band of 26.4 um on
       the 53% outline.
     - slice band densities, run slice-r1 after the tree (south 35.5%,
       channels 44.5% and 44.0%, north 34.7%)
     - pass
   * - DR-13
     - minor
     - The early SRAM clock costs R4, which had no written budget.
     - R4 budgeted at about 700 ps, arbiter at mid-height; R4 and R5 read
       side by side after every stage. The source compare against the write
       buffer and the head-row match moved ahead of R4 (RTL freeze).
     - slice timing, run slice-r1: SRAMs 56 ps ahead of the registers at SS;
       R4 -402 ps and R5 -123 ps extracted. Head data held in registers per
       bank (commit de99a02), run slice-r2
     - open: R4 -123 ps on the arbitration into the SRAM address, R5
       +140 ps (run slice-r4); the slice fails by -356 ps on the head-data
       select into ``first_data``, which carries hold cells for a short path
       behind late gated clocks
   * - DR-14
     - minor
     - The kit's SRAM model ORs writes, so a register written twice reads
       wrong.
     - The project's own model ``tb/fakeram7_256x32.v`` under ``[[macro]]``.
     - case writing one register twice and reading it, in
       ``+test=operands``
     - pass


Second review
-------------

A second reading of the plan and the requirements gave six more cases. The
first four and the sixth held for the plan and are fixed in the specification
and the RTL. The fifth is answered by the sign-off's power of a hardened
block.

.. list-table::
   :header-rows: 1
   :widths: 7 34 32 17 10

   * - case
     - failing case
     - fix
     - test or run
     - result
   * - SR-1
     - A read delayed behind aged writes returned the result of a younger
       instruction that wrote its source.
     - A buffered write waits for every older unread source at its register;
       arbitration step 2 reads such a source ahead of aged writes.
     - scenario 1 case in ``+test=operands``
     - pass
   * - SR-2
     - L1 responses left over from before a reset were taken as fill data.
     - The L1 partition is held in reset with the block and discards
       everything outstanding (interface specification, L1 port).
     - ``+test=reset_fill``
     - pass
   * - SR-3
     - After a REPLAY, a younger instruction of the same warp overwrote the
       replayed one's source.
     - Replay mode: every later ISSUE of the warp replays until one arrives
       with the restart bit.
     - case "replay mode" in ``+test=residency``; Murphi message model
     - pass
   * - SR-4
     - A sleeping warp's block was spilled and reused while its read waited
       in a collector.
     - Per-warp outstanding read and write counts; a block is spilled or
       released only while both are zero.
     - case "sleep with a read waiting" in ``+test=residency``; Murphi cycle
       model
     - pass
   * - SR-5
     - The top's IR run had no current for the slices.
     - None in the limits: the sign-off counts a hardened block at its own
       run's power by default. To be confirmed at the first top IR run.
     - top sign-off power and ir
     - pass for the case: the top's power check counts each slice at the
       power of its own run (run top-r2 with slice-r1, 90.01 mW; run top-r3
       with slice-r3, 92.24 mW; run top-r4 with slice-r4, 92.76 mW, once
       that run lay where the top's run looks for it); the top's ir fails
       for another cause (DR-11)
   * - SR-6
     - A late collector waited forever behind a stream of conflict-free
       reads.
     - Late flag from the slices; the top holds ``sched_req_ready`` low for
       one cycle in every eight while a late collector remains.
     - scenario 6 case in ``+test=operands``
     - pass


Review of the first full pass
-----------------------------

The routed runs slice-r4 and top-r4 were read against the requirements, and
each fault below was shown on their reports. The last column gives the run
or test that covers it and its result.

.. list-table::
   :header-rows: 1
   :widths: 6 30 28 20 16

   * - id
     - failing case
     - fix
     - test or run
     - result
   * - FP-01
     - Slice clock structure. One clock gate drove the data flops of all
       four lanes of a write-buffer entry, head register, spill-FIFO row,
       collector field or the fill buffer, so the register clocks spread
       over 138 ps at SS, the hold repair put 312 ps of hold cells on the
       head-data select (-356 ps) and the clock-pin slew reached 284 ps.
     - One gate per lane for each such group (172 gates instead of 42), a
       written spread target of 60 ps at SS that every clock report checks
       (GRF-0504), and the tree without the builder's wide-wire rule.
     - runs slice-r5 and rel1, clock reports and sign-off; trials slice-t9,
       slice-t10 and slice-t11
     - spread 60 ps at the tree, 73 ps at global route and 104 ps routed in
       rel1 (target missed); clock-pin slew passes; signed-off WNS -356 ps
       (slice-r4), -110 ps (slice-r5 with ECO), -83.2 ps (rel1); lane gates
       moved onto the register tree met the spread at global route but lost
       56 ps of WNS (slice-t9, not taken); double spacing on the 40 trunk
       nets gave 62 ps routed against 84 ps, with no timing gain in one
       trial (slice-t10, not taken). A clock ECO stage of threshold swaps
       on the routed slice took the spread to 32.1 ps at SS (target met)
       and 53.6 ps at FF, port skew passed, setup misses fell from 703 to
       433 endpoints, and the worst path lost 9.4 ps (-92.6 ps; trial
       slice-t11, taken). A setup ECO stage of threshold swaps on data-path
       cells, held by each cell's hold slack, then took setup to -63.3 ps
       on 185 endpoints (TNS -10.6 to -5.0 ns; trial slice-t12, taken); the
       worst paths are lane inputs whose hold cells leave no hold slack to
       trade. Built whole with both stages (run rel4): spread 27.3 ps at
       SS, clocks pass, setup -79.0 ps on 138 endpoints, hold -13.9 ps at
       FF on 47 (open)
   * - FP-02
     - Cells inserted after synthesis were not counted by kind; the hold
       repair took only its largest hold cell (4,054 HB4 in the slice).
     - ``make inserted-cells`` sorts every cell of a final database into
       one kind and fails on a cell of none; hold cells on failing setup
       paths are swapped for the smallest that keeps hold.
     - slice-r4, top-r4, slice-r5, rel1 and top-r8 run records
     - counted (tables in the run records and the plan, Size); the hold
       cells did not disappear: 3,500 of slice-r5's 4,054 end at scan
       inputs, rel1 has 4,153 and top-r8 4,563
   * - FP-03
     - The early SRAM clock cost R4 (-123 ps) what R5 (+140 ps) did not
       need.
     - The advance was derived again from the routed slacks and the SRAM
       inputs' hold at FF, and set to 20 ps for the next run (plan,
       Budgets).
     - slice-r5 (advance 60 ps): R4 -73 ps, R5 +247 ps, SRAM input hold at
       FF +35 ps (write data) to +123 ps; rel1 at 20 ps
     - rel1 at 20 ps: SRAM input setup at SS -40.3 ps (address, 61 of 128
       pins), -16.0 ps (write enable), +5.7 ps (write data); hold at FF
       +51.1 ps (address), +13.6 ps (write data); R4 better by 33 ps,
       still a miss
   * - FP-04
     - Slice slew 416 ps, 23 routing violations (12 at the SRAMs' lowest
       read-data pin), one short, no repair after routing.
     - 144 nm between stacked SRAMs, eight router passes, and an ECO stage
       (repair on extracted parasitics, hold cells trimmed, route again)
       that ``make`` runs.
     - slice-r5 sign-off, with and without the ECO stage; rel1
     - routing, LVS and slew pass in slice-r5 with ECO and in rel1; port
       skew 46.9 ps (slice-r5) and 49.2 ps (rel1) against 45.5, and passes
       after the clock ECO stage (slice-t11)
   * - FP-05
     - The top's balance estimated the slices at -61 to +29 ps of the top's
       registers, and the routed tree put them at +4 to +82 ps (SS).
     - The balance stage routes the clock nets alone, extracts them and
       pads each slice's leaf on those wires; the slice's insertion is its
       registers' mean on the extracted slice. Pads that all groups below
       a buffer need stand once in front of it, the top's pads are SLVT,
       and the last round of pads is set on the extracted clock.
     - trial top-t5 on top-r4's database; trials top-t7, top-t8, top-t9;
       rel1, top-r5; trials top-t14 to top-t17, top-r11, top-t18
     - -8.6 to -3.0 ps at SS and +6.5 to +11.4 ps at FF on the routed clock
       nets (top-t5); in rel1 the slices land -0.7 to +4.2 ps (SS) and +33
       ps (FF) from the top's registers, but the first spill-bus and
       fill-bus stages come out 100 to 150 ps early once their clock nets
       are routed; the gate copy (top-t7) and the pads' knot (top-t8) are
       fixed. In top-t9 a round on the extracted clock brought every group
       within 683 to 708 ps (SS) and the slices within -19.5 to +22.1 ps,
       but its gates, moved beside their trees, knotted the sixteen
       residency gates in one routing cell and the global route's repair
       stopped (GRT-0232); taken back out. The global route now times on
       the extracted clock (top-t9, top-r5). In top-r8 the detailed route
       routes the clock nets again from the guides, and the routed slices
       land -16.3 to -8.3 ps (SS) and +34.9 to +40.7 ps (FF) from the top's
       registers (flat timing FAIL at FF, limit 30), and top-r9 repeats
       these figures. In top-r10 the first spill-bus stage's gate, left
       on its own net, set every group's target 460 ps late; it now goes to
       the trunk's earliest net, but that run's global route stopped in
       its setup repair (GRT-0232) on the residency gates' 270 parallel
       pads (top-t14). Pads shared by clusters (top-t15, top-t16) took the
       pads from 765 to 399, SLVT pads brought the slices' corners together
       (-21/+21 ps at the tree stage against -6/+44), and a round on the
       extracted clock (top-t17) put the slices at -6.9 to +3.0 ps (SS) and
       +5.2 to +14.0 ps (FF) on the balance stage's routed clock. Top-r11's
       global route ran through on it. Routed, top-r11's slices land -14.1
       to -21.8 ps (SS) and +9.2 to +15.5 ps (FF) from the top's registers,
       within 30 ps, but coupling to the signal wires moved the gated groups
       by up to 209 ps and port skew failed (76.9 ps). The clock ECO stage
       (top-t18) brings the 49 groups within 22.9 ps (SS) and 16.3 ps (FF)
       and the slices within -6.9 to -14.5 ps (SS) and +10.1 to +16.3 ps
       (FF), and port skew passes. In top-r12, built by the flow through
       its detailed route and finished with the clock ECO stage, every
       group lies within 23 ps of its target and port skew passes at
       sign-off; the first spill-bus stage's nine latest flops still read
       601 ps of clock-pin slew behind an ICGx1 gate that drives 49.5 fF.
       ICGx4 gates (trial top-t22) took the registers' mean from 804 to
       661 ps at the balance stage; not yet routed
   * - FP-06
     - The top's single third reset stage reached slice 0 over 584 ps of
       wire (-237 ps), and reset removal in shift mode was -109 ps.
     - A third stage for each slice and each top unit, all at the same
       depth, each slice's held at its pin through placement; the shift
       mode leaves the synchronizer's clear untimed for hold, with a proof
       (``make reset-bypass``).
     - bench case "reads dispatched while the block enters reset"; reset-x
       copy check (GRF-0503); trial top-t7
     - function passes; each slice's stage placed at its pin (top-t7). In
       top-r8, the first routed top with the copies, each copy's path to
       its slice's ``rst_n`` has +195.6 to +357.8 ps of setup slack at SS
       (top-r4: -237 ps) and hold of -6.9 ps (slice 0) to +55.8 ps at FF,
       read with the flow's constraints on the final database and its
       extraction (not the sign-off's reports). Setup closed; slice 0's
       hold is among the open hold misses
   * - FP-07
     - Top IR drop 1.69% (VDD) and 1.64% (VSS) against 1.5%.
     - By layer, half of the drop lay in the slices' M6 pins on the way to
       the nearest M7 strap and a third in M8. M7 over the slices now
       follows the slices' grid at 2.7 um, M8 every 5.4 um, and the bumps
       sit a third of the slice pitch apart (plan, power grid).
     - the sign-off's IR set-up on the floorplan and on top-r4's layout;
       sign-off of top-r8
     - pass: 0.84% (VDD) and 0.85% (VSS) at the sign-off of top-r8
   * - FP-08
     - Top slew 984 ps on 227 pins of long repair-buffered nets, 55 routing
       violations, 4 DRC markers and 7 shorts in the north strip.
     - Signal wires capped at 100 um; an ECO stage with incremental routing
       was tried.
     - trial top-t6; runs top-r5 to top-r9, top-r11 with its sign-off;
       trials top-t9, top-t10
     - open: the incremental route did not converge (top-t6); the north
       strip was not placed again by data flow. The global route of
       top-r5 ended without overflow; the detailed route of top-r8 stopped
       after four passes with 1,083 markers just north of the slices, and
       with eleven passes (top-r9) the same route ended with 21, whose
       sign-off reads 21 routing violations, 10 DRC markers in 2 rules and 7 shorts,
       none between VDD and VSS (top-r8: 1,022, 346 and 100), and slew
       895 ps on 131 pins; an ECO stage on the routed top stopped at the
       repair's first move in six variants (top-t9). With the clock pads
       shared by cluster, top-r11's detailed route ended with no violation
       after nine passes, and its sign-off passes routing, DRC and LVS;
       top-r12's ended with none after ten, and passes the same. Slew is
       900 ps on 128 pins in top-r12 (open)
   * - FP-09
     - The top was placed on slice-r3's abstract and signed off with
       slice-r4's (``macros`` failed).
     - ``make`` builds the top's views from the same build's slice, and
       each run record names both commits.
     - rel1, top-r5, top-r8
     - pass: top-r8 was placed, routed and signed off on rel1's slice views
       of the same build, and its ``macros`` check passes
   * - FP-10
     - A run of step-2 reads within one high-water episode filled the
       write buffer, and a writeback was lost under legal traffic.
     - R2 counts the writes in flight against the 16 entries and holds a
       destination when none is free; the bound is in the plan.
     - cases "write pile past the buffer depth" and "write pile one deeper
       than the buffer" in ``+test=writeback``; the second loses a
       writeback with R2's bound at 17
     - pass; the rate holds while the lanes answer within six cycles (plan)
   * - FP-11
     - The planned sizes (slice 27,000, top 18,000) were far from the
       synthesized 36,514 and 27,282 cells.
     - The plan gives the size by unit from a synthesis with the hierarchy
       kept (``make units-grf_slice``, ``make units-monza_grf``).
     - plan, Size
     - corrected
   * - FP-12
     - The layout pictures were density maps.
     - ``make picture-grf_slice`` and ``make picture-monza_grf`` draw the
       macros, the cells coloured by unit and the routing.
     - runs slice-r4 and top-r4; top-r12
     - pictures in ``runs/images``, the top's (top-r12) in the README


Review of later changes to the architecture
-------------------------------------------

Each change below was reviewed by someone who had no part in it, by working
concrete cases through the RTL and simulating them beside the previous
version.

.. list-table::
   :header-rows: 1
   :widths: 6 30 28 20 16

   * - id
     - change and the cases worked
     - finding
     - test or run
     - result
   * - LA-01
     - The spill bus advances on a decision made a cycle ahead from flops,
       with two skid entries behind the L1 request register, per-stage
       load and select flops, and a spill pop that no longer takes
       ``l1_req_ready`` (commit 2b5b71e). Cases: loss, duplication and
       order of beats under random and bursty ``l1_req_ready`` with fill
       reads between them, skid overflow, the stage flops against the old
       enables from reset on, clock-gate cover, throughput with the ready
       held high and the restart after a stall.
     - No fault. Beats, order and overflow held in 930 runs of 3,000
       cycles beside the previous version and in eight bench runs with
       monitors on the port, both skid entries full in up to 655 cycles of a
       run; one beat a cycle with the ready held high; the bus restarts a
       cycle later after a stall, with no idle cycle at L1. A bounded proof
       of a narrowed port reached depth 14 and the full proof did not end,
       so it is no proof. The size table of the plan still had the old L1
       port, now corrected.
     - bench (13 runs), coverage and mutants; the bench with the advance
       bound relaxed to three held beats; trial top-t24's global route
     - bench, coverage and mutants pass; 8 of the 13 bench runs fail on
       the relaxed bound (a beat written twice). At top-t24's global route
       the spill group stands at +231.3 ps (rel5: the advance into the
       first stage at -119.6 ps)
   * - LA-02
     - ``COLLECTORS`` from 3 to 4 (eight credits), and R2's write count
       taken down from the lockstep's return register, so that a write
       granted in cycle n leaves the count in n+3 (commits 1b384f9 and
       12b9dad). Cases: the cycle in which a slice frees an entry against
       the grant, a writeback finding 16 valid entries, the per-warp write
       counts against a spill, the request queue of four against eight
       credits, the age matrix and dispatch at four collectors.
     - No fault in the change. A 17th buffered write would need a write
       that passed R2 while the 16 others were still counted, so the bound
       holds for any decrement at or after the grant. The per-warp counts
       fall a cycle after R2's, so no warp is spilled before its write is
       in the array. Found: the bench saw an unsound bound of 17 only as
       a ready cycle differing from the model, never as a lost writeback,
       and the plan still gave the old figures.
     - bench, coverage and mutants at both levels; scratch copies with the
       bound at 17 and with the decrement at n+2, each with the model
       matched; a pile of 17 destinations behind a bank held by an older
       read
     - bench, coverage and mutants pass; the matched bound of 17 lost a
       writeback (OVERFLOW) only in the scratch pile case, which the
       writeback run now holds; the plan is corrected
