Integration notes
=================

Monza-GRF is handed over as one hard block, ``monza_grf``, 837.576 x
289.980 um, with eight copies of the hardened slice ``grf_slice`` (90.720 x
240.300 um) in one row along its south edge. It is placed once per GPU
sub-core. The behaviour at the ports is in the interface specification.
Neither level is signed off. Both come from run rel7, one build folder:
the slice reads SIGNOFF FAIL on one net's slew, with setup open (-60.0 ps
at SS), and the top reads SIGNOFF FAIL on its record alone, since renewed,
with setup (-166.9 ps at SS), hold (-14.7 ps at FF), clock-pin slew on two
flops and slew at wire buffers open (see the run records). Routing, DRC,
LVS and IR pass at both levels. Every figure below is that of those routed
databases, not of a signed-off block.


Hand-off views
--------------

``make handoff`` writes every view of both levels from their final databases,
the slice first, into one folder per level. ``make signoff`` runs it after
the top is built. Each Liberty view is written in an OpenROAD session of its
own, with one corner loaded, from the functional constraints without a
driving cell.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - view
     - file in ``build/handoff/grf_slice/`` and ``build/handoff/monza_grf/``
     - notes
   * - GDS
     - ``LEVEL.gds``
     - the top's contains the slice's GDS in every slice
   * - LEF abstract
     - ``LEVEL.lef``
     - pins and obstructions of the final layout, supply pins included
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - functional mode, the level's clock insertion in the clock pin's
       clock tree path, VDD and VSS as supply pins
   * - netlist
     - ``LEVEL.v``, ``LEVEL_power.v``
     - the second with supply connections
   * - SPEF
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - one extraction under three names, since the kit has one set of
       extraction rules
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the committed constraints of each mode
   * - scan order
     - ``LEVEL_scan_chains.rpt``
     - every chain's flops from scan input to scan output
   * - record
     - ``manifest.txt``
     - commit of the checkout, clock insertion of each view, checksums

Both levels' views were written by ``make handoff`` at commit a832828 from
the final databases of run rel7, the current RTL. The top was placed and
timed on the slice's tree-stage views, while its hand-off views take the
routed slice's.
The top's Liberty takes the slice from the slice's hand-off Liberty, so it
describes the whole block, slices included. Its LEF blocks M1 to M6 over
every slice, since it is written from the slices' abstracts. The top's
layout passes routing, DRC and LVS (run rel7), but its timing and slew
misses stand, so its GDS is not fit for tape-out and its views serve
floorplanning and timing budgets only.

Caveats:

* Paths through an SRAM rest on its typical-only Liberty at every corner, and
  paths through a slice in the top's views rest on the slice's Liberty. Such
  figures are estimates.
* ``write_timing_model`` sets the block's derates aside, so the views carry
  no OCV. Integration applies its own derates to them.
* Each clock-to-output arc is the latest path. A hold check at the block's
  outputs with these views is optimistic. The block's own sign-off holds
  every output with a minimum output delay of 0.
* ``scan_en`` and ``scan_mode`` are constant in both modes, so the Liberty
  gives them no arcs. The shift mode is timed by the block's own sign-off.
* Both SDC files source the sign-off tool's ``sdc.tcl`` for
  ``at_mean_arrival``, which sets each port delay from the register nearest
  the mean clock arrival. Outside that tool the procedure must be provided or
  the delays set against the clock alone.

``make handoff-load`` reads the views as a user would and fails on any view
that does not read, link or time. The slice's LEF and Liberty are read under
the top's hand-off netlist with its SPEF, and the block's under a chip-side
wrapper (``tests/cases/handoff/monza_grf_wrapper.v``) with two registers on
the scheduler channel. Each Liberty corner is read, its pins are compared
with the LEF, and a path through the block must arrive later at SS than at TT
and at TT than at FF. Result on the views of rel7:

.. list-table::
   :header-rows: 1

   * - loaded
     - pins, LEF and Liberty
     - path through the view
     - SS / TT / FF (ps)
   * - slice under the top's netlist
     - 891 signal pins, equal
     - ``u_slice0/lane_opnd_data[0]``
     - 1,042.6 / 777.3 / 625.1
   * - block under the wrapper
     - 4,935 signal pins, equal
     - ``u_grf/sched_req_ready``
     - 911.3 / 671.8 / 534.9

