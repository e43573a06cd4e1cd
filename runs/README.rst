Run records
===========

Every flow run that decided something is listed here, failed ones too, with
a record of its own where the cause and fix need more than a line. Timing is
read by ``flow/lib/report_timing.tcl`` on the placed database, with the
placer's parasitic estimate and ideal clocks, so hold before the clock tree is
only indicative, and after the clock tree the clocks are propagated. Setup
is at the slow corner and hold at the fast one. The overflow column is the
global placer's final overflow, or the global router's where the run was
routed. Routed runs give sign-off's slack where it was run. Cells exclude taps
and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Cell area (um2)
     - Cells
     - Record
   * - 1
     - ``ccc_bank``
     - synthesis
     -
     -
     -
     -
     - 3,047
     - 21,962
     - first_synthesis.rst
   * - 2
     - ``ccc_tlb``
     - synthesis
     -
     -
     -
     -
     - 3,232
     - 22,285
     - first_synthesis.rst
   * - 3
     - ``ccc_bank``
     - placement
     - -51.5
     - -22,892.7
     - -9.7
     - 0.100
     - 3,447.8
     - 22,306
     - bank_place_repair.rst
   * - 4
     - ``ccc_bank``
     - placement, setup repaired
     - 1.2
     - 0
     - -9.7
     - 0.100
     - 3,448.3
     - 22,310
     - bank_place_repair.rst
   * - 5
     - ``ccc_tlb``, 76 um tile
     - floorplan (MPL-0065)
     -
     -
     -
     -
     -
     -
     - tlb_outline.rst
   * - 6
     - ``ccc_tlb``, 88 um tile
     - detailed placement (DPL-0036)
     -
     -
     -
     -
     -
     -
     - tlb_first_level_region.rst
   * - 7
     - ``ccc_tlb``
     - detailed placement (DPL-0036)
     -
     -
     -
     -
     -
     -
     - tlb_first_level_region.rst
   * - 8
     - ``ccc_tlb``
     - global placement (GPL-0301)
     -
     -
     -
     -
     -
     -
     - tlb_first_level_region.rst
   * - 9
     - ``ccc_tlb``
     - placement
     - 82.7
     - 0
     - -7.8
     - 0.100
     - 3,502.4
     - 22,148
     - tlb_first_level_region.rst
   * - 10
     - ``ccc_top``
     - synthesis
     -
     -
     -
     -
     - 6,796
     - 52,401
     - first_synthesis.rst
   * - 11
     - ``ccc_top``
     - placement, on placed views
     - -232.4
     - -32,983.2
     - -3.5
     - 0.099
     - 7,593.6
     - 52,965
     - top_place_views.rst
   * - 12
     - ``ccc_bank``
     - clock tree
     - 0.5
     - 0
     - 14.3
     -
     - 4,251.3
     - 30,921
     - scan_order_hold.rst
   * - 13
     - ``ccc_tlb``
     - clock tree
     - 24.3
     - 0
     - 13.3
     -
     - 4,167.7
     - 28,287
     - scan_order_hold.rst
   * - 14
     - ``ccc_bank``
     - placement, chains by clock branch
     - 0.1
     - 0
     - -9.4
     - 0.100
     - 3,448.6
     - 22,315
     - scan_order_hold.rst
   * - 15
     - ``ccc_bank``
     - clock tree, chains by clock branch
     - 0.1
     - 0
     - -0.7
     -
     - 4,020.9
     - 27,786
     - scan_order_hold.rst
   * - 16
     - ``ccc_tlb``
     - placement, chains by clock branch
     - 85.1
     - 0
     - -7.6
     - 0.100
     - 3,502.4
     - 22,148
     - scan_order_hold.rst
   * - 17
     - ``ccc_tlb``
     - clock tree, chains by clock branch
     - 85.2
     - 0
     - 14.8
     -
     - 3,946.3
     - 25,280
     - scan_order_hold.rst
   * - 18
     - ``ccc_top``
     - placement, on views after the partitions' trees
     - -239.9
     - -183,875.8
     - -3.6
     - 0.100
     - 7,623.2
     - 53,167
     - top_place_views.rst
   * - 19
     - ``ccc_tlb``, 24 entries
     - synthesis
     -
     -
     -
     -
     - 2,730
     - 18,554
     - tlb_outline.rst
   * - 20
     - ``ccc_tlb``, 76 um tile
     - placement
     - 93.8
     - 0
     - -12.8
     - 0.121, region 0.250
     - 2,959.8
     - 18,287
     - tlb_outline.rst
   * - 21
     - ``ccc_tlb``, 76 um tile
     - clock tree
     - 52.4
     - 0
     - 14.4
     -
     - 3,452.3
     - 22,408
     - tlb_outline.rst
   * - 22
     - ``ccc_bank``, current RTL
     - synthesis
     -
     -
     -
     -
     - 3,005
     - 21,513
     - first_synthesis.rst
   * - 23
     - ``ccc_bank``, current RTL
     - placement, setup repaired
     - 7.5
     - 0
     - -9.5
     - 0.099
     - 3,371.2
     - 21,437
     - bank_place_repair.rst
   * - 24
     - ``ccc_bank``, current RTL
     - clock tree
     - -1.5
     - -1.5
     - 14.7
     -
     - 3,901.3
     - 26,367
     - scan_order_hold.rst
   * - 25
     - ``ccc_top``, current RTL, 324.864 um die
     - placement, on views after the partitions' trees
     - 0.3
     - 0
     - -4.5
     - 0.100
     - 7,619.3
     - 53,219
     - top_place_views.rst
   * - 26
     - ``ccc_tlb``, 24 entries, 76.032 um tile, tree build
     - clock tree
     - 52.4
     - 0
     - 14.4
     -
     - 3,452.3
     - 22,408
     - current_rtl_tree.rst
   * - 27
     - ``ccc_top``, tree build, 336.96 um die
     - placement
     - -71.0
     - -2,937.3
     - -3.3
     -
     - 7,624.2
     - 53,191
     - current_rtl_tree.rst
   * - 28
     - ``ccc_top``, tree build, write-back in flight registered, 324.864 um die
     - placement
     - -14.8
     - -436.6
     - -4.5
     -
     - 7,616.9
     - 53,198
     - current_rtl_tree.rst
   * - 29
     - ``ccc_bank``, SRAM clock tree (7 attempts)
     - clock tree
     - +1.0
     - 0
     - +13.2
     -
     - 3,728.7
     - 24,105
     - sram_clock_advance.rst
   * - 30
     - ``ccc_tlb``, SRAM clock tree
     - clock tree
     - +46.2
     - 0
     - +14.0
     -
     - 3,336.7
     - 20,838
     - sram_clock_advance.rst
   * - 31
     - ``ccc_bank`` and ``ccc_tlb``, stock trees of runs 26 and 27
     - global route, stopped in detailed route
     -
     -
     -
     - 0
     -
     -
     - sram_clock_advance.rst
   * - 32
     - ``ccc_bank``, run 29 routed
     - GDS (6 router iterations, 103 min at 6 threads)
     - -9.6 (sign-off, one output)
     - -21.6
     -
     - 0
     -
     -
     - bank_routed.rst
   * - 33
     - ``ccc_top``, partition pins registered (review W4)
     - placement
     - +1.8
     - 0
     - -4.5
     -
     - 7,661.7
     - 51,792
     - top_clock_tree.rst
   * - 34
     - ``ccc_top``, partitions on the stock tree
     - clock tree, stopped in repair at -193 ps
     -
     -
     -
     -
     -
     -
     - top_clock_tree.rst
   * - 35
     - ``ccc_top``, partitions advanced 255 ps
     - clock tree
     - -1.2
     - -1.8
     - -4.8
     -
     - 8,909.2
     - 62,511
     - top_clock_tree.rst
   * - 36
     - ``ccc_tlb``, run 30 routed
     - GDS (6 router iterations, 204 min at 5 threads)
     - +33.5 (sign-off)
     - 0
     - +13.6 (sign-off)
     - 0
     -
     -
     - tlb_routed.rst
   * - 37
     - ``ccc_top``, run 35 routed without the global-route repair
     - detailed routing (20,477, 2,627 and 1,672 violations after iterations 0 to 2), not finished
     - about -35 (global route)
     -
     -
     - 0
     -
     -
     - top_clock_tree.rst
   * - 38
     - ``ccc_bank``, ECO on run 32's final database (3 attempts)
     - repair met (+5.4 ps on estimates); detailed routing stopped at DRT-1231
     -
     -
     -
     -
     -
     -
     - bank_eco.rst
   * - 39
     - ``ccc_bank``, ECO on run 32's final database, with the nets cut on a gcell line inside their own pin
       rerouted whole
     - GDS (eco variant, 97 min of detailed routing at 4 threads, 0 violations)
     - +3.1 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0
     -
     -
     - bank_eco.rst
   * - 40
     - ``ccc_top``, run 37's global route detailed-routed to the end
     - GDS (27 router iterations, 3 h 22 min at 8 threads); the final report stopped at VSS cut off in the first row
     - -134.7 (sign-off)
     - -20,293
     - -80.6 (sign-off)
     - 0
     -
     -
     - top_routed.rst
   * - 41
     - ``ccc_bank`` at the freeze outline (124.416 um), SRAM straps and M5 at 2.16 um, flops keeping RTL names,
       repair with a 20% slew margin
     - GDS and SIGNOFF PASS (8 router iterations, 2 h 51 min at 4 threads on a loaded machine)
     - +0.2 (sign-off)
     - 0
     - +11.4 (sign-off)
     - 0
     - 3,753.2 (tree)
     - 24,786
     - partition_grid.rst
   * - 42
     - ``ccc_tlb`` at the freeze outline (81.216 um), SRAM straps and M5 at 2.7 um, first level at 53% of its
       region
     - global route (not detailed-routed)
     - +77.7 (tree)
     - 0
     - +14.4 (tree)
     - 0
     - 3,353.3 (tree)
     - 21,007
     - partition_grid.rst
   * - 43
     - ``ccc_tlb`` of run 42 routed (8 router iterations at 8 threads) and through its whole sign-off
     - GDS; sign-off FAIL on clock-pin slew (66.8 ps at 9 pins) and one net's slew (45 pins at 0.339 ns)
     - +55.4 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0
     -
     - 21,208
     - freeze_outline_build.rst
   * - 44
     - ``ccc_top`` at the freeze outline on the partitions' clock-tree views, clock entry chain, denser grid
     - clock tree; global route overflowed on the MMU nets over the TLB
     - -35 (tree)
     -
     -
     - MMU nets only
     -
     - 52,126 (placed)
     - freeze_outline_build.rst
   * - 45
     - ``ccc_bank`` of run 41 rebuilt on a new machine (commit 22a4f78, 4 threads)
     - GDS and SIGNOFF PASS, equal to run 41 (8 router iterations, 2 h 53 min)
     - +0.2 (sign-off)
     - 0
     - +11.4 (sign-off)
     - 0
     - 3,753.2 (tree)
     - 24,786
     - freeze_outline_build.rst
   * - 46
     - ``ccc_tlb`` rebuilt as run 43 (8 threads), then its ECO stage with clock-leaf splitting
     - GDS (eco variant); sign-off FAIL on one clock pin's slew (78.7 ps against 60 ps), every other check passes
     - +55.4 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     -
     - 21,242
     - freeze_outline_build.rst
   * - 47
     - ``ccc_top`` at the freeze outline, M7 open to the global router over the partitions, MMU pins and nets
       kept clear for routing
     - global route, overflow on 688 cell edges, all MMU nets over the TLB (not detailed-routed)
     - -18.8 (tree)
     - -166.1 (tree)
     - -5.5 (tree)
     - 688 edges
     - 8,871.7 (tree)
     - 62,787
     - freeze_outline_build.rst
   * - 48
     - ``ccc_tlb``: ECO stage of run 46 again on run 43's routed database, clock leaves split at the widest gap
       between sinks (8 threads)
     - GDS (eco variant) and SIGNOFF PASS
     - +50.6 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 3,385.1 (sign-off)
     - 17,067 logic
     - tlb_clock_leaf.rst
   * - 49
     - ``ccc_top`` of run 47's synthesis: clk below the spine's centre, four-level clock trunk, partition clock
       taps, channels beside the TLB without rows (4 threads)
     - global route, overflow on 697 cell edges, MMU nets over the TLB (not detailed-routed)
     - -24.6 (tree)
     - -416.3 (tree)
     - +12.7 (tree, FF)
     - 697 edges
     -
     -
     - top_clock_trunk.rst, top_mmu_routing.rst
   * - 50
     - ``ccc_top``: run 49's placement, clock tree again with the scan chains restitched by clock leaf
     - global route, overflow on 671 cell edges (M6 632, M4 39)
     - -24.6 (tree)
     - -416.3 (tree)
     - +12.7 (tree, FF)
     - 671 edges
     -
     -
     - top_clock_trunk.rst
   * - 51
     - ``ccc_top``: run 49's placement, clock tree with the trunk in two levels of fanout four and the chains
       restitched by leaf
     - global route, overflow on 616 cell edges (M6 576, M4 40), MMU nets over the TLB
     - +1.0 (tree)
     - 0
     - +15.0 (tree, FF)
     - 616 edges
     - 8,728.6 (tree)
     - 59,933
     - top_clock_trunk.rst
   * - 52
     - ``ccc_bank`` ECO revision: the conditional update's gates placed into the routed base bank of run 45
       (``make eco-rev-ccc_bank``, 4 threads)
     - placement and setup repair; equivalence and frozen checks pass; detailed routing stopped unfinished
     - 0.0 (placed)
     - 0
     - +9.4 (placed, FF)
     -
     -
     - 484 added or changed of 496
     - bank_eco_stage.rst
   * - 53
     - ``ccc_bank`` ECO revision: run 52's stage with its detailed routing (``make eco-rev-ccc_bank``, 6 threads)
     - detailed routing, 1,357 violations after the router's first pass; stopped by a machine restart
     -
     -
     -
     -
     -
     -
     - bank_eco_stage.rst
   * - 54
     - ``ccc_bank``: the base rebuilt on a new machine from commit 9b417a9 (4 threads)
     - signed off (SIGNOFF PASS), the same figures as run 45; detailed routing 66 minutes, no violation left
     - +0.2 (sign-off)
     - 0
     - +11.4 (sign-off, FF)
     - 0
     - 3,785.5
     - 21,679 (synthesis)
     - stage_times.rst
   * - 55
     - ``ccc_tlb``: the base and its ECO stage rebuilt from commit 9b417a9 (4 threads)
     - see stage_times.rst
     -
     -
     -
     -
     -
     -
     - stage_times.rst
   * - 56
     - ``ccc_top`` from the partitions' clock-tree views of runs 54 and 55, commit 9b417a9 (4 threads)
     - clock tree; ten global-route trials on its database (a to j), none without overflow
     - +2.6 (tree)
     - 0
     - +14.9 (tree, FF)
     - 75 to 772 edges (trials)
     - 8,671.2 (tree)
     - 59,164
     - top_mmu_routing.rst
   * - 57
     - ``ccc_top``: run 56's clock tree again with the trunk's and pad buffers' nets renamed
     - clock tree, identical to run 56's
     - +2.6 (tree)
     - 0
     - +14.9 (tree, FF)
     -
     - 8,671.2 (tree)
     - 59,164
     - top_mmu_routing.rst
   * - 58
     - ``ccc_top``: run 56's synthesis, the MMU pins spread over the TLB and both channels, the cells below the
       spine moved up before detailed placement (64) and global routing (0), M2 to M7 not derated
     - global route, 62 overflowing edges (M4 18, M6 44), all on MMU nets near the north edge
     - -0.3 (tree)
     - -0.3
     - +14.8 (tree, FF)
     - 62 edges
     - 8,632.4 (tree)
     - 58,691
     - top_mmu_routing.rst
   * - 59
     - ``ccc_top``: run 58's clock tree, the MMU nets routed alone first and left out of the global route
       (``make route-ccc_top``, 8 threads)
     - global route without overflow, setup +1.5 ps at SS after its repair; detailed routing started
     - +1.5 (global route)
     -
     - +15.0 (margin, global route)
     - 0
     -
     -
     - top_mmu_routing.rst
   * - 60
     - ``ccc_bank`` ECO revision: the conditional update on the routed base of run 54 (``make eco-rev-ccc_bank``,
       4 threads)
     - routed (no violation after 8 router passes, 75 minutes); 397 cells added, 11 moved, 86 resized, 1 removed
       against a bound of 496; sign-off see bank_eco_stage.rst
     - -1.8 (routed, flow's estimate)
     - -3.7
     -
     - 0
     -
     - 484 added or changed of 496
     - bank_eco_stage.rst
   * - 61
     - ``ccc_top``: run 59's detailed routing, finish and GDS (8 threads)
     - routed, 126 router violations left after 64 passes (1 h 45 min); not signed off
     - -3.2 (finish report)
     - -5.4
     -
     - 0
     -
     -
     - top_mmu_routing.rst
   * - 62
     - ``ccc_top``: ECO stage on run 61's routed database (``make eco-ccc_top``, 8 threads, 73 minutes)
     - routed with no violation (43 router passes); 59 MMU pins moved onto their trunks' tracks and 65 MMU nets
       rerouted, 3 clock leaves split, 82 cells resized and 10 buffers added for slew, 3 VT swaps for setup, 17
       hold buffers; sign-off (41 minutes): DRC, LVS, routing, IR, timing and every other check pass but
       ``rtl`` (a tool fault, signoff/pending) and items held by stale pending rows
     - +6.7 (sign-off, SS)
     - 0
     - +1.8 (sign-off, FF)
     - 0
     -
     -
     - top_mmu_routing.rst
   * - 63
     - ``ccc_bank`` ECO revision again on run 54, the ECO's own gates sized with a 100 ps margin while the base
       cells are held (``make eco-rev-ccc_bank``, 4 threads, 88 minutes)
     - routed, no violation; 397 added, 11 moved, 86 resized, 1 removed against a bound of 496; global-route
       estimate +59.2 ps, flow's final report -62.9 ps; sign-off not rerun
     - -62.9 (flow's final report)
     -
     - +7.7 (flow's final report)
     - 0
     -
     - 484 added or changed of 496
     - bank_eco_stage.rst
   * - 64
     - ``ccc_bank``: rebuilt from an empty build folder (``make signoff-build``, 4 threads, 88 minutes)
     - routed, **SIGNOFF PASS** (27 minutes), the figures of run 54
     - +0.2 (sign-off, SS)
     - 0
     - +11.4 (sign-off, FF)
     - 0
     - 3,786
     - 21,679 at synthesis
     - clean_rebuild.rst
   * - 65
     - ``ccc_tlb``: rebuilt with its ECO stage (4 threads, about 3 h 5 min)
     - routed, **SIGNOFF PASS** (15 minutes), the figures of run 55
     - +50.6 (sign-off, SS)
     - 0
     - +8.4 (sign-off, FF)
     - 0
     - 3,385
     - 18,550 at synthesis
     - clean_rebuild.rst
   * - 66
     - ``ccc_top``: rebuilt on the partitions' clock-tree views, RTL before the MMU port change
     - stopped in detailed routing for the change
     -
     -
     -
     -
     -
     -
     - clean_rebuild.rst
   * - 67
     - ``ccc_top``: from synthesis with the walk slot's bits tied inside the MMU port, and the ECO stage's margins
       at 15 ps (8 threads)
     - routed with 103 violations, all on MMU nets; the ECO stage (2,946 hold buffers from the 15 ps margin, 104
       minutes) routed with no violation after 9 passes; sign-off not run
     - +19.4 (flow's final report, ECO stage; +1.7 before it)
     - 0
     - +9.4 (flow's final report, FF; -5.2 before it)
     - 0
     -
     - 52,096 placed
     - clean_rebuild.rst
   * - 68
     - ``ccc_bank`` ECO revision on run 64 (``make eco-rev-ccc_bank``, 4 threads, 77 minutes)
     - routed, no violation; 484 of 496 changes, as run 63
     - -62.9 (flow's final report)
     - -3,949
     -
     -
     -
     - 484 added or changed of 496
     - bank_eco_stage.rst
   * - 67 (sign-off)
     - ``ccc_top`` sign-off of run 67's ECO stage (``signoff run signoff/ccc_top.toml``, 8 threads, 41 minutes, run
       twice: the first failed only on the stale pending row of the first passing run)
     - **SIGNOFF PASS**; flat timing on the same layouts misses (setup -10.9 ps at SS, hold -12.4 ps at FF)
     - +7.6 (sign-off)
     -
     - +4.5 (sign-off, FF)
     -
     - 8,946
     - 51,558 at synthesis
     - flat_fix.rst
   * - 69
     - ``ccc_bank`` ECO revision: write-hit and reserved-op inputs moved on base gates, isolation buffers (4
       threads)
     - routed, no violation; 373 added, 20 base cells changed, of 496
     - -38.0 (flow's final report), 23 endpoints from ``m_forward_recent``
     - -538
     -
     -
     -
     - 393 of 496
     - bank_eco_stage.rst
   * - 70
     - ``ccc_bank`` ECO revision: isolation buffers start at their registers (4 threads)
     - routed; the stage's extracted timing read -0.7 ps on one endpoint, and its sizing round stopped with
       EST-0104 before writing a database
     - -0.7 (stage, extracted)
     - -0.7
     -
     -
     -
     - 393 of 496
     - bank_eco_stage.rst
   * - 71
     - ``ccc_top`` flat-timing ECO on run 67 (``make eco-flat-ccc_top``, 8 threads)
     - 5 cells to SLVT and 12 hold buffers; detailed routing stopped at 447 faults after 64 passes
     -
     -
     -
     -
     -
     - 12 added
     - flat_fix.rst
   * - 72
     - ``ccc_bank`` ECO revision: the sizing round on extracted parasitics, a second round with base cells (4
       threads, 98 minutes)
     - routed, no violation; 373 added, 22 base cells changed, of 496
     - +2.1 (stage, extracted, and the flow's final report)
     - 0
     -
     -
     -
     - 395 of 496
     - bank_eco_stage.rst
   * - 73
     - ``ccc_top`` flat-timing ECO, second attempt, with the route stage's layers and clock wires kept (8 threads)
     - killed by the kernel's memory limit in detailed routing, with runs 74 and CI beside it
     -
     -
     -
     -
     -
     - 12 added
     - flat_fix.rst
   * - 74
     - ``ccc_bank`` ECO revision: the detailed router run again alone on run 72's database
     - crashed without global-route guides; nothing written
     -
     -
     -
     -
     -
     -
     - bank_eco_stage.rst
   * - 75
     - ``ccc_top`` flat-timing ECO, as run 73, alone (8 threads)
     - stopped after the router's first pass at 1,398 faults (run 71: 1,463), to end the session
     -
     -
     -
     -
     -
     - 12 added
     - flat_fix.rst
   * - 76
     - ``ccc_bank`` ECO revision: run 72's stage again, its extraction now on a written copy in a process of its
       own (4 threads, 111 minutes)
     - routed, no violation; 373 added, 22 base cells changed, of 496; sign-off passes routing and LVS
     - +2.1 (stage, extracted, and the flow's final report)
     - 0
     -
     -
     -
     - 395 of 496
     - bank_eco_stage.rst
   * - 77
     - ``ccc_top`` ECO stage on run 67's routed base with the flat-timing fixes of run 67 in it (``make
       eco-ccc_top``, 8 threads, 111 minutes)
     - routed, no violation after 10 router passes (17,364 to 0); 7 cells to SLVT and 70 flat-timing hold buffers
       beside the stage's own repairs
     - +20.1 (flow's final report)
     - 0
     -
     -
     -
     - 70 added by the fixes
     - flat_fix.rst
   * - 77 (sign-off)
     - ``ccc_top`` sign-off of run 77 (``signoff run signoff/ccc_top.toml --record``, 4 threads)
     - SIGNOFF PASS; flat timing meets setup (+0.2 ps) and misses hold by 0.7 ps at one endpoint
     - +8.1 (sign-off, SS)
     - 0
     - +7.1 (sign-off, FF)
     -
     -
     -
     - flat_fix.rst
   * - 78
     - ``ccc_top`` ECO revision (ECO b) on run 77 (``make eco-rev-ccc_top``, 8 threads, 26 minutes), kept nets
       routed under the LEF's rules
     - routed, no violation after 4 router passes (890 to 0); SIGNOFF PASS; flat timing misses hold by 0.8 ps at
       one endpoint
     - +0.0 (sign-off, SS, on the ECO's write-back path)
     - 0
     - +7.0 (sign-off, FF)
     -
     -
     - 6 added, 7 removed, of 1,258
     - top_eco_stage.rst
   * - 79
     - ``ccc_top`` flat-timing ECO on run 77's routed database (``make eco-flat-ccc_top``, 8 threads)
     - 6 hold buffers; detailed routing stopped at 62 faults, all at the TLB's output pins
     -
     -
     -
     -
     -
     - 6 added
     - flat_fix.rst
   * - 80
     - ``ccc_top`` flat-timing ECO on run 77's routed database by threshold-voltage swaps (``make
       eco-flat-ccc_top``, 8 threads, 5 minutes)
     - six registers to RVT; database written with 25 nets unrouted by the incremental global route's end, found
       when the ECO revision's stage refused it as its start
     -
     -
     -
     -
     -
     - 6 swapped
     - flat_fix.rst
   * - 81
     - ``ccc_top`` flat-timing ECO on run 77, no incremental global route for swaps (``make eco-flat-ccc_top``, 8
       threads, 5 minutes)
     - six registers to RVT, every net keeps its wires, router not run; delivered as the ``flat`` variant
     - +20.1 (flow's final report)
     - 0
     -
     -
     -
     - 6 swapped
     - flat_fix.rst
   * - 82
     - ``ccc_top`` sign-off of run 81 (``signoff run signoff/ccc_top.toml --release``, 6 threads, 58 minutes)
     - SIGNOFF PASS under the release bars, figures within 2% of the record of run 77; flat timing meets every
       session (setup +0.2 ps at SS, hold +2.0 ps at FF)
     - +8.1 (sign-off, SS)
     - 0
     - +9.4 (sign-off, FF)
     -
     -
     -
     - flat_fix.rst
   * - 83
     - ``ccc_top`` ECO revision (ECO b) on run 81 (``make eco-rev-ccc_top``, 8 threads, 34 minutes)
     - routed, no violation after 4 router passes (890 to 0), the same six cells and seven removals as run 78
     - +88.9 (stage's report after routing, placement parasitics)
     - 0
     - +44.6 (stage, through the arbiter)
     -
     -
     - 6 added, 7 removed, of 1,258
     - top_eco_stage.rst
   * - 84
     - ``ccc_top`` ECO revision's sign-off of run 83 (``signoff run signoff/ccc_top.toml -D rev=eco ... --release``,
       6 threads, 52 minutes)
     - SIGNOFF PASS under the release bars, figures within 2% of the record of run 78, levels check reading the
       ECO bank's run 76 and the TLB's run 65
     - +0.0 (sign-off, SS, on the ECO's write-back path)
     - 0
     - +9.3 (sign-off, FF)
     -
     -
     - 6 added, 7 removed, of 1,258
     - top_eco_stage.rst
   * - 64 (release)
     - ``ccc_bank`` release run of run 64 (``signoff run signoff/ccc_bank.toml --release``, 4 threads, 16 minutes)
     - SIGNOFF PASS under the release bars, figures within 2% of the record
     - +0.2 (sign-off, SS)
     - 0
     - +11.4 (sign-off, FF)
     -
     -
     -
     -
   * - 65 (release)
     - ``ccc_tlb`` release run of run 65 (``signoff run signoff/ccc_tlb.toml --release``, 4 threads, about 16
       minutes)
     - SIGNOFF PASS under the release bars, figures within 2% of the record
     - +50.6 (sign-off, SS)
     - 0
     - +8.4 (sign-off, FF)
     -
     -
     -
     -
   * - 76 (release)
     - ``ccc_bank`` ECO revision's release run of run 76 (``signoff run signoff/ccc_bank.toml -D rev=eco
       --release``, 4 threads, about 17 minutes)
     - SIGNOFF PASS under the release bars, figures within 2% of the record
     - +1.3 (sign-off, SS)
     - 0
     - +11.2 (sign-off, FF)
     -
     -
     - 373 added, 22 changed, of 496
     -
   * - 85
     - ``ccc_top`` ECO revision (ECO b) on run 81, repaired to 25 ps on its own paths (``make eco-rev-ccc_top``, 8
       threads, 33 minutes)
     - routed, no violation after 4 router passes (890 to 0), the same six cells and seven removals as run 83, two
       of the ECO's own cells resized; write-back path +32.8 ps after repair with placement parasitics
     - +106.3 (stage's report after routing, placement parasitics)
     - 0
     - +44.6 (stage, through the arbiter)
     -
     -
     - 6 added, 7 removed, of 1,258
     - top_eco_stage.rst
   * - 86
     - ``ccc_top`` ECO revision's sign-off of run 85, three starts beside the rebuild of run 88
     - no verdict: the kernel stopped the first two for memory (the first after every check but DRC had passed,
       the second after four minutes), and the third was stopped by hand as the top's router of run 88 grew
     -
     -
     -
     -
     -
     -
     - top_eco_stage.rst
   * - 87
     - flat timing of the block with ECO a alone (ECO bank run 76, TLB run 65, base top run 82; ``make
       flat-timing`` with ``FLAT_SIGNOFF`` on those runs, 2 threads)
     - every session meets
     - +2.1 (SS)
     - 0
     - +2.0 (FF)
     -
     -
     -
     - ../doc/integration.rst
   * - 88
     - every level from an empty build folder (``make signoff`` in stages, second checkout of commit d709515)
     - stopped by hand before landing; the stages that ended repeat the delivered databases
     -
     -
     -
     -
     -
     -
     - clean_rebuild.rst
   * - 90
     - ``ccc_bank`` mutant check with the evicted-waiter case (``signoff run --only mutants``, base and
       ``-D rev=eco``, 3 jobs)
     - 28 of 30 drawn and 20 of 20 control mutants caught in each revision; the issued-flag mutant caught in
       test=misses
     -
     -
     -
     -
     -
     -
     - ../doc/design_review.rst
   * - 89
     - every level of both revisions from an empty build folder on a new machine (``make signoff`` in stages,
       second checkout of commit cd904f6)
     - bank, TLB, ECO bank and base top signed off again under the release bars with the delivered figures;
       every base database equals the delivered one; flat timing of the base meets; ECO top signed off (SIGNOFF PASS);
       cut off by the session's end during flat timing of the ECO revision
     - +0.2 (bank), +50.6 (TLB), +1.3 (ECO bank), +8.1 (top), +0.2 (flat), +7.4 (ECO top)
     -
     - +11.4 (bank), +8.4 (TLB), +11.2 (ECO bank), +9.4 (top), +2.0 (flat), +9.3 (ECO top)
     -
     -
     -
     - clean_rebuild.rst
   * - 91
     - block with ECO a alone (``signoff run signoff/ccc_top.toml -D rev=eco_a`` on run 89's base top, ECO bank
       and ``make gds-eco-a``, 4 jobs)
     - stopped by hand after 26 minutes to keep run 89 on time, with swap in use; lock, design, size, placement,
       grid, structure, equiv and crossings had passed, the rest had not ended
     -
     -
     -
     -
     -
     -
     - ../doc/integration.rst
   * - 92
     - top ECO stage with 15 ps of hold on the partition-edge endpoints and 5 ps elsewhere, on run 89's routed top
       (commit 5dcc786), then the flat-timing ECO with a slew swap (commit e546d10); every level signed off again
     - ECO stage 78.7 minutes, 199 hold buffers (run 89: 130.2, 2,946); first top sign-off failed slew at one pin
       (323.1 ps) and the record; after the swap base and ECO top SIGNOFF PASS under the release bars; partitions
       again SIGNOFF PASS with the lock compared; ECO a alone failed the record only; hand-off of both revisions
     - +18.7 (top), +16.4 (ECO top), +0.2 (flat), +2.1 (flat ECO)
     -
     - +4.8 (top), +4.8 (ECO top), +2.9 (flat), +2.7 (flat ECO)
     -
     -
     -
     - top_edge_hold.rst
   * - 93
     - every level on the repaired RTL (commit e830d35), ``make signoff``'s physical stages from an empty build
       folder at commit 63b1c2a on a new machine
     - bank and TLB (with its ECO stage) routed and signed off; ECO bank routed, its sign-off stopped at coverage
       (test=random seed 2 of the ECO revision); top global route without overflow, detailed
       route stopped at 115 violations after 19 passes (3 h 7 min), on the MMU nets over the TLB and at
       bank 3's north-east corner
     - +0.2 (bank), +47.9 (TLB); top +1.5 at global route
     -
     - +11.4 (bank), +9.1 (TLB); top +14.5 at global route
     - 0 (top global route)
     - 3,363 (TLB)
     - 18,690 (TLB at synthesis)
     - rtl_repair_relayout.rst
   * - 94
     - the top again from synthesis with the rows cut at the lower banks' north corners (commit 2109f85), the ECO
       bank's stage, and the sign-off of bank, TLB and ECO bank with the new bench (commit 2fd2353)
     - bank, TLB and ECO bank SIGNOFF PASS under the release bars; top global route without overflow, detailed
       route stopped at 190 violations in its tenth pass (bank 3's north-east corner and the MMU nets)
     - +0.2 (bank), +47.9 (TLB), +1.3 (ECO bank); top +1.6 at global route
     -
     - +11.4 (bank), +9.1 (TLB), +11.2 (ECO bank)
     - 0 (top global route)
     -
     -
     - rtl_repair_relayout.rst
   * - 95
     - the top's global route from run 94's clock-tree database with capacity kept back at the lower banks' north
       corners (commit 53cc76d), then its detailed route and later stages
     - global route without overflow, 87 nets past bank 3's north-east corner (166 in run 94); detailed route
       in 94 minutes, 118 violations left, all on 51 MMU nets (the ECO stage's class), none at the corners;
       finish -22.1 ps setup on the final views; ECO stage stopped at its incremental global route (GRT-0232)
     - top +0.4 at global route, -22.1 at finish
     -
     -
     - 0 (top global route)
     -
     -
     - rtl_repair_relayout.rst
   * - 96
     - the top's ECO stage on run 95's database with the incremental route's overflow allowed (commit e581de1)
     - incremental global route 82 tracks over (GRT-0232 without the option); detailed route 85 minutes, 10
       violations left, all on ``mmu_req_ready``, whose resized port buffer took it across the TLB below M7;
       stopped (FLW-0974)
     -
     -
     -
     - 82 (incremental route)
     -
     -
     - rtl_repair_relayout.rst
   * - 97
     - TLB and top laid out again on the second repairs of the register port and the TLB (commits 8e9fca9 and
       4942bcd), the top's ECO stage with the MMU port nets kept out of its repairs (commit 84729bd)
     - TLB to its ECO stage and final views, SIGNOFF PASS under the release bars; top's global route without
       overflow, detailed route with 128 violations left, all on 55 MMU nets, finish -8.1 ps on the final views;
       top ECO stage routed clean, flat-timing ECO 6 swaps; base top's scan shift passes (24 chains), SLVT 19.7%
     - TLB +21.7 (sign-off); top +1.55 at global route, -8.1 at finish, +11.5 after the ECO stage
     - top 0 after the ECO stage
     - TLB +8.5 (sign-off); top +5.3 after the ECO stage (flow's report)
     - 0 (top global route)
     -
     -
     - rtl_repair_relayout.rst
   * - 98
     - ECO b on run 97's top; the base top's first sign-off run on the present RTL (``--record``, without the
       release bars); then TLB and top laid out again on the register block's restart-state code and the TLB's
       assertions after a shift (commits 15930df and 28dfa63)
     - ECO b 6 cells added, 7 removed, 136 nets rerouted; sign-off FAIL on gatesim (restart state recoded one-hot,
       TLB assertion after the shift), power and drop (same runs) and electrical (322.2 ps at FF on 4 loads);
       TLB relaid, SIGNOFF PASS under the release bars, and the bank's too; top relaid to its ``flat`` database
       (116 MMU violations after detailed route, routed clean by its ECO stage, flat-timing ECO 6 hold and 2 slew
       swaps)
     - TLB +41.7 (sign-off); top +1.29 at global route, -4.59 at finish, +12.7 after the ECO stage
     - 0
     - TLB +9.3 (sign-off); top +3.0 after the ECO stage (flow's report)
     -
     -
     -
     - rtl_repair_relayout.rst
   * - 99
     - ``make signoff`` from an empty build folder on a new machine, commit dd2d00b (RTL of 28dfa63)
     - bank, ECO bank and TLB SIGNOFF PASS under the release bars; top laid out to its ``flat`` database (detailed
       route clean after 7 passes, ECO stage routed clean, 6 hold swaps) and ECO b (6 cells added, 7 removed, 134
       nets rerouted); scan shift of both tops' 24 chains passes, SLVT 19.9% in both; the tops' release sign-off
       runs had not ended when the session stopped (base top: 25 checks passed, slack and LVS among them)
     - TLB +41.7, bank +0.2, ECO bank +1.3 (sign-off); top +5.30 at global route, +3.28 at finish, +10.73 after the
       ECO stage, +15.4 in sign-off's slack check of the unfinished run
     - 0
     - bank +11.4, ECO bank +11.2, TLB +9.3 (sign-off); top +8.8 at FF (the same unfinished run)
     - 0 (top global route)
     -
     -
     - rtl_repair_relayout.rst
   * - 100
     - the stages of ``make signoff`` from an empty build folder on a slower machine, tree of commit 5090719 (the
       ECO top's timing ECO and frozen exceptions); the timing ECO's trials on a netlist of our own and on this
       run's routed bank
     - stages 1.4 to 2 times as long as run 99's; bank and TLB routed, top in detailed route (25,826 and 3,743
       violations after its first two passes, as in run 99) when the session stopped; no top laid out, no sign-off run
     -
     -
     -
     -
     -
     -
     - rtl_repair_relayout.rst
   * - 101
     - ``make signoff`` from an empty build folder on a new machine, layout stages from the tree of commit c1b40d4,
       the rest from 2dc758a: the flat-timing ECO's fixes from flat timing of its own start layout, ECO b's timing
       ECO and the ECO top's exceptions named
     - every stage of ``make signoff`` stamped in 7.3 h: bank, ECO bank, TLB, base top and ECO top SIGNOFF PASS under
       the release bars; flat timing passes in every combination; target check, scan shift and four-state check
       pass; both revisions handed off
     - TLB +41.7, bank +0.2, ECO bank +1.3, base top +15.4, ECO top +15.8 (sign-off); flat +0.2, ECO revision +2.1,
       ECO a alone +2.1
     - 0
     - bank +11.4, ECO bank +11.2, TLB +9.3, base top +9.4, ECO top +9.2 at FF (sign-off); flat +1.2 (from -1.8
       before the flat-timing ECO), ECO revision +1.8, ECO a alone +1.7 at FF
     - 0 (top global route)
     -
     - 60,480 (base top), 60,479 (ECO top), placed
     - rtl_repair_relayout.rst
