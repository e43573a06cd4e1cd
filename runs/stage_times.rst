Stage times of the flow
=======================

The times below are wall times of each flow stage, taken from the elapsed time that ORFS writes at the end of every
step log (``build/LEVEL/logs/asap7/LEVEL/base``), and from file times where a step writes no such line (timing
reports, the TLB's ECO stage, abstracts, sign-off). Each level ran at the thread count that its run pinned
(``NUM_CORES``), and sign-off ran its tools with 4 threads. The bank (run 45) and the TLB (run 46) were started
together at 13:40, and the top (run 47) followed from 13:54 on the partitions' clock-tree views, so every figure
was measured with the other levels running beside it, up to 16 threads on the machine's 15 cores.

.. list-table:: Wall time in minutes
   :header-rows: 1

   * - Stage
     - ``ccc_bank``, run 45, 4 threads
     - ``ccc_tlb``, run 46, 8 threads
     - ``ccc_top``, run 47, 4 threads
   * - Synthesis
     - 1.6
     - 1.1
     - 2.3
   * - Floorplan
     - 1.6
     - 1.4
     - 2.6
   * - Placement, with its timing report
     - 6.4
     - 6.8
     - 41.8
   * - Clock tree, with its timing report
     - 3.7
     - 1.8
     - 17.1
   * - Global route
     - 14.4
     - 4.4
     - 29.5 (stopped on overflow)
   * - Detailed route and fill cells
     - 173.7
     - 129.1
     - about 202 (run 40, 8 threads, earlier outline)
   * - Finish (fill, final report, GDS)
     - 4.2
     - 3.2
     - not measured
   * - ECO stage (repair and reroute, report, GDS)
     - none
     - 115.0
     - none
   * - Abstract (three corners)
     - 2.2
     - 1.7
     - none
   * - Sign-off (``signoff run``)
     - 16.6
     - 9.5
     - about 77 (run 40, earlier outline)
   * - Level in all
     - 224.4 (3 h 44 min)
     - 274.0 (4 h 34 min)
     - about 372 (6 h 12 min) without its finish

The bank's early abstract from its clock-tree database (0.6 minutes) and the TLB's (0.7 minutes) are left out,
since ``make signoff`` writes views only from the final databases. The TLB's abstract has no start time in its log,
so its 1.7 minutes run from the last write of its final SDC to its last view. The top's figures for detailed
routing and sign-off come from run 40 on the earlier outline (27 router iterations, 20 of them on a few M5
violations), because the top has not been routed at the freeze outline. Its finish stage stopped in run 40 and has
no time. Scaled from the partitions by cell count it would take about 10 minutes.

Detailed routing dominates every level. The bank's router peaked at 12.7 GB and the TLB's at 18.2 GB. The top's
global route peaked at 2.3 GB, and its detailed route has no memory figure in these logs.

``make signoff`` from an empty build folder
-------------------------------------------

``make signoff`` builds the bank, the TLB and the top one after another at ``NUM_CORES`` (8 unless set), and then
runs sign-off at every level, flat timing, the target check, the scan shift and the four-state check. At the times
and thread counts above that is about 208 + 265 + 305 minutes of flow (the top with 10 minutes of finish) and 103
minutes of sign-off, about 14 h 40 min in all, before our own checks. Those checks were not timed on this machine.
It does not fit in six hours, and neither ECO revision is counted yet.

The bank and the TLB share nothing until the top reads their views, so they can run side by side from the start, as
runs 45 and 46 did (12 threads, about 31 GB at the peak of both routers). The top cannot start before the TLB's ECO
stage has written its views, 4 h 25 min in, because ``synth-ccc_top`` asks for the final views. It then needs about
5 h 5 min of flow and 77 minutes of sign-off, so even with the partitions side by side the whole run takes about 10
h 50 min.

Run 47 started the top's flow on the partitions' clock-tree views instead, whose LEF is the same as the routed one
for the bank (byte for byte in run 45). Taken that way, the top would reach global route about 1 h 50 min in, and
its detailed route of about 3.4 h would run beside the partitions' routers, so it would end after about 5.5 h on a
shared machine. With the finish and the top's sign-off on the final views, the run would end after about 7 h. That
is still above six hours, and it rests on two things that were not checked: that the TLB's LEF from its ECO stage
equals its clock-tree LEF, and that the top's timing, repaired against clock-tree views, still holds against the
routed ones in its sign-off. On that schedule the top's own flow is the longest path, and the partitions finish
beside it (the TLB's views are ready at 4 h 25 min). Its long steps are the detailed route (3.4 h) and the sign-off
(77 minutes). A detailed route of half that length would bring the run to about 5 h.

The functional ECO revisions come on top of this. The bank's ECO of run 39 took 97 minutes of detailed routing
at 4 threads, and with its sign-off it can run beside the top's base route. The top's ECO has not been run, and
it and its sign-off can only follow the top's base finish, so they lengthen the run by their full time.

Runs 48 to 51
-------------

The stages run in this session, with the machine shared between the TLB's ECO stage (8 threads), the top (4
threads) and short placement trials of the bank (4 threads):

.. list-table:: Wall time in minutes
   :header-rows: 1

   * - Stage
     - Run
     - Threads
     - Time
   * - TLB ECO stage with its abstracts (repair, detailed route of the changed nets, report, GDS, three views)
     - 48
     - 8
     - 104.7, of which 95.5 detailed routing
   * - TLB sign-off (``signoff run --record``)
     - 48
     - 4
     - 31.7
   * - Top floorplan (from synthesis)
     - 49
     - 4
     - 3.4
   * - Top global placement and its repair
     - 49
     - 4
     - 28.3
   * - Top detailed placement, MMU moves and setup repair
     - 49
     - 4
     - 4.9
   * - Top clock tree, with the partition taps and repair
     - 49, 50, 51
     - 4
     - 14.8, 11.1 and 8.4
   * - Top global route (stopped on overflow)
     - 49, 50, 51
     - 4
     - 28.6, 26.7 and 28.6

The TLB's sign-off took three times as long as in run 46 because its mutants ran beside the top's global route and
the bank trials. None of these changes the sums above: the top's detailed route and sign-off at the freeze outline
are still not measured.

Runs 54 to 63 (a new machine)
-----------------------------

The build folder of this machine started empty. The bank (run 54, 4 threads) and the TLB (run 55, 4 threads) were
rebuilt side by side, and the top (runs 56 to 62, 8 threads) followed on their clock-tree views, so these figures
too were measured on a shared machine. Times are the elapsed times at the end of each step log, and the make
command's wall time for the ECO stages and sign-off runs.

.. list-table:: Wall time in minutes
   :header-rows: 1

   * - Stage
     - ``ccc_bank``, run 54, 4 threads
     - ``ccc_tlb``, run 55, 4 threads
     - ``ccc_top``, runs 58 to 62, 8 threads
   * - Synthesis
     - 1.0
     - 0.7
     - 1.2
   * - Floorplan
     - 1.0
     - 0.8
     - 1.5
   * - Placement
     - 3.9
     - 4.0
     - 16.6
   * - Clock tree
     - 2.0
     - 1.0
     - 6.0
   * - MMU nets alone, then global route
     - 5.1
     - 3.5
     - about 8, then 8.0
   * - Detailed route and fill cells
     - 66.2
     - 95.0
     - 105.0 (run 61, 126 violations left)
   * - Finish (final report, GDS)
     - 1.8
     - 1.8
     - 4.0
   * - ECO stage on the routed database, with its report and GDS
     - none
     - 72
     - 73 (run 62, 43 router passes over the whole top)
   * - Sign-off (``signoff run``)
     - 27 (3 threads)
     - not measured
     - 41 (run 62, 8 threads; DRC 41, the rest within 29)

The ECO stages take as long as they do because the detailed router passes over the whole level again, not only
over the rerouted nets. The bank's ECO revision (run 63, 4 threads) took 88 minutes. Adding the top's ECO stage
makes the top's chain about 3 h 45 min from its synthesis (the sum of the column), after the partitions'
clock-tree views (about 15 minutes in), so the base revision's flow alone takes about 4 hours before sign-off, if
the top's route and ECO stage go as in runs 59 to 62, and a clean ``make
signoff`` of both revisions within six or seven hours has still not been shown.

Runs 64 to 68 (rebuild from an empty build folder)
---------------------------------------------------

``make signoff-build`` started the bank and the TLB at 18:40, each with 4 threads, and the top at 8 threads once
their clock-tree views were written. The step logs give these elapsed times in minutes:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``ccc_bank``, run 64
     - ``ccc_tlb``, run 65
     - ``ccc_top``, run 67
   * - Synthesis
     - 1.3
     - 0.9
     - 1.4
   * - Floorplan
     - 1.0
     - 1.0
     - 1.3
   * - Placement
     - 3.9
     - 4.2
     - 17.2
   * - Clock tree
     - 1.9
     - 0.9
     - 4.4
   * - Global route (the top's after its MMU nets alone)
     - 5.9
     - 3.6
     - 10.1
   * - Detailed route
     - 70.7 (12.7 GB)
     - 100.3 (18.1 GB)
     - 107.6 (22.4 GB), second start
   * - Finish
     - 2.1
     - 2.2
     - about 5
   * - ECO stage
     - none
     - 70
     - 104 (9 router passes)
   * - Sign-off
     - 27 (3 threads)
     - 15 (4 threads)
     - not run

The top's first start was stopped for an RTL change and its second detailed route was killed by the kernel's
memory limit, with the bank's ECO revision and sign-off running beside it (runs/clean_rebuild.rst), so its third
start began at 20:58 and its ECO stage at 22:52. Without those losses the top's finish would have waited only for
the TLB's views (about 21:50), and its ECO stage of run 62's size (73 minutes) would have ended the base flow after
about 4 h 20 min. Run 67's ECO stage, with its 15 ps margins, took 104 minutes instead.

Runs 67 (sign-off) to 72
------------------------

Wall times in minutes on this machine, each at its pinned thread count, from the logs' start and end times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Minutes
   * - ``ccc_top`` sign-off of run 67 (every check)
     - 8
     - 41 and 42 (two runs)
   * - ``make flat-timing`` (four sessions of sta)
     - 6 and 8
     - 10
   * - Bank ECO stage, run 69 (one route, no sizing round)
     - 4
     - 59
   * - Bank ECO stage, run 72 (route, extraction, two sizing rounds, each with a detailed route of about 10
       minutes, finish and GDS)
     - 4
     - 100
   * - Top flat-timing ECO stage, run 71 (stopped at 447 router faults after 64 passes)
     - 8
     - 64
   * - Bank ECO sign-off, run 72 (stopped after bench, 13 minutes in, once routing and LVS had failed)
     - 4
     - 13

A bank ECO stage with its sizing rounds now takes about as long as the bank's whole base flow from synthesis (88
minutes), most of it in three detailed routes, each of which starts with about 5 minutes of pin access on the whole
bank.

Runs 76 to 84 (the ECO revisions and the flat-timing ECO)
----------------------------------------------------------

Wall times in minutes, each at its pinned thread count, from the step logs' elapsed times or the make command's
start and end. Every stage ran with others beside it on the machine's 15 cores.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Threads
     - Minutes
   * - Bank ECO stage of the ECO revision (placement, route, extraction on a copy, sizing, report, GDS)
     - 76
     - 4
     - 111
   * - Bank ECO revision sign-off
     - 76
     - 4
     - 17
   * - Top ECO stage with the flat-timing fixes (10 router passes over the whole top, report, GDS)
     - 77
     - 8
     - 111
   * - Top sign-off
     - 77
     - 4
     - about 70 (DRC the longest check, 68)
   * - Top ECO stage of the ECO revision (ECO b: 4 router passes, report, GDS)
     - 78, 83
     - 8
     - 26 and 34
   * - Top flat-timing ECO (threshold-voltage swaps, no router; report, GDS)
     - 81
     - 8
     - 5
   * - Top abstract (three corners, one session each)
     - 81
     - 2
     - 5
   * - ``make flat-timing`` (four sessions)
     - 82
     - 2
     - 14
   * - ``make handoff REV=base``
     - 64, 65, 82
     - 2
     - 5
   * - Bank release run (``signoff run --release``)
     - 64
     - 4
     - 16
   * - Top sign-off with the release bars
     - 82, 84
     - 6
     - 58 and 52

Counted from these and the rebuild of runs 64 to 68, a clean ``make signoff`` of both revisions would take 8 h 50
min to 9 h 20 min. The build reaches the base top's finish after about 3 h 10 min when nothing is lost
(runs/clean_rebuild.rst gives 4 h 20 min with an ECO stage of 73 minutes), then its ECO stage (111 minutes), its
flat-timing ECO (5) and ECO b (26) follow, about 5 h 30 min in all, with the bank's ECO revision beside the top's
ECO stage. ``make signoff-checks`` then runs one check after another: the bank's, the TLB's and the top's sign-off
(about 27, 15 and 55 to 70 minutes), flat timing (14), the ECO bank's and the ECO top's sign-off (17, and 55 to 70)
and flat timing again, 3 h 20 min to 3 h 50 min before our own checks. That is over the seven hours of the release
plan, and it has not been run whole from an empty build folder. Running the two top sign-offs side by side, as runs
82 and 84 did, would save about an hour; the top's ECO stage, a second pass of the detailed router over the whole
top, is the step to cut next.

``make signoff`` in stages
--------------------------

``make signoff`` now runs in stages that start as soon as the stages they need are done (runs/clean_rebuild.rst,
run 88). With the stage times of a quiet machine from the tables above, the rebuild of both revisions would run
as follows, in hours and minutes from its start:

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Start
     - End
   * - Bank and TLB to their clock trees, with their early views
     - 4 and 4
     - 0:00
     - 0:10
   * - Top to its global route, on the early views
     - 8
     - 0:10
     - 0:45
   * - Bank's route and finish
     - 4
     - 0:10
     - 1:29
   * - TLB's route and finish, its ECO stage and views
     - 4
     - 0:08
     - 3:06
   * - Top's detailed route, after the bank's
     - 8
     - 1:29
     - 3:17
   * - Top's finish, ECO stage and flat-timing ECO
     - 8
     - 3:17
     - 5:18
   * - Bank's ECO revision, after the TLB's ECO stage
     - 4
     - 3:06
     - 4:59
   * - Partitions' sign-off runs (bank, TLB, ECO bank)
     - 4
     - 3:04
     - 5:16
   * - Top's ECO revision (ECO b)
     - 8
     - 5:18
     - 5:53
   * - Base top's sign-off and flat timing
     - 6 and 3
     - 5:18
     - 6:30
   * - ECO top's sign-off and flat timing
     - 6 and 3
     - 5:53
     - 6:59
   * - Target check
     - 1
     - 6:59
     - 7:00

That is about seven hours, the release plan's figure, but over the six hours that a session can give it. The path
that sets it runs through the bank's route (the top's detailed route waits for it to keep the three routers
under 48 GB), the top's detailed route, its ECO stage (111 minutes), ECO b and the ECO top's sign-off. The top's
ECO stage is the step to cut: its 15 ps hold margin, meant for the partition-edge paths that flat timing reads
worse than the views, applies to every endpoint and inserts 2,946 hold buffers, most of them at scan inputs, so
that its router starts from 17,101 faults where run 62 at 5 ps started from 3,078. A 15 ps margin on the
partition-edge endpoints alone, with 5 ps elsewhere, should bring the stage near ECO b's 26 to 34 minutes (four
router passes over a few hundred changed nets), which would save about an hour. That is an estimate, not a run:
it changes the delivered top, which then needs its own sign-off and flat timing.

