Rebuild from an empty build folder (runs 64 to 68)
==================================================

This machine started with an empty build folder, so every level was built again from the committed files with
``make signoff-build``, which runs the bank and the TLB side by side (4 threads each) and starts the top (8
threads) on their clock-tree views. The partitions' runs repeat runs 54 and 55 to the picosecond, because the
flow is pinned to the same thread counts.

Two changes went into the top before its synthesis was rerun. Neither touches a partition.

- The MMU port now ties the walk slot's upper two bits itself (``rtl/top/ccc_mmu_port.sv``). Before, the top
  tied them at the port's input, so synthesis, which keeps the port as a module, left four registers
  (``mmu_req_data[39:38]`` and ``spare_data[39:38]``) fed from a constant across the module's edge. Sign-off's
  ``rtl`` check, which reads the RTL flat, reduced them to constants and then found the netlist's registers
  different in cycle 0. Without the registers the check passes (``signoff run signoff/ccc_top.toml -D
  variant=base -D stage=3_place --only rtl``, 90 s), so the pending row that called this a fault of the check
  is gone. The bench passes all 12 runs on the changed RTL.
- The top's ECO stage repairs setup and hold to 15 ps instead of 5 ps (``ECO_SETUP_MARGIN`` and
  ``ECO_HOLD_MARGIN`` in ``flow/ccc_top/config.mk``). Flat timing of run 62 read setup 12 ps and hold 8 ps worse
  than the top's own sign-off on the partitions' views, on paths that cross a partition's edge.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Flow
     - Sign-off
     - Setup at SS
     - Hold at FF
   * - ``ccc_bank``
     - 64
     - 18:40 to 20:08, 4 threads (detailed route 70.7 minutes)
     - **SIGNOFF PASS**, 27 minutes at 3 threads
     - +0.2 ps
     - +11.4 ps
   * - ``ccc_tlb``, delivered from its ECO stage
     - 65
     - 18:40 to about 21:45, 4 threads (detailed route 100.3 minutes, ECO stage 70 minutes)
     - **SIGNOFF PASS**, 15 minutes at 4 threads
     - +50.6 ps
     - +8.4 ps

``signoff run --record`` wrote the same figures to runs/signoff.csv as the runs before, so that file has no change.

The bank's ECO revision (run 68, ``make synth-rev-ccc_bank eco-rev-ccc_bank``, 4 threads, 77 minutes) repeated
run 63 as well, with -62.9 ps at SS on the flow's final report. Its analysis is in runs/bank_eco_stage.rst.

Top
---

Run 66 was the first start of the top, on the RTL before the MMU port change. It was stopped in its detailed
route when the ``rtl`` result came in, and it has no figures.

Run 67 started from synthesis at 19:34. Its detailed route was killed by the kernel after 17 minutes, at 17.6 GB,
while the bank's ECO stage (11.5 GB), the TLB's ECO stage (10 GB) and the bank's sign-off ran beside it on the
machine's 47 GB::

   Out of memory: Killed process 23216 (openroad.bin) total-vm:17783220kB, anon-rss:17077156kB

The detailed route was then started again from the saved global route (``5_1_grt.odb``), with the two ECO
stages marked as the kernel's first choice to stop. In the build alone, the bank's router ends before the top's begins,
and the top's (22.4 GB at its peak) runs beside the TLB's (18.1 GB) and then the TLB's ECO stage (about 10 GB),
which fits. A bank ECO stage or a sign-off run beside them does not.

.. list-table:: The top's stages in run 67, 8 threads
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis and floorplan
     - 2.3
   * - Placement
     - 16.8
   * - Clock tree
     - 4.4
   * - MMU nets alone, then global route
     - about 14
   * - Detailed route (second start, peak 22.4 GB)
     - 107.6, 103 violations left, all on MMU nets
   * - Finish
     - about 5
   * - ECO stage
     - 104, of which about 90 detailed routing (9 passes)