Not checked: the GDS against the LEF, the netlists against the GDS (the
sign-off's LVS covers the top), placement of the block's LEF in a chip
floorplan, reading the views in any tool but OpenROAD, and the SDC outside
the sign-off tool.


Clock
-----

One clock, ``clk``, on the north edge (M5): 909 ps in ``func``, 5 ns in
``shift``. The block's insertion delay is the clock tree path of its
Liberty, from ``clk`` to every register, slice registers included, without
derates:

.. list-table::
   :header-rows: 1

   * - corner
     - block, rising edge (ps), rel7
     - slice alone, rising edge (ps), rel7
   * - SS
     - 699.2 to 825.3
     - 304.7 to 378.5
   * - TT
     - 529.7 to 644.4
     - 233.1 to 303.7
   * - FF
     - 432.5 to 540.2
     - 192.3 to 261.3

The top gives each slice its clock early, by about the slice's own
insertion, so that slice and top registers see the edge together. In rel7
the top's clock was balanced against the slice's tree-stage views, whose
registers are reached at 305.2 ps (SS), while the routed slice's are
reached at 394.1 ps. At SS with derates (``make level-report`` and ``make
flat-timing``) the top's 6,902 registers see the edge at 713.6 to 779.8 ps
(mean 753.4), and the slices' registers land 38.9 to 46.3 ps after the
top's mean. At FF the top's registers average 464.0 ps and the slices'
land 35.8 to 41.3 ps after them. Both miss the limit of 30 ps (rel5: -15.5
to +14.1 ps). The next top run should take its slice views from the routed
slice.


Reset
-----

``rst_n`` (north edge) is active low, asserted asynchronously into the reset
synchronizer and released synchronously. It must be low across at least two
rising edges of ``clk``. The block leaves reset when ``sched_req_ready``
first rises, in the sixth cycle after the first rising edge at which
``rst_n`` is high. In ``func`` its wire to the synchronizer is bounded to
455 ps. In ``shift``, with ``scan_mode`` high, it is a synchronous input.

The L1 partition must be reset with the block. From the first rising edge at
which ``rst_n`` is low until ``sched_req_ready`` rises again it accepts no
request, sends no response and discards every request and response that is
outstanding. The block can still present a request in the first four edges
of that window. Responses carry no identifier, so a stale beat would be taken
as fill data. The lanes must be reset or drained with the block.


Ports and budgets
-----------------

Port delays count from the mean clock arrival of the block's registers at
each corner. Each port has one buffer inside the block.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge, layer
     - ``func`` delay, in and out (ps)
   * - lanes
     - ``lane_opnd_*``, ``lane_wb_*``
     - south, M5, under each slice's own lane pins
     - 590
   * - scheduler
     - ``sched_*``
     - north, M5, middle
     - 360
   * - L1 partition
     - ``l1_*``
     - east, M4
     - 455
   * - test
     - ``scan_*``
     - north, M5, middle
     - 455
   * - clock and reset
     - ``clk``, ``rst_n``
     - north, M5, middle
     - ``rst_n`` at most 455 to the synchronizer

In ``shift`` every port has half the 5 ns period. Every minimum delay is 0.
Run rel7 misses at the ports: hold by up to 14.7 ps at FF on lane
writeback data fed through to the slices, and setup on the lane writeback
valid inputs fed through to the slices behind hold cells (-58.9 ps at SS in
the flow's final report) and on ``l1_req_ready`` into the request data
(-104.3 ps). Port skew passes (11.8 ps against 45.5, on the slice's
tree-stage views), and the lane outputs meet setup (+71.3 ps at SS in the
flow's final report).


Scan
----

``scan_en`` high shifts every chain and opens every clock gate. ``scan_mode``
high takes ``rst_n`` around the reset synchronizer, whose two flops stay out
of the chains. There are 36 chains from ``scan_in[k]`` to ``scan_out[k]``:
chains 4s to 4s+3 run through slice s, 1,950 or 1,951 flops each, and
chains 32 to 35 through the top, 1,725 flops each (run rel7). The flops of
each chain are stitched by location and listed in order in
``LEVEL_scan_chains.rpt``. Every chain was flushed in simulation on the
final netlists of run rel7 (``make scan-flush-grf_slice`` and ``make
scan-flush-monza_grf``, all 36 chains, the slice's netlist in every
slice, 65 minutes together).


Power
-----

The supply pins are ``VDD`` and ``VSS``, on M9 straps at the top and on M6
straps in the slice's LEF. Each rail's bumps stand on M9 on a square grid of
a third of the slice pitch (33.84 um), VSS offset by half a pitch both ways,
so that every slice sees the same bumps. The 2% static IR drop per rail
is shared between the levels: 0.5% for the slice and 1.5% for the top. The
sign-off of run rel7 measured 0.26% on the worst rail in the slice and
0.80% on the worst rail over the whole block, with each slice at its own
run's power.


Layers
------

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - clock
     - power
     - pins
   * - ``grf_slice``
     - M2 to M6
     - M4 to M6
     - M1 rails, M5 and M6 straps
     - M5
   * - ``monza_grf``
     - M2 to M7
     - M4 to M7
     - M5 to M7 straps, M8 and M9
     - M5 (north, south), M4 (east)


Rules for the neighbours
------------------------

Scheduler:

* A tag used by an ISSUE with a destination is held until its writeback. It
  may be used again by a packet accepted two cycles after the writeback.
* After a REPLAY, every later ISSUE of the warp is replayed until the
  scheduler sends the first replayed instruction again with the restart bit
  set. It should send it after the warp's FILL_DONE.
* Error events (TAG_BUSY, ILLEGAL, WB_FREE_TAG, WB_MISMATCH, SLICE_MISMATCH,
  OVERFLOW) report a fault outside or inside the block; the packet or
  writeback concerned has been dropped.

Lanes:

* The eight copies of ``lane_wb_valid`` and ``lane_wb_tag`` must be equal in
  every cycle. A difference is reported as WB_MISMATCH.
* A writeback is presented at the earliest two cycles after its ISSUE passed
  R2 (three cycles after acceptance unless R1 held the packet), once per
  ISSUE with a destination. An ISSUE with only a destination shows no sign
  of its own when it passes R2. R2 takes packets in order, so it has passed
  once a read accepted after it has sent its operands, or once a packet
  accepted after it has had its event.
* R2 holds ISSUEs with a destination while 16 writes are in flight, counted
  from R2 until the write is in the array. The block keeps 0.8 instructions
  a cycle, for instructions whose three sources and destination lie in four
  different banks, chosen at random for each instruction, while a result
  comes back at most six cycles after its operands leave (plan, Budgets).

L1 partition:

* Requests are served in order, and read responses return in request order.