Run 89 (a quiet machine)
------------------------

Run 89 is the staged ``make signoff`` from an empty build folder with nothing else of weight on the machine (CI
and two short bench tasks ran beside it at the lowest priority). Its stages, in minutes, against run 88's on the
loaded machine:

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Run 89
     - Run 88
   * - ``ccc_bank.cts``, ``ccc_tlb.cts``
     - 4 and 4
     - 10.2 and 8.5
     - 12.0 and 10.4
   * - ``ccc_top.groute``
     - 8
     - 46.8
     - 72.5
   * - ``ccc_bank.routed``
     - 4
     - 84.6
     - 114.4
   * - ``ccc_tlb.routed``, ``ccc_tlb.eco``
     - 4
     - 111.5 and 70.6
     - 145.9 and 79.4
   * - ``ccc_top.droute``
     - 8
     - 114.4
     - 133.5
   * - ``ccc_top.finish``
     - 8
     - 6.1
     - 6.5
   * - ``ccc_top.eco``
     - 8
     - 130.2
     - not reached
   * - ``ccc_top.flat``
     - 8
     - 7.4
     - not reached
   * - ``ccc_bank.rev_eco``
     - 4
     - 107.8
     - not reached
   * - ``signoff.ccc_bank``, ``signoff.ccc_tlb``, ``signoff.ccc_bank-eco``
     - 4
     - 18.0, 19.3 and 21.1
     - 7.7, 7.5 and not reached

