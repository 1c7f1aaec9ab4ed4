Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with
5% OCV, 10% on the SRAMs and 27 ps setup uncertainty, at 909 ps. Before the
clock tree, clocks are ideal. Cells count every standard cell, buffers, taps
and scan flops included. Utilization is standard cells and macros over the
core. The records below the table give the causes and fixes.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 9 10 8 8 8 12 9

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2, util)
     - cells
   * - `slice-trial-c4`_
     - grf_slice
     - detailed placement
     - -2.6
     - -12.7
     - +1.9
     - not run
     - not run
     - 6,457 cells + 5,618 SRAM, 69.4%
     - 44,814
   * - `slice-c3`_
     - grf_slice
     - detailed placement
     - -2.6
     - -4.0
     - +1.9
     - not run
     - not run
     - 5,436 cells + 5,618 SRAM, 63.6%
     - 32,853
   * - `top-trial`_
     - monza_grf
     - detailed placement
     - -69.2
     - -77,485
     - +2.3
     - not run
     - not run
     - 5,022 cells + 8 slices, 73.9%
     - 33,353
   * - `top-c3`_
     - monza_grf
     - detailed placement
     - -35.1
     - -35.1
     - +2.3
     - not run
     - not run
     - 4,949 cells + 8 slices, 73.8%
     - 32,067
   * - `ci-trial`_
     - both
     - slice global placement
     - -52.9
     - -1,622
     - +1.9
     - not run
     - not run
     - 63.6%
     - 32,853
   * - `slice-c3b`_
     - grf_slice
     - tree; global route stopped
     - -71.3
     - -6,544
     - -36.2
     - in overflow after 100 extra iterations
     - not run
     - 6,131 cells + 5,618 SRAM, 67.6%
     - 38,159
   * - `slice-r1`_
     - grf_slice
     - routed (4 router passes), GDS, views
     - -402.0
     - -49,817
     - -52.1
     - 0
     - 245 router markers
     - 6,546 cells + 5,618 SRAM, 56.7%
     - 41,686
   * - `top-r0`_
     - monza_grf
     - global route; detailed route stopped
     - -182.9
     - -611
     - -32.6
     - 0
     - 64,100 router markers after one pass
     - 5,791 cells + 8 slices, 74.3%
     - 38,795
   * - `top-r1`_
     - monza_grf
     - floorplan stopped (GRF-0807)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `top-r2`_
     - monza_grf
     - routed (2 router passes), GDS, views
     - -548.0
     - -102,910
     - -59.6
     - 0
     - 8,357 router markers
     - 6,166 cells + 8 slices, 74.7%
     - 41,094
   * - `slice-r2`_
     - grf_slice
     - global route; repair stopped
     - -111.7 (tree)
     - -16,328 (tree)
     - -50.0 (tree)
     - 0 after 39 extra iterations
     - not run
     - 6,854 cells + 5,618 SRAM, 58.2% (tree)
     - 43,675
   * - `top-r3`_
     - monza_grf
     - routed (3 router passes), GDS, views
     - -315.8
     - -270,689
     - -123.0
     - 0
     - 2,963 router markers
     - 6,491 cells + 8 slices, 74.9%
     - 44,390
   * - `top-t4`_
     - monza_grf
     - clock balance (trial)
     - -215.0
     - -116,505
     - -105.3
     - not run
     - not run
     - not measured
     - not counted
   * - `slice-r3`_
     - grf_slice
     - routed (4 router passes), GDS, views
     - -524.9
     - -272,510
     - -39.8
     - 0
     - 659 router markers
     - 7,144 cells + 5,618 SRAM, 59.5%
     - 46,431

Synthesis counts (``make synth-grf_slice`` and ``make synth-monza_grf``, SS,
LVT, RVT and SLVT):

.. list-table::
   :header-rows: 1

   * - level
     - ``COLLECTORS``
     - cells
     - logic cells
     - flops
     - SLVT
     - plan
   * - grf_slice
     - 3
     - 32,311
     - 28,229
     - 6,675
     - 20.5%
     - about 27,000
   * - grf_slice
     - 4
     - 35,411
     - 30,460
     - 7,175
     - 19.5%
     - about 27,000
   * - grf_slice
     - 5
     - 37,878
     -
     -
     -
     - about 27,000
   * - monza_grf (own logic)
     - 3
     - 24,147
     -
     - 6,397
     - 14.9%
     - about 18,000 with 4,900 port buffers

Both levels are over their estimates. ``COLLECTORS`` = 3 comes nearest at the
slice and still meets the throughput goal, so it is the value in
``rtl/grf_defs.vh``. The slice is 20% over because the write buffer's
four 16-way write-data selects take about 5,600 cells; the top's own logic is
about 19,000 cells against the 13,000 left after its port buffers, most of it
the residency table and its three read ports (about 8,900). Neither level was
padded or cut.


slice-trial-c4
--------------

The first slice placement, on the netlist with ``COLLECTORS`` = 4, from the
trial outline of 81.0 x 218.7 um. A first pass at the same outline ended at
WNS -72.6 ps and TNS -28.8 ns with 45,515 cells; the second, after changes to
the flow library's placement stages, reached the row above. The band densities answer DR-12: every band and
channel lies between 53.8% and 55.0%, with the spill FIFO and fill buffer in
the channels.

=========== ============ ============ ============
region       cells um2    free um2     density
=========== ============ ============ ============
south_band   1562.6       2843.1       55.0%
channel_a    2109.7       3904.3       54.0%
channel_b    2099.2       3904.3       53.8%
north_band   685.6        1262.4       54.3%
=========== ============ ============ ============


slice-c3
--------

The committed netlist with ``COLLECTORS`` = 3 (commit cdfe486), placed by
``make place-grf_slice`` on a clean clone in 1 min 22 s. Picture:
``runs/images/grf_slice_3_place.png``.

.. image:: images/grf_slice_3_place.png
   :width: 180

