Every level on the current RTL, with the partitions' trees built first
=====================================================================

The earlier bank runs had synthesized the bank RTL of the first integration,
before its miss-flag fix and replay-select change, and the TLB with 32
first-level entries. Trial synthesis in the flow then gave the TLB 22,285
cells at 32 entries and 18,554 at 24, so the entry count was set to 24, the
nearest to the estimate of 19,000. We rebuilt the whole hierarchy in a tree of
its own (``make BUILD_ROOT=<folder> ...``, 4 threads for each
partition side by side, then 8 for the top):

.. code-block:: text

   make BUILD_ROOT=<folder> NUM_CORES=4 synth-ccc_bank floorplan-ccc_bank place-ccc_bank cts-ccc_bank abstract-ccc_bank
   make BUILD_ROOT=<folder> NUM_CORES=4 synth-ccc_tlb floorplan-ccc_tlb place-ccc_tlb cts-ccc_tlb abstract-ccc_tlb
   make BUILD_ROOT=<folder> NUM_CORES=8 synth-ccc_top floorplan-ccc_top place-ccc_top

The TLB was first built on the 88.128 um tile of the 32-entry trial (placed
setup +113.5 ps, +67.6 ps after the tree) and then again on the 76.032 um
tile that 24 entries allow, which is the one given above and the one the top
reads. The partitions' chains were stitched by clock branch (see the scan order
record), and the scan_en setup exception of the flow SDC was in place.
Placed and clock-tree timing, read by ``flow/lib/report_timing.tcl``:

.. code-block:: text

   ccc_bank 3_place  cells 21437 (flops 4883, buffers 1964), cell area 3371.2 um2, macro area 3992.1 um2
                     slow setup: wns 7.5 ps, tns 0.0 ps      fast hold: wns -9.5 ps (ideal clocks)
   ccc_bank 4_cts    cells 26367 (flops 4883, buffers 6693), cell area 3901.3 um2
                     slow setup: wns -1.5 ps, tns -1.5 ps    fast hold: wns 14.7 ps
   ccc_tlb  3_place  cells 18287 (flops 3594, buffers 1192), cell area 2959.8 um2, macro area 1444.6 um2
                     slow setup: wns 93.8 ps, tns 0.0 ps     fast hold: wns -12.8 ps (ideal clocks)
   ccc_tlb  4_cts    cells 22408 (flops 3594, buffers 5026), cell area 3452.3 um2
                     slow setup: wns 52.4 ps, tns 0.0 ps     fast hold: wns 14.4 ps

Synthesis counted 21,513 cells in the bank and 18,554 in the TLB, each with
its SRAMs. The floorplan check passes on both placed partitions (22 and 19
items): 54.2% and 52.9% of the free core after placement from a 48% start, and
44.5% in the band between the bank's data SRAMs. After the tree, SLVT cells are 18.5% of the bank's cells and 9.9%
of the TLB's (a count of the ``_SL`` masters in ``4_cts.odb``, taps and fill
left out), against the limit of 32%.

Most of the cells that the tree step adds are hold buffers, 4,729 in the bank
and 3,834 in the TLB. The SRAMs' 50 ps hold at every pin is the main cause,
and the clock advance of the SRAMs that the plan gives has not been built yet.

The top was then placed on those views (8 threads, 35 minutes). Its first
attempt, on the 336.96 um die with the 88 um TLB, missed by 71 ps on one path
family: bank 0's write-back address across the spine, through the west lane
merge into the fill head's compare, the arbiter and the credit count.

.. code-block:: text

   ccc_top 3_place (before)  cells 53191 (flops 10030, buffers 4359), cell area 7624.2 um2
                             slow setup: wns -71.0 ps, tns -2937.3 ps, 40 endpoints
   u_bank0/wb_addr[31] 315.6 -> u_wb_merge -> u_write_back_queue -> u_arbiter -> credits[4]/D 947.3 (required 876.3)

The memory engine now registers the write-back address at its first beat
(the lane holds it to the last) and holds the fill head while that
write-back is in flight, so the compare reads a flop. With that change and
the 76 um TLB on the 324.864 um die:

.. code-block:: text

   ccc_top 3_place (after)   cells 53198 (flops 10065, buffers 4258), cell area 7616.9 um2, macro area 57330.9 um2
                             slow setup: wns -14.8 ps, tns -436.6 ps
                             fast hold: wns -4.5 ps (ideal clocks)
   u_bank1/rsp_data[16] 356.4 -> return crossbar, port 0 arbiter -> g_bank[2].u_buffer/entry[1][2]/D 905.2 (required 890.4)

.. list-table::
   :header-rows: 1

   * - Top, placed
     - Before
     - After
   * - Setup WNS, slow (ps)
     - -71.0
     - -14.8
   * - Setup TNS, slow (ps)
     - -2,937.3
     - -436.6
   * - Cells
     - 53,191
     - 53,198

The top's clocks are ideal at placement while the partitions' views carry
their own insertion delay of about 250 ps, so paths out of a partition, like
the worst one above, read pessimistic by about that much and paths into one
optimistic. The figure must be confirmed after the top's clock tree. The
floorplan check passes on the placed top (23 items: outline 1.30:1, channels,
pin sides, partitions facing the spine, chains 20 to 23 and the partitions'
chains 0 to 19, grid to M9).

What was not run: the top's clock tree, routing of any level, and the
partitions' `--early` and floorplan checks on the top's own database beyond
the above.