The base top was ready for its sign-off 5 h 53 min after the start. The path that set it ran through the bank's
clock tree (10 minutes), the bank's route (85), the top's detailed route (114), its finish (6), its ECO stage (130)
and its flat-timing ECO (7). The top's global route ended 38 minutes before the bank's route, and its detailed
route waited for the bank's only for memory: the step logs give peaks of 13.0 GB (bank), 17.7 GB (TLB) and 21.8
GB (top), 52.5 GB together against the machine's 48. The TLB's chain (its route, ECO stage and views, 3 h 12 min)
ended 18 minutes before the top's detailed route and did not hold the top back.

The top's ECO stage is the longest stage of the rebuild. Its 15 ps hold margin on every endpoint again inserted
2,946 buffers, and its router took ten passes from 17,364 faults. A 15 ps margin on the partition-edge endpoints
alone, where flat timing reads hold worse than the views, and 5 ps elsewhere is the cut that the record of run 62
supports. It changes the delivered top, so it needs the top's sign-off and flat timing again before it can
replace the current stage.

Run 92 and the plan after it
----------------------------

Run 92 ran the top's ECO stage with 15 ps of hold on the partition-edge endpoints and 5 ps elsewhere
(runs/top_edge_hold.rst): 78.7 minutes against run 89's 130.2, with 199 hold buffers instead of 2,946. Its first
two router passes still take 22 and 24 minutes each, since the router walks the whole top on every pass. ECO b's
stage on the new top took 32 minutes (run 89: 44).

