Memory map: 256x128 against 256x32
==================================

The memory release used by this block withdraws ``fakeram_256x128``. Each
bank of a slice was one such macro. Every bank is split by width into four
``fakeram7_256x32``, one for each lane of the slice, all on the same address.
The read stays one cycle, because every fakeram shape has the same Liberty
timing (typical view only), so the six-cycle read latency of the interface
specification is unchanged.

.. list-table::
   :header-rows: 1

   * - quantity
     - old plan
     - this release
   * - macro
     - ``fakeram_256x128``
     - ``fakeram7_256x32``
   * - words x bits
     - 256 x 128
     - 256 x 32
   * - outline (um)
     - 16.72 x 84.0
     - 8.36 x 42.0
   * - macros per bank
     - 1
     - 4 (one per lane)
   * - macros per slice
     - 4
     - 16
   * - macros in the block
     - 32
     - 128
   * - bits per bank
     - 32,768
     - 32,768
   * - bits per slice
     - 131,072 (16 KB)
     - 131,072 (16 KB)
   * - bits in the block
     - 1,048,576 (128 KB)
     - 1,048,576 (128 KB)
   * - macro area per slice (um2)
     - 5,618
     - 5,618

Addressing is the same in both. A bank row is 128 bits, the 32-bit word of
each of the slice's four lanes. In the new shape lane i of the slice lives in
the macro of column i, so a row address goes to all four macros of a bank and
each lane's write mask bit drives only its own macro's write enable. The old
macro had one write enable for all 128 bits, so the split also gives each lane
its own write enable without a read-modify-write.

The split costs four times the macro count and clock pins, 672 SRAM data and
control inputs per slice instead of 552 (the address and controls repeat in
every macro), and more macro power in the IR budget, which counts each macro's
Liberty power plus 1.5 mW for its 32 bits at full read rate. A depth split
(for example 128x128 or 64x128) was rejected because it adds a read-data select
after the macro in R5, which already carries the SRAM access, its wire and the
crossbar.

The set-up script builds the run-time platform without any view of
``fakeram_256x128``, and the flow's load step stops with a fixed message on any
netlist, DEF or database that names it.
