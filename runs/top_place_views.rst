Top placement on views of placed partitions
===========================================

The first placement of ``ccc_top`` read the partitions' LEF and Liberty
written from their placed databases, before their clock trees. It placed
52,965 cells (10,030 scan flops) around the five partitions in 36 minutes on 8
threads, and the scan stitcher built the top's own chains:

.. code-block:: text

   [INFO FLW-0935] chain 20 on clk: 3311 flops
   [INFO FLW-0935] chain 21 on clk: 3312 flops
   [INFO FLW-0935] chain 22 on clk: 3312 flops
   [INFO FLW-0935] chain 23 on reg_clk: 95 flops
   cells 52965 (flops 10030, buffers 4134), cell area 7593.6 um2, macro area 58585.0 um2
   slow setup: wns -232.4 ps, tns -32983.2 ps
   fast hold: wns -3.5 ps, tns -61.4 ps

The functional paths are met. The worst register-to-register path has 5.2 ps
(``u_return_crossbar/g_bank[1].u_buffer/in_ready`` through the port 3 arbiter
into ``g_front_end[3].u_front_end/p2_request``), paths into the partitions
have 68.5 ps (``u_bank3/req_data[44]``) and the memory outputs 131.8 ps. All
that fails starts at ``scan_en``:

.. code-block:: text

   u_reg_port/csr_rdata[7]$_SDFFE_PN0P_/SE    669921.3  670153.8  -232.4 (VIOLATED)
   u_mem_engine/u_return_buffer/g_line[10].stored[23]$_DFF_P_/SE   859.8  916.6  -56.7 (VIOLATED)

The first is an artefact of the flow SDC. ``scan_en`` is given on ``clk``,
and the timer checks it at the ``reg_clk`` flops against the nearest pair of
edges of the two clocks, 232 ps apart. In sign-off the functional mode holds
``scan_en`` at 0 and the shift mode runs both clocks at 10 ns. The second is
``scan_en`` with a 100 ps input budget fanning out to 10,000 flops across the
die. Both were passed to the constraints work: the flow SDC needs a bound for
``scan_en`` into the ``reg_clk`` flops, and a looser budget or a pipelined
enable for the rest.

The views also showed why a partition is abstracted only after its tree. On
the placed bank the clock pin carries the whole unbuffered clock net:

.. code-block:: text

   pin("clk") {
     capacitance : 2308.5742;
     timing_type : max_clock_tree_path;
       values("671.51337");

So the top saw 2.3 pF at each bank's clock pin, and its reports put the
bank's outputs at -301.4 ps after the clock edge (``u_bank0/wb_addr[31]``),
which no real launch does. The
views are now written from each partition's database after clock tree
synthesis (``make cts-LEVEL abstract-LEVEL``), and the top is placed again on
them.