``make signoff`` (scripts/signoff.mk) changed with it:

- the top's detailed route starts on its global route when the machine's memory and swap hold 60 GB (this
  machine: 47 GB and a 16 GB swap file), and otherwise waits for the bank's route as before;
- the bank's ECO revision waits for the TLB's route instead of the TLB's ECO stage;
- the ECO top's sign-off, which ends the run with little beside it, takes 10 jobs (its DRC runs in 182 windows,
  as many at once as it has jobs);
- flat timing runs its four sessions side by side.

With run 89's stage times, run 92's ECO stages and an ECO top's sign-off of about 38 minutes at 10 jobs (an
estimate from its DRC windows, not a run), the rebuild would run as follows, in hours and minutes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - End
   * - Bank and TLB to their clock trees
     - 0:00
     - 0:10
   * - Top's global route
     - 0:10
     - 0:57
   * - Bank's route, finish and views
     - 0:10
     - 1:36
   * - TLB's route
     - 0:08
     - 2:00
   * - Top's detailed route, on its global route
     - 0:57
     - 2:51
   * - TLB's ECO stage and views
     - 2:00
     - 3:12
   * - Bank's ECO revision, after the TLB's route
     - 2:00
     - 3:48
   * - Top's finish, after the TLB's views
     - 3:12
     - 3:18
   * - Top's ECO stage and flat-timing ECO
     - 3:18
     - 4:43
   * - Top's ECO revision (ECO b)
     - 4:43
     - 5:15
   * - Base top's sign-off and flat timing
     - 4:43
     - 5:53
   * - ECO top's sign-off and flat timing
     - 5:15
     - 5:58
   * - Target check
     - 5:58
     - 6:00