R4 and R5 read side by side (DR-13), ideal clocks::

    group   slack  arrival levels  start -> end (ps, SS)
    R4       -2.6    834.6     19  u_request.r3_src_row[7] -> g_bank[1]...u_sram.u_ram/addr_in[6]
    R5      265.3    567.3      2  g_bank[3]...u_sram.u_ram/clk -> u_spill_fifo.spill_data[36]
    lanes_out -1.2   183.2      3  u_dispatch.lane_opnd_valid -> lane_opnd_valid

R4 runs from the request register through the comparison of a new read's
source rows with the buffered writes (XOR, OR4, OR5), the allocation and bank
grant, and the address select, 19 levels in all. It misses by 2.6 ps with an
ideal clock, and the planned 60 ps early SRAM clock takes those 60 ps out of
R4 and gives them to R5, which has 265 ps to spare. So the early SRAM clock as
planned would leave R4 about 62 ps short. The fix to try before RTL freeze is
to take the write-buffer comparison out of R4: compare the rows of the request
in R3 against the buffer one cycle earlier and carry the match bits, so that
R4 starts from a registered wait mask. Until then the SRAM clock offset must be
set from R4 and R5 together, not from hold alone.

The output ``lane_opnd_valid`` misses by 1.2 ps inside the 182 ps internal
budget, on its own buffer tree to the pin.

Band densities: south 42.7%, channel A 47.8%, channel B 47.2%, north 40.5%.
Utilization is 63.6% against the 53% target, which is set at RTL freeze
(signoff/pending, floorplan-grf_slice-utilization).


top-trial
---------

The top's own cells and port buffers placed with provisional slice views
written from the slice's placed database (ideal clocks inside the slice, so
the views carry no clock insertion), on the RTL of commit 52b4b35. An earlier
pass on the RTL before the lockstep change ended at WNS -191.8 ps and TNS
-161.7 ns with 35,259 cells. The strips stay sparse (north strip 15.9%, south
strip 7.8%, east column 3.9%). The worst groups::

    group    slack  arrival levels  start -> end (ps, SS)
    events   -39.0    561.0      9  u_lockstep.return_late[6] -> sched_req_ready
    l1_in    -58.7    912.3      9  l1_req_ready -> u_engine.occupancy[3]
    worst    -69.2    914.8     16  u_lockstep.strip_tag[1] -> u_events.error_wb_map[1]
    worst    -68.0    927.0     22  u_sched_in.count[0] -> u_engine.phys[4]

Slice 0's writeback copy now runs the length of the north strip before the
comparisons, so the writeback mismatch map needs a register stage at the
centre (its event latency is free). The engine's block choice starts from R1's
count through R2 in one cycle (22 levels) and should start from R2's register
instead, and ``l1_req_ready`` reaches the engine's FIFO count through 9 levels
from the east edge, which wants a registered ready or a skid entry in the L1
port. ``sched_req_ready`` comes from the late flags through 9 levels and must
become a plain register output. All four are RTL fixes for the next pass; the
top is not yet within the 45 ps target.


top-c3
------

The RTL of commit 94a3986 (the four path families of top-trial restructured,
with every port unchanged cycle for cycle except the two mismatch events),
synthesized and placed by ``make place-monza_grf`` on a clean clone of commit
92e357d in 12 min 51 s, with provisional slice views from run slice-c3.
Picture: ``runs/images/monza_grf_3_place.png``.

.. image:: images/monza_grf_3_place.png
   :width: 480

::

    group      slack  arrival levels  start -> end (ps, SS)
    returns      9.1    841.4      7  u_slice7/clk -> u_lockstep.return_wdone[3]
    scheduler   38.8    805.9      9  sched_req_valid -> u_sched_in.head_block_select[44]
    events     330.7    191.3      2  u_sched_in.sched_req_ready -> sched_req_ready
    l1_in       11.5    841.3     10  l1_rsp_valid -> u_l1_port.l1_rsp_ready
    worst      -35.1    462.1      1  u_fill_bus.g_stage[3].data[26] -> scan_out[35]

Every functional group now has positive slack; the one failing endpoint is
the end of top scan chain 35, whose last flop sits in the fill bus's east
stage, far from the pin at the middle of the north edge. Ordering the top's
chains so that each ends beside its scan-out pin removes it. Both levels are
now within the 45 ps placement target with ideal clocks (slice -2.6 ps, top
-35.1 ps). The figures rest on slice views without a clock tree.

The top's own clock tree was tried on the earlier netlist and gave register
arrivals from 379 to 747 ps at SS (442 ps of setup skew) and -296 ps WNS,
-127 ps hold. The stock tree does not balance a 767 um strip with gated
branches and the 48 taps in the south strip, so the top needs its own trunk
along the north strip before routing.


ci-trial
--------

``bash .ci/run`` on a clean clone of main (commit 026fcd1, shared lock copy
beside it) took 12 min 48 s. The function checks passed at both levels
(mutants 766 s at the top, 165 s at the slice; coverage and bench both
levels), the early sign-off of the top's netlist passed, and so did the
withdrawn-macro test. Two faults showed:

* Three steps built the run-time platform at once and collided on its
  staging folder. ``make ci`` now builds the platform once before the
  parallel steps.
* The slice's floorplan check failed on utilization (63.6% against 53%),
  before that miss stood in ``signoff/pending``. The check now prints listed
  misses as OPEN and fails on a row whose item passes.

The slice's early sign-off on the globally placed database passed lock,
placement (taps), sdc, constrained and exceptions in func and shift.

A second trial on a clean clone of commit 301c9ad, with the four-state reset
check added, passed all six steps in 14 min 20 s::

    early-monza_grf          pass
    function-grf_slice       pass
    function-monza_grf       pass
    place-grf_slice          pass
    reset-x                  pass
    withdrawn                pass
    ci: 6 passed, 0 failed


reset-x
-------

``make reset-x`` simulates the RTL in Icarus from an all-unknown start with
``rst_n`` low across two rising edges, then checks ``sched_req_ready``,
``sched_evt_valid``, ``lane_opnd_valid``, ``l1_req_valid`` and
``l1_rsp_ready`` for unknowns over 34 cycles from the cycle the block leaves
reset. It passes on the RTL in 1.2 s. On a copy of the RTL whose event queue
count had no reset it failed as it should (34 cycles with ``sched_req_ready``
unknown). A copy whose ``sched_evt_valid`` flop had no reset still passed,
because that flop is loaded from reset state in the first cycle; the check
judges outputs, not flops.


