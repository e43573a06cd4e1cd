Every level at the freeze outline
=================================

This record covers the TLB routed at the freeze outline and through sign-off (run 43), the top's first build at
the freeze outline (run 44), and a rebuild of all three levels on a new machine from commit 22a4f78 (runs 45 to
47). Runs 43 and 44 were made on a machine that was then replaced, and their databases and sign-off reports went
with it; their figures below are those read from the reports at the time.

TLB routed (run 43)
-------------------

The TLB of run 42 was detailed-routed at 8 threads in 8 iterations (11,032, 2,235, 2,009, 70, 15, 11, 11 and 0
violations) and taken to GDS. Its whole sign-off run ended in FAIL on two checks:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Setup SS / hold FF
     - +55.4 ps / +9.7 ps
   * - Clocks
     - clock-pin slew 66.8 ps at TT against 60 ps, at 9 pins of one leaf of the first level's table
       (``u_miss_table/g_entry[7]``, a BUFx24 with 10 sinks spread along the row)
   * - Electrical
     - 45 pins at 0.339 ns against 0.32 ns on one repair net of the first level (a BUFx10 driving 119 pins), which
       read under the limit on placement estimates
   * - Static IR drop
     - 0.203% on VDD, 0.190% on VSS, against the TLB's 0.5%
   * - Coverage, mutants
     - 99.0% of lines and 96.9% of branches; 96.7% and 75%
   * - Power
     - 20.77 mW, of which 17.95 mW is the SRAM views' own
   * - Cells
     - 21,208 placed, 17,067 of them logic

Both misses are in nets that the flow repairs on placement estimates. The ECO stage (``make eco-ccc_tlb``,
``flow/lib/eco_repair.tcl``) now splits every clock leaf whose sinks see more than 55 ps at SS, by a copy of the
leaf's buffer that takes the half of the sinks beyond the median along the leaf's longer side, and then repairs
slew, setup and hold on the extracted database before it reroutes the nets that changed. The TLB is delivered
from that stage: the top, the sign-off configuration and ``make signoff`` read its ``eco`` variant.

The top at the freeze outline (run 44)
--------------------------------------

The top was synthesized, floorplanned, placed and given its clock tree at the freeze outline (340.416 x 259.2
um) against the partitions' clock-tree views. Synthesis gave 51,566 cells of the top's own, and placement setup
+0.1 ps with 52,126 cells.

The grid was chosen in a study on this floorplan database, with the partitions alone drawing current (the bank
at 29.13 mW and the TLB at 8.77 mW, each with its SRAMs at the specification's estimates) and the bumps of
``scripts/bump_sources.tcl``. M7 straps every 10.8 um with 1.6 um M8/M9 straps every 25 um dropped 23.5 mV on
VDD; M7 every 10.8 um under 2 um M8/M9 straps every 12.5 um, 16.8 mV on VDD and 17.6 mV on VSS; M7 every 5.4 um
under the same M8/M9, 10.7 mV on VDD and 12.7 mV on VSS, which the flow now builds (``flow/ccc_top/pdn.tcl``).
The top's share is 2.5% of 0.7 V, 17.5 mV. The study's script was not kept, and the figures are to be confirmed
by sign-off's own analysis on the routed top.

The clock now enters through a chain of eight BUFx16f repeaters from the ``clk`` pin to the spine's centre (298.5
um, 241 ps at SS), and the tree is built from there. After the tree the top's registers had a mean arrival of
681.7 ps at SS, the partitions' clock pins were 249 to 314 ps ahead of it, setup was -35 ps and hold repair had
added 10,598 buffers, 4,184 of them in the memory engine.

Global routing overflowed, only on the MMU nets over the TLB. Moving the MMU port buffers out of the channel
beside the TLB into the spine below their pins (``flow/ccc_top/mmu_buffers.tcl``) did not clear it. Run 47 found
the causes.

Rebuild on a new machine (runs 45 to 47)
----------------------------------------