That is about six hours, within the release plan's seven, but the path now runs through the TLB's route (112
minutes) and ECO stage (71), the top's ECO stage (79) and ECO b (32), so it leaves no room in a session that must
end its work within six hours. Where the top's detailed route must wait for the bank's route, the top's finish
moves from 3:18 to 3:35 and the end to about 6:17. None of this is measured yet: it is the plan for the next
``make signoff`` from an empty build folder.

Run 93
------

Run 93 ran the physical stages of ``make signoff`` from an empty build folder on the repaired RTL, with three
detailed routes side by side (15 cores, 47 GB and a 16 GB swap file that was never used) and the bench's mutant
runs beside them. Against the plan above, measured from its start at 23:03:

.. list-table::
   :header-rows: 1

   * - Stage
     - Planned end
     - Run 93 end
   * - Partitions' trees and early views
     - 0:10
     - 0:11
   * - Top's global route
     - 0:57
     - 0:57
   * - Bank's route and views
     - 1:36
     - 1:51
   * - TLB's route
     - 2:00
     - 2:31
   * - TLB's ECO stage and views
     - 3:12
     - 3:59
   * - Bank's ECO revision
     - 3:48
     - 4:22
   * - Top's detailed route
     - 2:51
     - stopped at 4:05, not converged

The partitions' routes and ECO stages took 2 to 27% longer than planned beside the top's router. The top's detailed route did not
converge (runs/rtl_repair_relayout.rst), so the rest of the plan is not measured.