scan-flush
----------

``make scan-flush-grf_slice`` writes the netlist of the placed slice (run
slice-c3), simulates it in Icarus with the kit's cell models and shifts a
pseudo-random pattern into each of the four chains for 4,200 cycles at
200 MHz. Each chain's length is the shift at which the output repeats the
input, straight or inverted (``SDFHx1`` has only QN)::

    chain 0: 1668 flops
    chain 1: 1669 flops, inverted
    chain 2: 1669 flops, inverted
    chain 3: 1669 flops, inverted
    SCAN-FLUSH PASS

The four chains hold all 6,675 scan flops of the netlist. With one scan input
of chain 2 tied to 0 in a copy of the netlist, the check failed as it should
(chain 2 no longer passes the pattern, 5,006 flops found). The chains are
about 1,670 flops long rather than the plan's 1,000, because the plan's four
chains per slice are fixed and the slice has 6,675 flops. The top's chains
are not flushed yet.



slice-c3b
---------

The slice with the clock-gate enable fix (commit 3b1bd49) on the trial
outline, taken past the tree with setup repair cut at 60 moves. The tree put
register arrivals at 328 to 396 ps and the SRAMs 48 ps ahead of the register
mean at SS. After repair R4 still missed by 71 ps (22 levels, from the write
buffer's head-row registers through the source compare into the SRAM
address), the write buffer's head-data select missed by 109 ps before repair
on a fan-out of 2,048, and hold repair gave up at -36 ps on the lane
writeback inputs (``RSZ-0064``), because it would not trade setup for hold.
Utilization after the tree was 67.6%. Global routing ran 100 extra
iterations still in overflow (``GRT-0101`` twice) and was stopped after 25
minutes::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk
    [INFO GRT-0101] Running extra iterations to remove overflow.

What followed: the three R4 changes of commits 4b3c11a, a0597dc and
3c4db1c, the 53% outline (run slice-r1) and a layer adjustment of 0.25 on
M2 to M6, with which the same global routing finished in 70 s without
overflow.


slice-r1
--------

The RTL of the freeze (commit 3c4db1c, 33,841 cells synthesized) on the 53%
outline of 90.72 x 240.3 um, taken to GDS by ``ROUTE_ITERATIONS=3 make
finish-grf_slice views-grf_slice SLICE_ECO=0 THREADS=10`` with the flow of
commit 89066da (the stages up to global routing ran on four threads). The ECO stage was not
run: each pass of the detailed router takes 15 to 40 minutes on this slice,
and a second full route did not fit. Picture:
``runs/images/grf_slice_7_final.png``.

.. image:: images/grf_slice_7_final.png
   :width: 180

=================== ============ ============ ============= ==============
stage               WNS (ps)     TNS (ps)     hold (ps)     cells, util
=================== ============ ============ ============= ==============
global placement    -121.6       -11,239      +1.9          35,378, 53.0%
placed              -48.4        -924         +1.9          35,380, 53.0%
tree, repaired      -109.3       -9,600       -44.5         41,152, 56.4%
global route        -623.9       -46,573      -64.5         41,686, 56.7%
final, extracted    -402.0       -49,817      -52.1         41,686, 56.7%
=================== ============ ============ ============= ==============

Global routing had no overflow (M3 at 65% of its tracks). The detailed router
went from 29,407 markers after its first pass to 6,174, 5,165 and 245 after
the fourth, where it was stopped (``GRF-0602 245 routing violations left``),
mostly metal spacing on M3 and end-of-line keep-outs on M2.

Worst paths of the final database (SS, extracted)::

    group        slack  arrival levels  start -> end
    R4          -402.0   1556.4     12  u_wb_buffer.g_bank[3].head[3] -> ...g_lane[2].u_sram.u_ram/wd_in[5]
    R5          -122.9   1358.9      4  ...g_lane[2].u_sram.u_ram/clk -> u_spill_fifo.spill_data[70]
    lanes_out     -8.8    590.0      2  u_dispatch.lane_opnd_data[70] -> lane_opnd_data[70]
    requests     -67.3   1280.0      8  req_src_row[1] -> u_request.r3_waiting[0]
    worst       -259.2   1495.1     16  g_collector[2].u_collector.busy -> u_dispatch.lane_opnd_tag[1]

Causes, in order of their weight:

- The write buffer's head-data select. Each bank's head pointer drives a
  16-way select of 128 bits, 2,048 gate inputs, through a buffer tree that
  spans the slice and ends in long M2 and M3 wires into the SRAM write data.
  One stage of it (an AOI21 at the end of an 84 fF net) takes 677 ps with
  global-route parasitics. The fix is in the RTL: keep each bank's head data
  in a register loaded on every head change, as the head row already is, so
  that R4 starts from a register beside the SRAMs.
- R5 from the SRAM read data to the spill FIFO (-123 ps): the FIFO sits in
  one place and gathers 512 bits from all sixteen SRAMs. It had 293 ps to
  spare at placement; the wires across the channels took it.
- The collector-to-dispatch tag path (16 levels) and the new request-input
  compare (8 levels against the 500 ps outside budget).
- Hold: the lane writeback inputs and shift paths. The repair after the tree
  and after global routing would not trade setup for hold (``RSZ-0064``). The
  ECO stage repairs hold with ``-allow_setup_violations``, which met +10 ps on
  a trial copy of the tree database with 429 buffers; it was not run here.

The clock tree put the registers at 343 to 478 ps (mean 380) and the SRAMs
at a mean of 324 ps at SS, 56 ps ahead, as planned. Register arrivals spread
135 ps, most of it from the gated branches, which the tree builder balances
coarsely.

Sign-off (``signoff run signoff/grf_slice.toml -j 8 --record``, 16 min 30 s):
**SIGNOFF FAIL**, 21 checks pass and 6 fail. Figures in
``runs/signoff.csv``.