The detailed route left 103 violations, all of them on MMU nets (70 on ``mmu_req_data``, 33 on ``mmu_rsp_data``,
86 shorts and 17 cut-spacing faults, most against the TLB's M6 obstruction), the same class as run 61's 126.

ECO stage
---------

The ECO stage moved 53 MMU pins onto their trunks' tracks and rerouted 59 MMU nets, split 2 clock leaves, and
repaired slew (81 cells resized, 12 buffers). With the new 15 ps margins, setup repair swapped 2 cells to a
faster threshold for 9 endpoints (worst +17.6 ps after it), and hold repair found 2,886 endpoints under 15 ps and
inserted 2,946 hold buffers, most of them at scan inputs::

   [INFO RSZ-0046] Found 2886 endpoints with hold violations.
       final |       0 |    2946 |            0 |    +0.3% |  15.000 |   0.000 | u_mem_engine/u_return_buffer/g_line[6].stored[226]$_DFF_P_/SI
   [INFO FLW-0970] 114254 cells changed, 10096 nets on them, 111 kept nets split over a pin

Run 62 had inserted 17 hold buffers at 5 ps. The margin was meant for the 41 partition-edge endpoints that flat
timing found, and applied to every path it costs about 10,000 rerouted nets: the router's first pass ended with
17,101 violations, against 3,078 in run 62. The next fix is a margin on the partition-edge paths alone.

The router's passes ended with 17,101, 1,946, 1,598, 55, 22, 22, 3, 3 and 0 violations. The first three passes
over the whole top took 10 to 26 minutes each, and the stage ended 104 minutes after it started, with its report
and GDS. The flow's final report on the ECO database reads setup +19.4 ps (worst over the corners, TNS 0) and hold
+9.4 ps at FF, from ``rop0_req_data[13]`` into ``g_front_end[0].u_front_end/matched[5]``.

Before the ECO stage, the flow's final report on run 67's routed database read setup +1.7 ps (the worst over the
corners) and hold -5.2 ps at FF, from ``rop3_req_data[54]`` into ``g_front_end[3].u_front_end/matched[38]``,
which the ECO stage's hold repair covers.

Not run
-------

- The top's sign-off and ``make flat-timing`` on run 67's ECO database. They would have ended about 7 h 10 min
  into the session, past the time by which it had to land. The top's latest sign-off figures remain those of run
  62, on the RTL before the MMU port change.
- ECO b on the routed top, and the sign-off of the bank's ECO revision.

Rebuild in stages (run 88)
==========================

``make signoff`` now runs in stages, each with a stamp and a key file over the content of its inputs and its
thread count (``scripts/stage_key.py``). A stage runs again only when its key changes or a stage before it ran
again, so a rebuild that is cut short resumes at the stage that was running, and a fresh checkout, whose files all
have new dates, reruns nothing. Stages start as soon as the stages they need are done, and ``make
signoff-stages-cases`` (a CI step) checks the order and the resumption with the commands written to the logs
instead of run.

Three orderings keep the rebuild equal to the delivered design and inside the machine's memory:

- The partitions' final views are written only after the top's global route, whose repairs read the clock-tree
  views, as they did when the delivered top was built (run 67's global route started at 20:01, seven minutes
  before the bank's final views were written).
- The top's detailed route (22.4 GB) waits for the bank's (12.7 GB) and runs beside the TLB's (18.1 GB).
- The bank's ECO revision (11.5 GB) waits for the TLB's ECO stage, and the partitions' sign-off runs for the
  TLB's routers.

Run 88 started from an empty build folder (a second checkout of commit d709515 with its own build folder) at
18:30, beside run 85, the sign-off runs 86 and a testbench task, so the machine ran 25 to 37 threads on its 15
cores for most of the first two hours, and the stage times below are longer than on a quiet machine.

The rebuild repeats the delivered databases exactly. The step logs' checksums of the rebuilt databases equal
those of runs 64, 65 and 67:

.. list-table::
   :header-rows: 1

   * - Level
     - Step
     - Checksum of the database (first 20 digits), rebuilt and delivered
   * - ``ccc_bank``
     - floorplan, global placement, clock tree
     - ``3eff6bbf8dd14fac8341``, ``fe737985a62ff1630c3c``, ``0aa3de97921cc946888f``
   * - ``ccc_tlb``
     - floorplan, global placement, clock tree
     - ``a3c45945057d3aed2129``, ``f823334132407c0e8fe9``, ``ab8779712bbc79e983fe``
   * - ``ccc_top``
     - global placement, detailed placement, clock tree
     - ``cbf5d4d31f3c19b9d252``, ``2b7303f83b708dbbb3ff``, ``579230dadecd00eeadeb``

The top's repair after its global route printed the same table as run 67's, line for line. Its global-route
database has another checksum, although its log equals run 67's apart from the folder paths, and the detailed
route that follows from it equals run 67's again: the router's passes end with the same 25,405, 3,573 and 266
faults and 103 left after the last, and the routed database (``634d0bc5eb6337615470``) and the filled one
(``7c45d11bbf68704d7264``) have run 67's checksums. The bank's routed database (``999751e9b7b648d8f941``) and the
TLB's routed and ECO databases equal runs 64 and 65, and the TLB's final LEF and Liberty are byte for byte the
delivered ones.

The partitions' sign-off runs in the rebuild, each under the release bars, end in **SIGNOFF PASS** with the
delivered figures: the bank setup +0.2 ps and hold +11.4 ps, the TLB setup +50.6 ps and hold +8.4 ps.

.. list-table:: Stages of run 88 (``build/stamps/times.tsv``), on the loaded machine
   :header-rows: 1

   * - Stage
     - Threads
     - Start
     - Minutes
   * - ``ccc_bank.cts``, ``ccc_tlb.cts``
     - 4 and 4
     - 18:30
     - 12.0 and 10.4
   * - ``ccc_top.groute``
     - 8
     - 18:42
     - 72.5
   * - ``ccc_bank.routed``
     - 4
     - 18:42
     - 114.4
   * - ``ccc_tlb.routed``
     - 4
     - 18:41
     - 145.9
   * - ``ccc_bank.views``
     - 4
     - 20:37
     - 1.1
   * - ``ccc_top.droute``
     - 8
     - 20:37
     - 133.5
   * - ``ccc_tlb.eco``, ``ccc_tlb.views``
     - 4
     - 21:07
     - 79.4 and 1.2
   * - ``signoff.ccc_bank``, ``signoff.ccc_tlb``
     - 4
     - 22:26
     - 7.7 and 7.5
   * - ``ccc_top.finish``
     - 8
     - 22:50
     - 6.5

The run was stopped at 22:59 to land, 4 h 29 min after it started, once the top's finish was done. The top's ECO
stage had just started and the bank's ECO revision had run for 32 minutes, so both start again when ``make
signoff`` resumes. The stages that remain are those two, the top's flat-timing ECO, ECO b, the top's and the ECO
bank's sign-off runs, flat timing of the three combinations and our own checks, about 3 h 40 min by the stage
times. The partitions' sign-off runs will run again too, since the bench and the pending list changed after
commit d709515 and sign-off's stages are keyed to them.

Not run
-------

- The rest of run 88, as above. A whole ``make signoff`` from an empty build folder in one piece has still not
  been run.

Rebuild of run 89
=================

Run 89 is ``make signoff`` from an empty build folder on a new machine, whose build folder had been lost with the
old one. It ran in a second checkout of commit cd904f6, started at 23:28 and was the only flow on the machine.
The bench work of run 90 and CI ran beside it at the lowest priority (``nice``), and CI for 28 minutes from
02:00. A 16 GB swap file guarded the routers against the kernel's memory limit; the swap stayed empty up to the
top's ECO stage.

Every database that it finished repeats the delivered one again. The step logs give the same checksums as runs
64, 65, 67 and 88, among them the bank's routed database (``999751e9b7b648d8f941``), the top's routed and filled
ones (``634d0bc5eb6337615470`` and ``7c45d11bbf68704d7264``), and the partitions' final LEF and Liberty are byte
for byte those of the hand-off manifest. Only the GDS files differ, by the date that they carry. The top's ECO stage
inserted the same 2,946 hold buffers as run 77, and its router passes ended 17,364, 1,956, 1,611, 70, 26, 25, 25,
2, 2 and 0. The top's netlist after its flat-timing ECO, the delivered base top, is byte for byte the hand-off's
(``ccc_top.v``, ``ce54276e94d1bf756050``).

The partitions' sign-off runs under the release bars end in **SIGNOFF PASS** with the delivered figures: the bank
setup +0.2 ps at SS and hold +11.4 ps at FF, the TLB setup +50.6 ps and hold +8.4 ps, and the bank's ECO
revision setup +1.3 ps and hold +11.2 ps. The base top's sign-off run, with its levels check reading these
partition runs, ends in **SIGNOFF PASS** under the release bars with run 82's figures: setup +8.1 ps at SS, hold
+9.4 ps at FF, static drop 1.86% and port skew 41.9 ps. Flat timing of the base revision (``make flat-timing``, a stage of its own)
meets in every session with the delivered figures, setup +0.2 ps at SS and hold +2.0 ps at FF. Flat timing of the
block with ECO a alone (``make flat-timing-eco-a``) meets in every session too, setup +2.1 ps and hold +2.0 ps,
as in run 87.

ECO b now repairs its own paths to 25 ps (run 85's stage), so the rebuilt ECO top is new. Its stage took 44
minutes and ended with no router fault. Its sign-off run (06:06 to 07:01), with its levels check reading the
ECO bank's run, ends in **SIGNOFF PASS** under the release bars: setup +7.4 ps at SS (run 84, without the margin:
+0.0 ps), hold +9.3 ps at FF, drop 1.86% and port skew 40.6 ps.

The session that ran it ends at 07:27, so run 89 cannot finish: flat timing of the ECO revision and our own
target check were still running or waiting
about 7 h 15 min after the start. They would have ended about 7 h 50 min after it, over the release plan's
seven hours. Their lock check reads
N/A, since the second checkout has no locked copy beside it; ``signoff lock`` in the main checkout passes, and
the limit files are those of commit cd904f6.

.. list-table:: Stages of run 89 (``build/stamps/times.tsv``)
   :header-rows: 1

   * - Stage
     - Threads
     - Start
     - Minutes
     - Run 88
   * - ``ccc_bank.cts``, ``ccc_tlb.cts``
     - 4 and 4
     - 23:28
     - 10.2 and 8.5
     - 12.0 and 10.4
   * - ``ccc_top.groute``
     - 8
     - 23:39
     - 46.8
     - 72.5
   * - ``ccc_bank.routed``
     - 4
     - 23:39
     - 84.6
     - 114.4
   * - ``ccc_tlb.routed``
     - 4
     - 23:37
     - 111.5
     - 145.9
   * - ``ccc_top.droute``
     - 8
     - 01:03
     - 114.4 (21.8 GB)
     - 133.5
   * - ``ccc_tlb.eco``
     - 4
     - 01:28
     - 70.6
     - 79.4
   * - ``signoff.ccc_bank``
     - 4
     - 02:39
     - 18.0
     - 7.7
   * - ``ccc_top.finish``
     - 8
     - 02:58
     - 6.1
     - 6.5
   * - ``ccc_bank.rev_eco``
     - 4
     - 02:40
     - 107.8
     -
   * - ``signoff.ccc_tlb``, ``signoff.ccc_bank-eco``
     - 4
     - 02:57, 04:28
     - 19.3 and 21.1
     - 7.5
   * - ``ccc_top.eco``
     - 8
     - 03:04
     - 130.2
     -
   * - ``ccc_top.rev_eco`` (ECO b)
     - 8
     - 05:21
     - 44.1
     -
   * - ``signoff.ccc_top``
     - 6
     - 05:21
     - 65.4
     -
   * - ``flat``
     - 3
     - 06:27
     - 13.4
     -
   * - ``flat-eco-a``
     - 3
     - 06:27
     - 16.7
     -