The build folder was lost with the machine, and every level was built again from commit 22a4f78: the bank at 4
threads (``make synth-ccc_bank ... final-ccc_bank``), the TLB at 8 and the top at 4.

**Bank (run 45).** The flow and RTL are those of run 41, and the run repeated it: 24,363 cells and 3,753.2 um2
after the tree, setup +1.9 ps and hold +15.0 ps on estimates, and the same first router iterations (12,403 and
2,785 violations, then 2,255, 94, 16, 7, 7 and 0, in 2 h 53 min). Its whole sign-off run ended in **SIGNOFF
PASS** with the figures of run 41 (setup +0.2 ps at SS, hold +11.4 ps at FF), and its LEF from the routed
database equals the one from the clock-tree database byte for byte. The routed views' clock tree paths are
shorter than the clock-tree database's estimate (126 to 244 ps against 155 to 284 ps at SS).

**TLB (run 46).** The run repeated runs 42 and 43 through detailed routing (21,007 cells after the tree, the same eight
router iterations, 2 h 9 min at 8 threads with a peak of 19 GB). The ECO stage split 2 clock leaves, inserted 28
buffers on 22 nets over the slew limit and 4 hold buffers, and rerouted the 1,044 nets on the changed cells
(5,224, 679, 552, 28, 1, 1 and 0 violations over about 1 h 40 min at 8 threads). The ECO variant's final SDC is
now copied from the ECO's own (``make eco-LEVEL``), since the stock copy step reads a routed SDC that the variant
does not have.

Its whole sign-off run (``signoff run signoff/ccc_tlb.toml --record``) ended in FAIL on one item only:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Setup SS / hold FF
     - +55.4 ps / +8.1 ps
   * - Clocks
     - clock-pin slew 78.7 ps at TT against 60 ps at one pin (``u_miss_table/g_entry[5].ppn[17]``); clock skew
       38.4 ps, port skew 19.6 ps
   * - Electrical
     - pass (the 45 pins of run 43 are repaired)
   * - Static IR drop
     - 0.204% (1.43 mV)
   * - Equivalence, structure, crossings, placement, macros, grid, routing, DRC, LVS, power, bench, gate-level
       bench
     - pass
   * - Coverage, mutants
     - 99.0% of lines and 96.9% of branches; 96.7% and 75%
   * - Cells, power
     - 21,242 placed, 17,067 of them logic; 20.77 mW

The failing pin is the one sink of a 5-sink leaf (``clknet_2_1__leaf_..g_entry[5].answer_clk``, a BUFx24 at y =
84.6 um) that lies 70 um from the other four (y = 29.3 um against 98 to 100 um): the tree builder clustered a
far register of the same clock gate into that leaf. The leaf still drives all five after the ECO; whether the
ECO read this pin over its 55 ps threshold at SS was not checked. Its split at the median along the leaf's
longer side could not have helped: it keeps a single outlier with the nearer half, on the original buffer. A
split at the widest gap between sinks would give the outlier a buffer of its own; it is not built yet.
``--record`` wrote the run's figures to ``runs/signoff.csv`` although the run failed.

**Top (run 47).** Placed on the partitions' clock-tree views of runs 45 and 46, the top repeated run 44 (52,129
cells, setup +1.3 ps); with the MMU pins moved as below, placement gave 52,100 cells and -11.4 ps at one MMU
output on placement estimates. Two causes kept the MMU nets from running straight down over the TLB:

- The global router blocks its top layer over a macro whose obstructions reach the layer below, so with M7 as the
  top layer it saw no M7 over any partition, whose obstructions end on M6. With the MMU nets alone on the placed
  database, M7's whole demand over the TLB (434) was overflow, and it stayed so with the M7 straps removed. The
  router now runs up to M8 with M8 given no capacity (``flow/ccc_top/grt_layers.tcl``), and detailed routing keeps
  to M7 (``flow/ccc_top/drt_layers.tcl``). M7's capacity rose from 401,829 to 770,719 tracks.