============= ======================================================================
check         result
============= ======================================================================
slack         setup -402 ps (SS, 939 endpoints), -229 ps (TT), -130 ps (FF);
              hold -42 ps (SS), -52 ps (FF, 185 endpoints)
clocks        clock-pin slew 223 ps at TT on 105 spill-FIFO row flops (limit 60);
              port skew 65 ps on 7 spill-FIFO head registers (limit 45)
electrical    slew up to 909 ps on 169 pins at SS (limit 320)
routing       208 markers of the router's checker
drc           14 markers in 5 rules beyond a stock block's; 31,887 in stock rules
lvs           16 shorts
ir            pass, 0.22% (1.5 mV) against 0.5%, fed over the M6 pins
power         pass, 90.0 mW at TT with the workload (SRAMs 71.0 mW)
others        lock, design, bench, coverage, mutants, gatesim, equiv, rtl,
              structure, crossings, placement, size, grid, macros, parasitics,
              corners, sdc, constrained, exceptions: pass
============= ======================================================================

``make scan-flush-grf_slice`` on the final database: SCAN-FLUSH PASS, four
chains of 1,687 to 1,688 flops, 574 s in Icarus. Not run on this database: the
ECO round and the flat timing, which needs a routed top.


top-r0
------

The top with its own clock trunk (commit eda5884) on provisional slice views
of the trial outline (81.0 x 218.7 um), written from the placed slice of run
slice-c3, at placement density 0.40. Picture (units in colour, global route):
``runs/images/monza_grf_5_global_route.png``.

.. image:: images/monza_grf_5_global_route.png
   :width: 480

=============== ======= ======= ======== ============== ==========
stage           cells   util    WNS      TNS            hold
=============== ======= ======= ======== ============== ==========
placed          32,105  73.8%   +8.9     0              +2.3
tree, repaired  38,095  74.2%   -212.5   -452           -7.1
global route    38,795  74.3%   -182.9   -611           -32.6
=============== ======= ======= ======== ============== ==========

Each top scan chain now ends at the flop nearest its scan-out pin, which
removed the scan_out[35] miss of run top-c3. The trunk (16 leaves along the
north strip, repeaters every 50 um, a south branch down the middle channel
and one leaf per slice, each group padded to the latest) put the top's
registers at 541 to 597 ps at SS on placement estimates, against 379 to 747
ps from the stock tree, and each slice's clock pin within 9 ps of the top's
mean. On global-route wires the spread grew to 587 to 668 ps and the slices
to -26 to +12 ps, from detours on the trunk and the wide gate trees of the
spill and fill bus stages.

Worst paths at global route::

    l1_in       -182.9  1443.7  6  l1_req_ready -> u_l1_port.u_request_gate.u_icg/ENA
    scheduler    -20.8  1457.0  8  sched_req_data[61] -> u_sched_in.head_alloc
    returns       +2.7  1429.8  7  u_slice7/clk -> u_lockstep.credit_return
    lanes_in     +12.4  1386.4  2  lane_wb_data[126] -> u_slice0/lane_wb_data[126]

The clock-gate enables fail by 100 to 230 ps: ``l1_req_ready`` and
``l1_rsp_valid`` reach their gates through 4 to 7 levels after a 455 ps
input budget, and ``u_engine.spill_pop`` through 9 to 10, while each gate's
own tree takes about 180 ps. That needs the same RTL change as the slice's
gates had: enables that do not wait for late inputs. ``spill_pop`` to slice 0
misses by 45 ps across about 700 um.

The detailed router ended its first pass with 64,100 markers (end-of-line
keep-outs, shorts and spacing on M2 and M4) and still had 46,672 half way
through the second, after 68 minutes, and was stopped. Signal pins peak at
about 1,200 per 10 x 10 um tile in the middle of the north strip. A trial at
density 0.30 lowered that peak to 866 but left the first pass at 20,745
markers against 21,727 on the same window, so density is not the main cause,
which is still open. No routed database, GDS or views of the top exist, and
no full sign-off run of the top was made; ``signoff run --early`` on the
global-routed database passed lock, placement, sdc, constrained and
exceptions.


top-r1
------

The top's floorplan with the views of the routed slice of run slice-r1
(90.72 x 240.3 um), in a clone of commit eda5884. It stopped in the pin
check::

    GRF-0807 the track of lane_opnd_data[1023] at 293.964 um lies under a supply strap

With the new width the slice pitch is 101.52 um, 47 strap pitches, and the
slice's easternmost lane pins (90.35 um from its west edge) fall under the
top's M5 VDD strap that continues the slice's pattern through the south
strip. The fix is to keep the slice's lane pins off the tracks that the
extended strap pattern covers (slice floorplan), which needs a new slice
layout, or to stop the top's M5 straps short of the lane pin columns.

slice-cts
---------

Clock-tree attempts on the slice (runs slice-trial-c4 and slice-c3's
databases), not landed as a result because the stage never finished. The four
bank clock gates were taken off the clock net before the tree, given one
BUFx12 per channel (the gate alone gave a 350 ps slew into about 100 fF of SRAM
pins at SS) and hung afterwards on the tree net nearest the target, which gave
the SRAMs an advance of 63.6 ps against a register mean of 381.7 ps at SS.
Register latency spread 321 to 439 ps. Timing repair after the tree stalled in
every run (first pass at 1,012 failing endpoints; with sizing and pin swaps
only it went from -188 to -101 ps and stopped after 280 iterations), so the
runs were stopped after 15 and 32 minutes.

===================  ===========  ===========
path                 placed       after tree
===================  ===========  ===========
R4 worst             -2.6 ps      -157 ps
R5 worst             +265 ps      +295 ps
lane_opnd_valid out  -1.2 ps      -39 ps
hold (SS)            +1.9 ps      -64 ps
===================  ===========  ===========

The causes are in the RTL, and each needs a change before the next tree:
clock-gate enables computed late in the cycle (``spill_pop`` through five
cells to the spill FIFO's row gates, -191 ps; the write buffer's entry gates
from ``wb_tag`` through 12 levels, -178 ps), because a gate's clock arrives
about 190 ps ahead of its registers; R4 at 19 to 21 levels, which also pays
for the SRAMs' early clock; the write-buffer row comparison into each
collector's wait mask (16 to 17 levels, -84 ps); and the lane port registers,
whose valid flop has a second load. Routing, GDS and hand-off views were never
reached.


