First synthesis of each level
=============================

Each level was synthesized once its RTL landed, at the slow corner with LVT,
RVT and SLVT cells (LVT first), no adder map, ``SYNTH_ARGS = -noabc`` and the
hierarchy kept (``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``).
The counts are Yosys's, before scan and placement, and include the SRAMs
(20 in a bank, 4 in the TLB) and, at the top, the five partitions as black
boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Estimate
     - Flops
     - Cell area without SRAMs (um2)
   * - ``ccc_bank``
     - 21,962
     - 21,000
     - 4,864
     - 3,047
   * - ``ccc_tlb`` (32 first-level entries)
     - 22,285
     - 19,000
     - 3,919
     - 3,232
   * - ``ccc_top``, own logic
     - 52,401
     - 13,000
     - 10,030
     - 6,796

The bank is within 5% of its estimate, and the bank RTL that followed gave
21,513 cells (4,883 flops, 3,005 um2 without SRAMs). After the trial
synthesis the TLB went to 24 first-level entries and 18,554 cells (see the
TLB outline record), and the top's own logic of the same RTL gave 52,516. The TLB is 17% over, and its first
level alone has 16,716 cells, which is what sets the TLB tile (see the TLB
outline record). The top's own logic is four times its estimate. Its largest
parts are:

.. code-block:: text

   ccc_return_buffer (with its four 128-bit fill lanes of 2,319 cells each)   8,291
   ccc_front_end, each of four                                                3,230
   ccc_wb_queue                                                               3,893
   ccc_surface_match_table                                                    3,439
   ccc_surface_control_table                                                  1,339
   ccc_miss_address, each of four                                             about 1,240
   ccc_fill_queue                                                             1,276
   ccc_crossbar                                                               1,275

This was reported for RTL work. The top has room for it: its own area,
6,796 um2 before scan, fills about 29% of the 25,800 um2 that the partitions
leave free, once scan is added.