- The router counts a global-routing cell's tracks less the strap shapes in it. ``mmu_pins.tcl`` had put pins on
  tracks clear of the straps by the spacing rule, some of them in the 0.48 um gap between the two straps of a
  pair, whose cells have no capacity. Pins now keep 0.6 um, one cell, from every strap (583 tracks for 107 pins),
  and the MMU nets alone then routed with no overflow.

With both, the whole placed and clock-tree database still overflowed on 655 cell edges, all MMU nets over the TLB:
the clock-tree stage had given the MMU input nets hold buffers, which the legaliser put in the nearest rows, the
channels on either side of the TLB, so the nets crossed the TLB sideways again. The nets from the MMU pins now
take no repair buffer (``mmu_buffers.tcl`` marks them), and hold is repaired behind the port buffers in the
spine.

With all three fixes, global routing of the whole top (``make ... do-5_1_grt`` from the clock-tree database of
run 47, 4 threads, 31 minutes) still overflowed on 688 cell edges (M6 668, M4 20), again only on MMU nets over
the TLB, while the MMU nets alone routed with no overflow on the same database and only one other net (an MMU
port net) used M7 over the TLB. The guides of a few nets turn back from their port buffers in the spine's top
rows, where the TLB's 472 pins leave the macro and where every MMU via stack lands, and detour over the TLB. In a
global route of the same database with the MMU port buffer chains (317 cells) moved 40 rows (10.8 um) further
into the spine and legalised again (a script of its own, not the flow), the overflow fell to 472 cell edges (M6
453, M4 19) on 58 MMU nets. That strip is therefore part of the cause but not all of it, and the rest was not
found in this run. A route that cannot detour is the next thing to try: the MMU nets drawn as fixed M7 wires
from their pins straight down into the spine before global routing. The top has not been detailed-routed at the
freeze outline.

Clock tree of the top
---------------------

After the tree of run 47, on the partitions' clock-tree views, the register clock arrivals at SS were (placement
parasitics, clock wires at M5's resistance, as the flow builds and times the tree):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - SS min / mean / max (ps)
   * - all of the top's own
     - 10,701
     - 599.3 / 673.1 / 770.9
   * - memory engine
     - 7,067
     - 599.3 / 666.0 / 727.7
   * - front ends
     - 1,000
     - 647.2 / 702.5 / 724.9
   * - match table
     - 796
     - 626.7 / 648.7 / 723.5
   * - miss address units
     - 476
     - 648.6 / 708.6 / 770.9
   * - request crossbar
     - 428
     - 647.5 / 698.4 / 715.3
   * - return crossbar
     - 248
     - 650.6 / 684.0 / 719.3
   * - partitions' clock pins
     - 5
     - 338.8 to 401.6

A first pass of the same run, whose placement differed only in the MMU pins, gave 575.5 to 761.2 ps with the
same mean, so the tree's spread moves by tens of picoseconds with small changes of placement.

The spread of about 170 ps at SS, with the miss address units, front ends and crossbars late and the memory
engine early, is what the hold repair pays for (the tree and its repair added 10,380 buffers, about 940 of them in the tree), and it puts the front ends'
registers, which take the ROP ports, up to 52 ps after the mean arrival that the port budgets count from
(88 ps in the first pass), against sign-off's 47 ps. Three tree settings were compared on the
placed database with the tree alone (``clock_tree_synthesis``, no repair): clusters of 30 um with a buffer every
40 um (the flow's), automatic clusters with a buffer every 40 um, and the tool's defaults. They gave the same
picture (mean 667 to 672 ps, maximum 750 to 755 ps, front ends 719 to 727 ps on average), so the spread is not a
matter of these settings. The tree builder balances the gated branches of the memory engine (per-line clock
gates over its return buffer) against the ungated registers at the west end only coarsely. The next step is a
clock structure of the top's own: a trunk along the spine with taps for the register groups, their delays set
by hand, and the tree built below the taps with ``-clk_nets``.