top-r2
------

The top to GDS on the views of the routed slice of run slice-r1, with the RTL
of the freeze for the top (its synthesized netlist is unchanged by the later
slice changes) and the flow of commit b959ac7, with the finish stage of
commit 9ebba1d: M5 straps kept off the slices'
pin tracks (commit 077363d), a north strip of 160 rows, layer adjustments of
0.25 on M2 to M7 in the global route and in the placer's routability mode
(commit d8c16cd), and a bounded setup repair at global route. The detailed
router was capped at two passes (``ROUTE_ITERATIONS=1``), since each pass
takes 25 to 40 minutes here, so that the run reached GDS and sign-off. Commands: ``make
build/monza_grf/pnr/monza_grf.gds views-monza_grf
SLICE_DATABASE=build/slice-r1/7_final.odb`` at 7 to 12 threads, the slice
views taken from a copy of slice-r1's final database kept apart from the
slice's own build folder. Picture (routing
congestion of the final database): ``runs/images/monza_grf_7_final.png``.

.. image:: images/monza_grf_7_final.png
   :width: 480

================ ======= ======= ======== ============ ==========
stage            cells   util    WNS      TNS          hold
================ ======= ======= ======== ============ ==========
floorplan        24,723  74.0%   +28.3    0            -10.1
placed           32,627  74.3%   -9.8     -36          +2.1
tree, repaired   40,474  74.7%   -265.0   -274,263     -75.8
balanced         40,678  74.7%   -408.9   -301,099     -113.3
global route     41,094  74.7%   -818.3   -90,807      -73.9
final, extracted 41,094  74.7%   -548.0   -102,910     -59.6
================ ======= ======= ======== ============ ==========

The floorplan check that stopped run top-r1 passes: 4,288 lane and scan pin
tracks are kept free of M5 straps between each slice and the die edge, and
every supply shape stays connected. The die is 837.6 x 290.0 um.

The placer's routability mode did not help: with the slices blocking M1 to
M6, 64% of its tiles read as overflowed, and it reverted to its first
inflation (``GPL-0089 ... could not reach target``). Global routing needed
extra iterations to remove overflow (13.5 minutes) and ended without
overflow, but at 1,227,888 um of wire against 857,926 in run top-r0. The
congestion map shows the middle of the north strip, above slices 3 to 5,
saturated. The detours there are the cause of the worst paths, for example::

    returns  -548.0  u_slice6/clk -> u_lockstep.return_wdone[0]   (7 levels)
    worst    -303.8  u_issue.lost_write_warp[2] -> u_residency.g_outstanding[6].writes[5]
    worst    -296.4  u_engine.spill_pop -> u_spill_bus.g_stage[0].u_gate.u_icg/ENA
    requests -257.6  u_issue.req_eng_row[0] -> u_slice0/req_eng_row[0]
    l1_in    -188.7  l1_rsp_valid -> u_fill_bus.g_stage[3].u_gate.u_icg/ENA

The first is a 150 um net between two repair buffers whose global route is a
staircase of short M2 and M3 segments, about 750 ps at SS. The clock tree
was balanced to the slices' 380 ps insertion by padding the top's groups,
which put the top's registers at a mean of 830 ps at SS before routing and
834 ps (473 to 938 ps) on the extracted final database.