Runs 94 and 95
--------------

The top's stages of runs 94 and 95, and the stages beside them, in minutes (8 threads for the top, 4 for the bank's
ECO revision, 3 or 4 for the sign-off runs, with bench work beside them):

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - ``ccc_top.groute`` (run 94, from synthesis)
     - 33.9
   * - ``ccc_bank.rev_eco`` (run 94, beside the top's detailed route)
     - 92.6
   * - Top's global route alone from the clock-tree database (run 95, ``make groute-ccc_top``)
     - about 8
   * - ``ccc_top.droute`` (run 95, 64 passes)
     - 94.1
   * - ``ccc_top.finish`` (run 95)
     - 5.9
   * - ``signoff.ccc_bank``, ``signoff.ccc_tlb``, ``signoff.ccc_bank-eco`` (3, 3 and 4 threads)
     - 28.8, 26.6 and 25.5

The top's ECO stage stopped after 7 minutes (runs/rtl_repair_relayout.rst), so no figure for the later stages was
measured.

Runs 96 and 97
--------------

Run 96, the top's ECO stage on run 95's database (8 threads), took 91 minutes until its detailed route stopped
(85 of them in the router), with the bank's sign-off and bench runs beside it at first.

Run 97's physical stages, with the TLB at 6 threads and the top at 8, in minutes. The bank's and the ECO bank's
sign-off runs (3 threads each), the TLB's mutant run (2 threads) and CI ran beside them, so the machine was loaded
beyond its 15 cores for most of the time:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - ``ccc_tlb.cts``
     - 8.2
   * - ``ccc_top.groute`` (from synthesis)
     - 38.1
   * - ``ccc_tlb.routed``
     - 89.6
   * - ``ccc_top.droute`` (64 passes)
     - 109.3
   * - ``ccc_tlb.eco``
     - 68.2
   * - ``ccc_tlb.views``
     - 0.9
   * - ``signoff.ccc_bank``, ``signoff.ccc_bank-eco`` (3 threads each, run by hand with the stage's command)
     - about 35 and 38

The TLB's route and ECO stage took 158 minutes at 6 threads, against 228 at 4 in run 93.

The top's later stages of run 97: ``ccc_top.finish`` 5.4 minutes, ``ccc_top.eco`` 79.0 (its second start, 8
threads, with the TLB's sign-off and CI beside it) and ``ccc_top.flat`` 6.4.

Run 98
------

Run 98's stages in minutes, from ``build/stamps/times.tsv``, with the TLB at 6 threads and the top at 8. CI of
commit 08b972b (lowered priority) ran beside the first 18 minutes, and the bank's sign-off (4 threads) beside the
top's ECO stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - ``ccc_top.rev_eco`` (ECO b on run 97's top)
     - 26.8
   * - ``scan-xcheck``
     - 1.7
   * - ``ccc_tlb.cts``
     - 7.7
   * - ``ccc_top.groute`` (from synthesis)
     - 33.8
   * - ``ccc_tlb.routed``
     - 72.3
   * - ``ccc_top.droute`` (65 passes)
     - 90.2
   * - ``ccc_tlb.eco``
     - 57.3
   * - ``ccc_tlb.views``
     - 0.8
   * - ``ccc_top.finish``
     - 4.7
   * - ``signoff.ccc_bank`` (4 threads)
     - 27.3
   * - ``signoff.ccc_tlb`` (4 threads)
     - 24.7
   * - ``ccc_top.eco``
     - 71.3
   * - ``ccc_top.flat``
     - 5.8
   * - ``ccc_top.rev_eco`` (ECO b on run 98's top)
     - 31.7

The TLB's route and ECO stage took 130 minutes, against 158 in run 97.

Run 99 (an empty build folder on a new machine)
-----------------------------------------------

Run 99's stages in minutes, from ``build/stamps/times.tsv``, with the bank at 4 threads, the TLB at 6 and the top
at 8, started at 06:30. CI of commit dd2d00b (lowered priority) ran beside it from 06:42 to 07:06, and two
``--record`` runs of the top's sign-off (2 and 4 threads) beside the top's ECO stage and its sign-off:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - End (hours from the start)
   * - ``ccc_tlb.cts``, ``ccc_bank.cts``
     - 10.4 and 12.5
     - 0:10 and 0:12
   * - ``ccc_top.groute`` (from synthesis)
     - 52.2
     - 1:05
   * - ``ccc_tlb.routed``
     - 99.2
     - 1:50
   * - ``ccc_bank.routed``, ``ccc_bank.views``
     - 102.8 and 1.1
     - 1:56
   * - ``ccc_top.droute`` (7 passes)
     - 113.8
     - 2:58
   * - ``ccc_tlb.eco``, ``ccc_tlb.views``
     - 72.9 and 0.9
     - 3:03
   * - ``ccc_top.finish``
     - 5.4
     - 3:09
   * - ``signoff.ccc_bank``, ``signoff.ccc_tlb``, ``signoff.ccc_bank-eco`` (4 threads each, one after another)
     - 32.9, 29.3 and 30.1
     - 4:35
   * - ``ccc_bank.rev_eco``
     - 113.4
     - 3:50
   * - ``ccc_top.eco``
     - 85.2
     - 4:34
   * - ``ccc_top.flat``
     - 7.2
     - 4:41
   * - ``scan-xcheck``
     - 2.8
     - 4:44
   * - ``ccc_top.rev_eco`` (ECO b)
     - 36.3
     - 5:18
   * - ``scan-rev``
     - 3.1
     - 5:21

The path ran through the top's global route, its detailed route, the TLB's ECO stage (which the top's finish
waits for), the top's ECO stage, its flat-timing ECO and ECO b: the ECO top was ready for its sign-off 5 h 18 min
after the start, against the plan's 5:15 (run 92's plan above). The base top's sign-off (6 threads) started at
4:41; at 5:40 it had passed 25 of its checks, and its DRC stood at 104 of 182 windows after 43 minutes of it. Its
mutant check alone took 55 minutes. So a clean rebuild with both tops signed off needs about 7 hours on this machine, more
than a session's six.
