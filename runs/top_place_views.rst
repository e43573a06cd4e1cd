Top placement on the partitions' views
======================================

Views of the placed partitions
------------------------------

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
which no real launch does. The views are now written from each partition's
database after clock tree synthesis (``make cts-LEVEL abstract-LEVEL``), and
the top was placed again on them. A bank's clock pin is then 13.9 fF, with a clock tree path of 214 to
337 ps at the slow corner.

Placement on the views after the partitions' trees
--------------------------------------------------

.. code-block:: text

   cells 53167 (flops 10030, buffers 4336), cell area 7623.2 um2, macro area 58585.0 um2
   slow setup: wns -239.9 ps, tns -183875.8 ps
   fast hold: wns -3.6 ps, tns -65.7 ps

Of the 2,733 failing endpoints about 2,100 are scan enables of the top's
flops (``u_mem_engine/u_return_buffer`` alone has 1,107) and of the banks
(``u_bank1/scan_en`` at -58.1 ps), for the reasons above. The rest start at a
partition output and cross logic in the top before the first register:

.. code-block:: text

   u_bank0/wb_addr[31] (ccc_bank) 330.7 ps, u_wb_merge, u_write_back_queue
     -> u_mem_engine/u_write_back_queue/lane_ready[2]/D      -167.3 ps
   u_bank1/rsp_data[17] (ccc_bank) 340.7 ps, u_return_crossbar arbiter, front end
     -> g_front_end[3].u_front_end/p2_request[35]/D          -161.3 ps
   g_front_end[2].u_front_end/p2_error, u_crossbar arbiter and select
     -> u_bank3/req_data[28]                                   31.2 ps

The partitions' SDC gives the top 470 ps of each cycle for a port, on the
plan's rule that every partition port meets a register in the top. Here the
top side takes about 730 ps after ``wb_addr`` and 700 ps after ``rsp_data``,
and 640 ps before ``req_data``, because the write-back merge, the return
crossbar's arbiter and the crossbar's arbiter and select sit between the
partition pin and the top's register. These three were reported for RTL work.
The views' arcs also hold the partitions' own insertion delay while the top's
clocks are still ideal, so paths out of a partition read about 250 ps too
pessimistic and paths into one as much too optimistic until the top's tree is
balanced to the partitions. These paths are judged again after the top's
tree.

Current RTL on the 324.864 um die
---------------------------------

With the 24-entry TLB on its 76.032 um tile, the top went back to 324.864 x
250.56 um. The flow SDC no longer times setup from ``scan_en`` while the flow
leaves it free, and the top's RTL had moved on (52,516 cells of its own at
synthesis). The banks' views were those of the bank runs before (the same
ports, clock tree path 214 to 337 ps), the TLB's those of its 76 um tile.

.. code-block:: text

   [INFO FLW-0935] chain 20 on clk: 3323 flops
   [INFO FLW-0935] chain 23 on reg_clk: 95 flops
   [INFO RSZ-0094] Found 465 endpoints with setup violations.
   cells 53219 (flops 10065, buffers 4280), cell area 7619.3 um2, macro area 57330.9 um2
   slow setup: wns 0.3 ps, tns 0.0 ps
   fast hold: wns -4.5 ps, tns -56.1 ps

The worst paths now start at a partition output, ``u_bank1`` through the
return crossbar into ``g_front_end[3].u_front_end/p2_bank[1]`` (0.3 ps) and
``u_bank3`` into ``u_return_crossbar/g_bank[3].u_buffer/entry`` (0.6 ps),
and the worst into a partition is ``u_bank3/req_data[4]`` (42.9 ps). These
still carry the views' insertion delay against the top's ideal clocks, so
they are judged again once the top has its tree.