The finish stage first wrote a netlist in which each of the top's clock
buffers and its output net share a name (``clock_pad_1`` and 457 more),
which Yosys cannot read: the sign-off's netlist checks stopped with ``Cannot
add cell `\clock_pad_1' because a signal with the same name was already
created``, and the flow's own extraction misread those clock nets (registers
at 280 to 791 ps, WNS -621.6 ps, hold -200.8 ps). The finish stage now renames
such nets, and the figures here are from that final database.

The detailed router left 32,846 markers after its first pass and 8,357 after
the second (``GRF-0602 8357 routing violations left``): 3,323 end-of-line
keep-outs, 2,250 metal spacing, 1,114 shorts, 841 end-of-line spacing and 463
cut spacing, nearly all on M2 to M4. 8,307 of the 8,357 markers lie in the
north strip, 7,670 of them between x = 350 and 650 um; the south strip has
31. Against run top-r0 (64,100 after the first pass) the
adjustments and the taller strip together halved the first pass. The route stage now hands on its database
with its markers, as the slice's does.

Sign-off (``signoff run signoff/monza_grf.toml -j 10 --record``, 56 min):
**SIGNOFF FAIL**. Figures in ``runs/signoff.csv``.

============= ======================================================================
check         result
============= ======================================================================
slack         setup -548 ps at SS (1,834 endpoints), -368 ps at TT, -253 ps at FF;
              hold -74 ps at SS and -70 ps at FF on lane writeback inputs into
              the slices; removal -109 ps at SS on the reset synchronizer in
              shift mode; lane output setup -26 ps at SS on 171 ports
electrical    slew up to 1,133 ps on 575 pins at SS (limit 320)
clocks        port skew 77 ps at SS on 70 writeback tap registers (limit 45);
              clock-pin slew 219 ps at TT on 16 fill-bus flops (limit 60)
routing       7,910 violations of the LEF's rules, the router's markers
drc           1,909 markers in rules that stock blocks keep (M4.AUX.3 676, M4.S.2
              560, M4.S.1 462, V3.S.2 32, M5.S.2 22 and 11 more rules), on 488
              of the die's 2,436 windows; 649,560 in stock rules
lvs           430 shorts, VDD to VSS among them
ir            3.4% (VDD) and 6.7% (VSS) against 1.5%, in the south strip
structure     ten unread inputs, bits 17 to 8 of ``sched_req_data``, not listed
levels        the slice's own run (slice-r1) fails, and its RTL has changed since
power         pass, 740.1 mW at TT with the workload, each slice counted at the
              90.01 mW of its own run
others        lock, size, design, bench, coverage, mutants, gatesim, equiv, rtl,
              crossings, placement, grid, macros, parasitics, corners, sdc,
              constrained, exceptions: pass
============= ======================================================================

The IR drop sits where the floorplan's strap guards had taken most of the
south strip's M5 straps away (123 VDD and 195 VSS segments left of 379 each).
That floorplan is fixed (commit 18a66e1: only the 8 tracks that a strap
actually covers are guarded) but the top was not rerun with it. The unread
inputs are listed in the configuration now; ``structure`` was not rerun.

The own checks on this database: ``make flat-timing`` FLAT-TIMING FAIL (SS:
setup -692 ps over the whole block, slices 4 to 7 clocked 50 to 74 ps after
the top's registers; FF: hold -63 ps, offsets 41 to 59 ps; limit 30 ps),
``make level-report`` LEVEL-REPORT PASS (top registers 738 to 938 ps at SS,
mean 834.5; block 374,582 cells, 19.3% SLVT). ``make scan-flush-monza_grf``
SCAN-FLUSH FAIL (2,475 s in Icarus): every chain shifts, and the 32 slice
chains hold all 54,008 slice flops, but the top's four chains hold 6,412 of
its 6,577 scan flops (``chains hold 60420 flops, the netlist has 60585 scan
flops``). All 36 chains passed on the placed top of run top-r0, so a stage
after placement took 165 flops off their chains; which one was not found.

Fixes for the next run, from these reports: more routing capacity in the
middle of the north strip (spread R1, R2, the residency table and the engine
along the strip, or more rows there), a clock that reaches the slices earlier
instead of padding the top's registers late, and more router passes.


slice-r2
--------

The RTL changes that run slice-r1 called for (commits de99a02 and 836f5a9:
head data, mask and age of the write buffer held in a register per bank, and
the collector's complete, on-time and late flags registered a cycle ahead),
with the flow of commit f5b8ef7 (clock leaves at most 20 um across, hold
repaired at global route even where setup then fails), by ``make
finish-grf_slice views-grf_slice SLICE_ECO=0 THREADS=8 ROUTE_ITERATIONS=6``
in a clone of that commit. It was stopped in the global-route stage.

=================== ============ ============ ============= ==============
stage               WNS (ps)     TNS (ps)     hold (ps)     cells, util
=================== ============ ============ ============= ==============
synthesis                                                   36,514
global placement    -94.0        -40,477      -7.8          37,993, 54.8%
placed              -34.9        -179         -7.9          38,007, 54.8%
tree, repaired      -111.7       -16,328      -50.0         43,675, 58.2%
=================== ============ ============ ============= ==============

The estimates on the synthesized netlist had the head-data path at one or
two levels (+660 ps against +290 ps before) and the collector-to-tag path at
seven levels (+556 ps against +415 ps). After the tree R4 still fails by
112 ps, now on the arbitration (``g_collector[1].u_collector.pending[0]`` to
the SRAM address, 18 levels), as it did before the change at this stage
(run slice-r1, -109 ps); the head-data path only failed once routed.

Global routing needed 39 extra iterations and 30 minutes to remove its
overflow, against 70 s without overflow on slice-r1, and ended at 626,296 um
of wire (M3 at 69% of its tracks). The repair that follows it (``repair_design``
with incremental routes, which dropped the non-default rule of one clock net
after another with ``GRT-0273``) had not finished after 80 minutes, and the
run was stopped. The change added 2,673 synthesized cells (the per-bank data
copies and their 16-way successor selects), which took the slice from 53.0% to
54.8% at global placement and 58.2% after the tree; the floorplan check still
passes (within 2 points of 53%). Where the new registers were placed, and
which channel the extra wires crowd, was not examined before the stop. Not
run: detailed routing, finish, views, sign-off. The slice's
GDS, views and sign-off record stay those of run slice-r1, which the top is
built on.

Diagnosis, on this run's databases in scratch sessions of ``global_route
-congestion_iterations 0 -allow_congestion`` (a global route with no extra
iterations, 12 s), since the map at the end of the stage shows no overflow:

- The tree's database overflows on 4,952 gcells before any extra iteration,
  4,757 of them vertical, in the inner halves of both channels beside lanes
  1 and 2 (x = 25 to 40 um and 50 to 65 um) and between y = 40 and 130 um,
  the height of banks 0 and 1. The nets in them are the SRAM read data of
  banks 2 and 3 on their way to the collectors in the south band (each over
  about 240 gcells), the entries' 16-way successor selects and the copies.
- All four banks' copies (``u_wb_buffer.g_bank[*].first_data``, 512 flops)
  were placed with the entries' data between y = 40 and 150 um, median
  80 to 92 um, not beside their own banks. The window x = 25 to 40 um,
  y = 60 to 130 um holds 234 entry flops, 92 copy flops and 455 OA22 and
  OA222 cells of the selects.
- Overflow before extra iterations, M3 and M5 (gcells): 8,921 at global
  placement with the write buffer of the freeze (the RTL before commit
  de99a02, same flow), 12,052 with the copies. The copies cost about a third
  more. The same count at the placed stage (13,164) and after the tree
  (13,278) shows that the tree does not add to it.
- A lower placement density (0.42 in place of 0.467) left it at 11,678.
- With a layer adjustment of 0.15 on M3 and M5 (0.25 elsewhere) the tree's
  database routed without overflow in 76 s (13 extra iterations), and with
  0.10 in 57 s, against 30 minutes at 0.25.

Fix: 0.15 on M3 and M5 for the slice (commit 0f61607), run slice-r3. The
copies stay, since the head-data path was the slice's worst after routing.


slice-r3
--------

The slice of commit 0f61607 (RTL with the head registers, 0.15 on M3 and M5
in the global route) to GDS by ``ROUTE_ITERATIONS=3 make finish-grf_slice
views-grf_slice SLICE_ECO=0 THREADS=8``, from the floorplan on. The ECO stage
was not run. Picture (routing congestion of the final database):
``runs/images/grf_slice_r3_7_final.png``.

.. image:: images/grf_slice_r3_7_final.png
   :width: 180

=================== ============ ============ ============= ==============
stage               WNS (ps)     TNS (ps)     hold (ps)     cells, util
=================== ============ ============ ============= ==============
global placement    -94.0        -40,477      -7.8          37,993, 54.8%
placed              -34.9        -179         -7.9          38,007, 54.8%
tree, repaired      -111.7       -16,328      -50.0         43,675, 58.2%
global route        -507.3       -233,420     -40.9         46,431, 59.5%
final, extracted    -524.9       -272,510     -39.8         46,431, 59.5%
=================== ============ ============ ============= ==============

Global routing took 1 min 43 s (11 extra iterations) without overflow, and
the whole stage with its repairs 25 minutes. The detailed router left
28,682, 9,202, 7,942 and 659 markers after its four passes (``GRF-0602 659
routing violations left``): 258 metal spacing, 221 end-of-line keep-outs,
98 shorts, 44 end-of-line spacing and 25 cut spacing. Of the sign-off's 597
rule violations, 404 lie between y = 80 and 150 um, most in channel A
(x = 10 to 40 um), where the global route had been tightest.

Worst paths of the final database (SS, extracted)::

    group        slack  arrival levels  start -> end
    worst       -524.9   1764.8     25  u_wb_buffer.wb_valid -> g_collector[0].u_collector.at_head[2]
    R4          -255.6   1406.0     20  g_collector[1].u_collector.busy -> ...g_lane[0].u_sram.u_ram/addr_in[3]
    lanes_in    -188.6   1340.4      2  lane_wb_tag[1] -> u_wb_buffer.wb_tag[1]
    requests     -84.1   1295.0     10  req_src_bank[2] -> u_request.r3_waiting[1]
    lanes_out    -69.0    666.8      3  u_dispatch.lane_opnd_data[192] -> lane_opnd_data[192]
    R5          +107.7   1118.5      4  ...g_lane[1].u_sram.u_ram/clk -> u_spill_fifo.spill_data[56]

The head registers did what they were for: the head-data path no longer
appears, R5 gained 230 ps and hold improved by 12 ps. The slice is still
worse than run slice-r1 (-402 ps) because the path from a new writeback
(``wb_valid``) through the write-buffer lookup into the collectors' and the
request queue's at-head flags has 24 to 25 levels; it was -507 ps at global
route already and is the next RTL change. ``lane_wb_tag`` into ``wb_tag``
(-189 ps, slew 546 ps) is a port input that fans out across the channel.

Sign-off (``signoff run signoff/grf_slice.toml -j 8 --record``, 13 min):
**SIGNOFF OPEN** (not signed off), 21 checks pass (IR 0.37%, power 92.2 mW,
equivalence, gate simulation, coverage, mutants, crossings, placement, grid,
sdc, exceptions and the rest), 6 open with rows in ``signoff/pending``:

============= ======================================================================
check         result
============= ======================================================================
slack         setup -525 ps at SS (1,558 of 15,306 endpoints); hold -39.8 ps at FF
              (112 endpoints, shift paths and lane writeback inputs), -38.8 ps at
              SS; lane output setup -70 ps at SS on 3 ports
electrical    slew up to 546 ps against 320 on 67 pins at SS
clocks        clock-pin slew 232 ps at TT against 60 on 360 write-buffer entry flops
routing       597 violations of the LEF's rules
drc           6 markers in 2 rules beyond a stock block's (M4.S.1 4, V4.S.1-2-3 2)
lvs           59 shorts, one of them to VDD and one to VSS
============= ======================================================================

Not run: the ECO stage, a fifth router pass.


top-r3
------

The top of commit d802b4b (RTL with the early clock-gate enables, the
floorplan whose strap guards cover only the 8 tracks a strap really covers,
the north strip's units placed at a density of 0.25 and without the placer's
routability mode), by ``ROUTE_ITERATIONS=2 make build/monza_grf/pnr/monza_grf.gds
views-monza_grf SLICE_DATABASE=build/slice-r1/7_final.odb THREADS=6``, in a
clone beside the slice's run. It was placed, routed and repaired against
slice-r1's timing views, since slice-r3 was routed at the same time. Once
slice-r3 was done, the slice views were written again from its final
database (abstract and strap file identical to slice-r1's), and the top's GDS
and hand-off views were made again from the same routed top with
``make -o build/monza_grf/pnr/7_final.odb`` so that no stage reran. The
sign-off reads slice-r3's views and GDS. Picture (routing congestion):
``runs/images/monza_grf_r3_7_final.png``.

.. image:: images/monza_grf_r3_7_final.png
   :width: 480

================ ======= ======= ======== ============ ==========
stage            cells   util    WNS      TNS          hold
================ ======= ======= ======== ============ ==========
floorplan        27,282  74.1%   -703.2   -5,626       -10.1
placed           35,580  74.4%   -24.3    -24          +1.3
tree, repaired   43,459  74.8%   -116.2   -254,251     -70.1
balanced         43,515  74.8%   -331.1   -428,103     -113.6
global route     44,390  74.9%   -265.2   -177,909     -95.1
final, extracted 44,390  74.9%   -315.8   -270,689     -123.0
================ ======= ======= ======== ============ ==========

Spreading the units took them from the middle third of the north strip to
x = 290 to 700 um. Global routing then took 2 min (7 extra iterations) against
13.5 min, for 1,020,225 um of wire against 1,227,888, with no overflow. The
detailed router left 19,043, 4,047 and 2,639 markers after its three passes
(32,846 and 8,357 after two in run top-r2), and 2,963 at the end of the stage
(``GRF-0602``): 1,099 end-of-line keep-outs, 770 metal spacing, 273
end-of-line spacing, 244 cut spacing, 226 shorts. 2,858 of them lie in the
north strip and 2,248 between x = 350 and 650 um, so the middle is still the
tightest part.

Worst paths of the final database (SS, extracted, slice-r1's views)::

    returns   -315.8  u_slice7/clk -> u_sched_in.sched_req_ready   (8 levels)
    requests  -292.6  u_issue.req_src_row[16] -> u_slice0/req_src_row[16]
    l1_in     -152.7  l1_req_ready -> u_l1_port.l1_req_data[236]   (11 levels)
    lanes_in  -132.3  lane_wb_tag[34] -> g_tap[6].u_wb_tap.tap_tag[4]
    lanes_out -126.8  u_slice5/clk -> lane_opnd_data[1990]

The clock-gate enables behind late L1 and spill inputs no longer appear.
The slices, however, are clocked late: the branch to their clock pins has 12
buffers in a row (a repeater every 50 um from the centre to slice 0) and
reached them at 519 ps at SS, while the top's registers, balanced to their
own latest group, sit at 680 ps. With the slices' 349 ps of insertion the
slices' registers come about 190 ps after the top's. Flat timing of the
final databases (``make flat-timing`` with this top and slice-r3) reads the
offsets at 183 to 253 ps at SS and 130 to 181 ps at FF, which also explains
the hold misses on the lane writeback inputs into the slices and the lane
output setup misses. Run top-r2 hid most of this because its top registers
ended at 834 ps.

Sign-off (``signoff run signoff/monza_grf.toml -j 6 --record``, with
slice-r3's views): **SIGNOFF FAIL**. Figures in ``runs/signoff.csv``.

============= ======================================================================
check         result
============= ======================================================================
slack         setup -386 ps at SS (1,170 endpoints; slice 7's late flag into
              ``sched_req_ready``), -140 ps at TT, -13 ps at FF; lane output setup
              -271 ps at SS on 3,152 ports; hold -127 ps at SS and -141 ps at FF on
              lane writeback inputs into the slices; reset removal -116 ps in
              shift mode
electrical    slew up to 1,072 ps on 253 pins at SS (limit 320)
clocks        port skew 84 ps at SS on 48 writeback tap registers (limit 45);
              clock-pin slew 138 ps at TT on 53 fill-bus flops (limit 60)
routing       2,552 violations of the LEF's rules
drc           485 markers in 10 rules that stock blocks keep (M4.AUX.3 138, M4.S.2
              116, M4.S.1 114, V4.S.1-2-3 82, V5.S.1-2-3 18 and 5 more rules)
lvs           124 shorts, VDD to VSS among them
ir            VSS 2.7% against 1.5% in the rows along the slices' edges, VDD 1.7%
              over slice 6 (second run, with the slices' current)
structure     fails only because its pending row (the ten unread scheduler bits,
              now listed) had nothing left to hold; the row is removed
levels        the slice's own run (slice-r3) is open
power         pass, 756.6 mW at TT with the workload, each slice at the 92.24 mW
              of its own run (second run)
others        lock, size, design, bench, coverage, mutants, gatesim, equiv, rtl,
              crossings, placement, grid, macros, parasitics, corners, sdc,
              constrained, exceptions: pass
============= ======================================================================

The full run was made in the clone, where no run of the slice's own lay
under ``build/signoff``, so it counted the slices at no power (18.6 mW for
the whole block, the figure written to ``runs/signoff.csv``) and read IR
without their current (VSS 2.5%, VDD passing). With slice-r3's run copied to
``build/signoff/grf_slice``, ``signoff run signoff/monza_grf.toml --only
power,ir,levels`` counted each slice at 92.24 mW (756.6 mW in all) and read
VSS 2.7% and VDD 1.7% (over slice 6, 11.8 mV). The south strip's drop fell
from 6.7% with the floorplan of commit 18a66e1. The VSS worst sits in the
top row of the south strip (y = 5.94 um) and the first row of the north
strip (y = 246.24 um): the follow-pin rails on the slices' edges got vias to
the M5 straps only in the channels (154 against 1,138 on every other rail),
so the cells in those rows draw their current along the rail. The VDD drop
over the slices was not examined further.

Own checks: flat timing FLAT-TIMING FAIL (SS setup -525 ps, the slices'
worst; offsets above; FF hold -91.5 ps), level report LEVEL-REPORT PASS
(block 415,838 cells, SLVT 17.0%; top registers 611 to 802 ps at SS, mean
695), scan flush of the slice SCAN-FLUSH PASS (460 s) and of the whole block
SCAN-FLUSH PASS (all 36 chains, 60,585 flops, 2,827 s in Icarus).

The 165 scan flops that run top-r2's scan flush missed were never off their
chains. A walk of chains 32 to 35 through every stage's database and the
netlist of run top-r2 found all 6,577 of the top's scan flops. In the
check's zero-delay simulation, a flop whose clock passes more tree buffers
and balance pads than its chain neighbour's samples SI after the neighbour
has switched, so the chain reads short. From the balance stage on the
top's flops sit 16 to 27 buffers from the clock port. The check's cell
models now give every flop output 10 ps (commit 1083674), and with that it
passed on run top-r2's final databases (36 chains, 60,585 flops).


top-t4
------

A trial of the two fixes that run top-r3 called for, from the floorplan to
the clock balance stage (``make build/monza_grf/pnr/4_2_balance.odb
SLICE_DATABASE=build/slice-r3/7_final.odb THREADS=4`` with the flow of
commit 0036065), on slice-r3's views. Not routed.

- The slice branch of the top's clock has a repeater every 150 um instead of
  every 50, and where it still arrives later than the slices' insertion
  ahead of the top's latest group, the top's groups are padded to it.
- tapcell keeps one row clear along the slices' south and north edges.

Against run top-r3 at the same stage (SS, global-route parasitics):

==================== ================ ================
figure               top-r3           top-t4
==================== ================ ================
slice clock pins     485 to 546 ps    409 to 499 ps
top registers, mean  684 ps           818 ps
slice offset         +150 to +211 ps  -61 to +29 ps
WNS                  -331.1 ps        -215.0 ps
TNS                  -428,103 ps      -116,505 ps
hold                 -113.6 ps        -105.3 ps
clock pads           147              399
==================== ================ ================

Four slices stay outside the 30 ps limit at SS (slices 0 to 3, -26 to -61
ps), because the branch with long segments arrives 90 ps later at slices 4
and 5 than at slice 0; at FF the offsets are -25 to +53 ps. In the trial
floorplan the follow-pin rails next to the first rows beside the slices
carry 1,138 (south) and 1,162 (north) vias to the M5 straps, where the
edge rails of run top-r3 had 154. Its IR drop was not measured.

