Top MMU nets over the TLB
=========================

The MMU port's 107 pins stand on M7 at the north edge over the TLB, and each of their nets must run straight down
on M7 across the TLB (which blocks M1 to M6) to the port buffers in the spine. The global route of run 47
overflowed on 688 cell edges, all of them east-west edges over the TLB on MMU nets, although the MMU nets alone
routed clean on the same database.

First cause: MMU logic in the channels
--------------------------------------

The MMU port's output inverters (``u_mmu_port/_248_`` to ``_290_``) and the output buffers lay in the channel west
of the TLB, up to the north edge, 100 um above the spine, pulled there by the pins. Their nets to the port buffers
below the pins then crossed the TLB sideways, where no layer runs east-west. The congestion report named only the
MMU pin nets, which is why the MMU-only trial looked clean. In run 49:

- ``flow/ccc_top/mmu_pins.tcl`` removes the rows, end caps and taps of both channels beside the TLB (760 rows,
  1,520 end caps), so that no cell can be legalised there. A placement blockage was tried first and failed the
  legaliser's row check on the end caps already placed there.
- ``flow/ccc_top/pre_detail_place.tcl`` moves every cell that global placement left above the spine straight down
  into the spine's top rows before legalisation (52 cells in run 49). The global placer does not see blockages or
  missing rows, and without this step legalisation failed on 28 MMU cells beyond its 100-row reach.

Global routing of run 49 still overflowed, on 697 edges (M6 679, M4 14, M7 4), again east-west over the upper
half of the TLB (y from 212 to 257 um) on MMU nets:

::

   M4              743084        242227           32.60%             1 /  0 / 14
   M6              456471         89004           19.50%             2 /  0 / 679
   M7              770603         23079            2.99%             0 /  1 /  4
   Total          4373043       1029240           23.54%             3 /  1 / 697

.. image:: ../doc/top_grt_congestion.png
   :width: 480

The picture marks the overflowing cells of run 58's global route (62 edges, before the MMU nets were routed
first) over the partitions' outlines (``scripts/congestion_outline.tcl`` and ``scripts/congestion_picture.py`` draw
it from the database and the router's congestion report). Run 50's 671 edges gathered at the TLB's upper corners,
where MMU nets came out of the channels beside the TLB, and run 58's lie along the north edge over the TLB.

Second cause, not yet found
---------------------------

We routed subsets of the nets of run 49's database alone (``global_route`` with the flow's layers, 10 congestion
iterations):

.. list-table::
   :header-rows: 1

   * - Nets routed
     - Overflow
   * - The 107 MMU nets
     - 0 (0 on run 47's database too)
   * - MMU nets and the 472 nets on the TLB's pins (579 nets)
     - 2,952 edges
   * - MMU nets and 1,669 other nets with a pin within 12 um of the TLB, TLB pins excluded
     - 2,682 edges
   * - MMU and TLB pin nets, with the TLB's M5 (or M4 to M6) obstruction pulled back 0.7 um from its pin edge
     - 2,952 edges, unchanged
   * - The 472 TLB pin nets alone
     - 0
   * - MMU and TLB pin nets, the MMU port buffers moved 11, 22 or 33 um below the TLB
     - 2,950 edges at every depth
   * - MMU and TLB pin nets, the global router's grid origin moved up 0.2, 0.35 or 0.5 um
     - 2,914 edges at every origin
   * - MMU and TLB pin nets, the two channels beside the TLB closed to routing on M2 to M7
     - 425 edges, all east-west within 18 um of the north edge (y from 241 to 257 um)
   * - MMU and TLB pin nets, the M8 straps removed from the database
     - 2,914 edges, unchanged
   * - MMU and TLB pin nets, M7's capacity adjustment 0.1 instead of the platform's 0.25
     - 2,914 edges, unchanged
   * - MMU and TLB pin nets, M7's capacity adjustment 0
     - 316 edges

In the 579-net case the guide of ``mmu_req_data[20]`` leaves its port buffer (146.2, 154.2 um) westward on M6
along the spine's top row to the channel at x = 128.8 um, climbs M7 in the channel to y = 246.8 um, and crosses the
TLB eastward on M6 twice to reach its pin at x = 146.4 um, although the straight M7 track up from the buffer is
clear of straps by construction. Each group routes clean alone, and together they overflow at under 2% of the
routing resources, whatever the depth of the port buffers, the grid's origin or the obstruction at the TLB's pin
edge. So the cause is not a shortage of tracks in the row below the TLB, nor the crowding of the port buffers. With
the channels closed the MMU nets take their straight M7 tracks for nearly their whole length (M7 demand 19,375
against 19,582 for the MMU nets alone) and jog only near their pins, in the rows of the M8 straps (242.5 to
244.5, 248.75 to 250.75 and 255 to 257 um), although removing those straps changes nothing. The detour
therefore starts at the pins on the north edge, and it appears only when other nets are routed too. The port
buffers stand within one routing cell of their pins' tracks for 95 of the 107 nets (the other 12 up to 1.65 um
off), and the columns of the pins are clear of the M7 straps by 0.6 um, yet the router takes nets such as
``mmu_req_data[0]`` (pin at x = 133.52 um, buffer at 133.59 um) up a column 3 um to the west and back east on M6
in the last 2 um below the pin. It is still to be found in how the global router treats the nets
that climb from the spine's top rows onto M7 beside the TLB's edge. Moving the port buffers 10.8 um deeper into
the spine (run 47's trial) cut the overflow to 472 edges only.

The capacity adjustment is the first setting that moves the result: the platform derates every routing layer by
25% in global routing, and with no derating on M7 the MMU nets find their columns. A whole global route of run 51's
database with M7 at no derating (the flow's settings otherwise, 30 congestion iterations) overflowed on 394 edges
instead of 616: 175 on M6, all MMU nets over the TLB, and 219 on M2 along one net, ``scan_out[5]``, which had
routed clean before:

::

   M2              711549        257825           36.23%             1 /  0 / 219
   M6              456471         93115           20.40%             2 /  0 / 175
   M7             1088848         30302            2.78%             0 /  0 /  0
   Total          4691284       1031160           21.98%             3 /  0 / 394

So the MMU nets need nearly every M7 track that the router counts in their columns, which points to the router
counting far fewer M7 tracks over the TLB than the 8 or 9 that a 0.57 um routing cell holds. The flow keeps the
platform's derating until that count is understood.

Router capacity over the TLB
----------------------------

We then read the global router's own grid and capacities on run 51's clock-tree database (the OpenROAD Tcl and
odb interfaces, no routing). Its routing cell is 0.57 um square, fifteen times the median M2 to M4 pitch of 38
database units, and it cannot be changed by writing a cell grid into the database. ``global_route -grid_origin``
gives results identical to the default origin in this OpenROAD, which explains why the origin trial above changed
nothing. With no nets routed and no power grid, the router withholds 5 of the 9 M7 tracks of each routing cell
over the TLB and 4 over a bank, and none in the spine. With the grid, the M7 straps (VDD and VSS pairs, each
0.544 um wide, every 5.4 um) take more. The TLB's abstract has obstructions on M1 to M6 only, its signal pins on
M5 and its supply pins on M6.

Subsets of run 51's nets, routed with 10 congestion iterations and the flow's layer settings (M2 to M7 derated by
0.25, M8 by 1.0):

.. list-table::
   :header-rows: 1

   * - Nets routed, setting changed
     - Overflow (edges)
   * - MMU nets and the TLB's pin nets
     - 0 (M7 demand 19,582, straight columns)
   * - MMU nets and the 3,093 spine nets with a pin within 12 um below the TLB (no bank or TLB pins)
     - 2,812 (M6 2,678, all on MMU nets)
   * - Either half, or any quarter, of those spine nets with the MMU nets
     - 0
   * - The same 3,093 nets, MMU port buffers 4 or 11 um deeper in the spine
     - 2,812
   * - The same, M2 to M6 derated by 0.20, 0.15 or 0.10
     - 2,812 to 2,885
   * - The same, M2 to M6 not derated (M7 kept at 0.25)
     - 0 (the MMU nets straight down on M7, M7 demand 9,325)
   * - The same, M7 alone not derated
     - 329
   * - The same with the alternative global router (``-use_cugr``)
     - 8, but 5,007 on the 23,281 nets of the 12 um band
   * - The same with region adjustments over the spine (``set_global_routing_region_adjustment``)
     - capacities read back without meaning, not used

No standard cell has a pin in the row of routing cells that straddles the TLB's south edge, so crowding of pins
at that edge is ruled out. In the full route of run 51 the congestion report lists only MMU nets, on east-west
edges over the TLB, while the spine under the TLB uses 75 to 82% of M2 with the derating counted, with few full
cells. The MMU nets therefore leave their M7 columns when the spine's lower layers are full in the router's count
near the via stacks that take them down to their port buffers, and M6 over the TLB, where the abstract leaves no
capacity, is the only way round. Removing the derating of M2 to M6 gives those via stacks room in the subset.

Whole global routes of run 56
-----------------------------

Run 56 rebuilt every level on a new machine from commit 9b417a9 (bank and TLB with 4 threads each, the top with
4 threads from the partitions' clock-tree views). Its placement took 12 minutes and its tree 5, with setup at
+2.6 ps at SS and hold at +14.9 ps at FF after the tree (5,428 hold buffers). We routed its clock-tree database
globally in folders of our own, with 2 or 3 threads, the flow's settings otherwise and 30 congestion iterations:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the flow
     - Overflow (edges)
     - Where
   * - a
     - M2 to M6 not derated, M7 at 0.25
     - 772 (M4 144, M6 628)
     - MMU nets over the TLB
   * - b
     - M2 to M7 not derated
     - 524 (M2 219, M4 235, M6 70)
     - two scan nets over bank 2 (438), MMU nets at the TLB's edges and the north edge
   * - c
     - M4 to M6 not derated
     - 624 (M4 66, M6 558)
     - MMU nets
   * - d
     - b, and M2 to M6 closed in the channels beside the TLB
     - 534
     - as b
   * - e
     - d, and the cells in the channel between banks 2 and 3 moved up into the spine
     - 88 (M6)
     - MMU nets
   * - f
     - a, and the channels closed as in d
     - 700 (M6 698)
     - MMU nets
   * - g
     - e, with the MMU pins spread over the TLB less 8 um at each side
     - 281 (M6)
     - MMU nets, 238 to 257 um
   * - h
     - b, and the channel cells moved as in e (channels open)
     - 86 (M4 24, M6 62)
     - MMU nets
   * - i
     - h, with the MMU pins 1.2 um clear of the M7 straps (315 free tracks instead of 583)
     - 161 (M4 32, M6 129)
     - MMU nets
   * - j
     - h, with the MMU pins spread over the TLB and both channels beside it (698 free tracks)
     - 75 (M4 2, M6 73)
     - MMU nets near the north edge

The scan nets of trial b show a second cause. The global placer left 13 of the MMU port's output inverters over
bank 3, and the placement repair buffered the scan nets from the banks' pins to the scan ports (south edge, west of
bank 2) along straight lines across bank 2. The legaliser put both kinds deep in the channel between banks 2 and 3
(y from 1.6 to 75 um). ``scan_out[12]``, driven from (169.8, 1.6) um in that channel to its port at (38.7, 0) um,
then had no path but over bank 2, 219 cells with no capacity. ``flow/ccc_top/spine_cells.tcl`` now moves every
cell more than ten rows below the spine (except clock drivers) up into the spine's bottom rows, before the
detailed placement (67 cells in run 56's database) and again before global routing (22 cells), and M2 to M7 are no
longer derated in global routing (``flow/ccc_top/grt_layers.tcl``).

The MMU nets that still overflow leave their columns by 1 to 10 routing cells. The ones at the TLB's edges (for
instance ``mmu_req_data[3]``, pin at x = 134 um) climb M7 in the channel and cross east on M6 at 230 to 245 um,
and the others jog near the north edge, at the rows of the M8 straps (242.5 to 244.5, 248.75 to 250.75 and 255 to
257 um). Pins packed more closely (trial g) or kept further from the straps on fewer tracks (trial i) made it
worse, and the span over both channels (trial j) gave the fewest. The global router's segments of the flow's
settings (``grt::write_segments`` on run 56's database, 93 edges) show that no net but the MMU nets and one TLB scan
net uses M7 over the TLB. At mid-height over the TLB, 56 routing-cell columns carry one MMU net, 20 carry two and
2 carry three, so the columns are not all limited to one net. Yet ``mmu_rsp_data[32]``, whose pin shares a column
with ``mmu_rsp_data[33]``, runs three columns east for 96 um and comes back on M6 at both ends. The router's
capacity of each M7 column near the straps therefore decides the result, and we have not read it out: the
router's Python interface takes an output vector that we did not get to work.

MMU nets routed first (run 59)
------------------------------

Since the MMU nets route clean alone and nothing else uses M7 over the TLB, the top's route stage now routes them
alone first. ``make route-ccc_top`` runs ``flow/ccc_top/mmu_route.tcl`` in a session of its own (pin access, the
flow's layer settings and a global route of the 107 MMU nets, 770 guides written), and the global route of the
flow then leaves the MMU nets out as special nets (``flow/ccc_top/pre_global_route.tcl``) and gives them their
own guides back before the database is written (``flow/ccc_top/mmu_guides.tcl``). A first version that routed
the MMU nets and then the rest in one session crashed in the detailed router's pin access, and a second that let
the full route overflow on the MMU nets with ``-allow_congestion`` stopped in the incremental route after timing
repair (GRT-0232), so both were dropped.

Run 59's global route of run 58's clock-tree database, with 8 threads, has no overflow, and setup after the
route's repair is +1.5 ps at SS (688 hold buffers and 18 slew buffers added)::

   M2              989802        283025           28.59%             0 /  0 /  0
   M3             1313071        311214           23.70%             0 /  0 /  0
   M4             1001055        239361           23.91%             0 /  0 /  0
   M5              966585         83991            8.69%             0 /  0 /  0
   M6              671284         63872            9.51%             0 /  0 /  0
   M7             1088848           881            0.08%             0 /  0 /  0
   Total          6030645        982344           16.29%             0 /  0 /  0

The MMU nets' own M7 use is not in that table, since they were left out. Detailed routing started from this
database.

Not tried, and kept for a later look: reading the router's capacity of each M7 column over the TLB, thinning the
M7 straps over the TLB, and fixed M7 wires for the MMU nets.

Detailed route of run 59 (run 61) and the MMU pins' tracks
----------------------------------------------------------

Run 61 routed run 59's database in detail (8 threads, 1 h 45 min, 64 passes) and stopped with 126 violations: 100
shorts on M6 and 26 cut-spacing faults on V6, all on MMU nets, in the TLB's upper half (y from 234 to 257 um) or
beside the banks' edges. Sign-off's routing check on run 61 (``signoff run signoff/ccc_top.toml -D variant=base
--only ...``) gave the same: 102 M6 shorts, 26 V6 faults and 45 shorts to VDD and VSS, the TLB's M6 supply pins.

We read the wires of the 107 MMU nets in the routed DEF. Every violating net but seven runs on two M7 tracks: its
trunk from the port buffer's via stack in the spine on one track, and its last stretch to the pin on another, one to
six tracks away (64 to 384 nm), joined by a step on M6 over the TLB (``mmu_req_data[21]``: trunk on x = 141.584 um
from y = 154.4 to 240.4 um, step on M6 to x = 141.520 um, the pin's track, at y = 240.4 um). Of the nets with two
tracks, 56 have such a step over the TLB and 1 does not; of the nets on one track, 7 have a step and 43 are clean.
The trunk's track is set by the track assignment from the via stack at the spine, and the pin's by
``mmu_pins.tcl``, which knew nothing of the port buffers. The step then falls in the router's worker under the
pin, which lies wholly over the TLB, where M6 is obstructed, and no worker of a later pass reaches down into the
spine, so the router could never move it there. The seven nets on one track have pins on the first track past a
bank's edge (x = 124.432 um beside bank 0's edge at 124.416 um, and at the TLB's east end), where the step from the
channel's M3 onto the pin touches the bank's obstruction.

Only MMU nets use M7 over the TLB in run 61: the DEF has 149 M7 segments there, all of MMU nets, so the M7
columns are not shared with other nets.

ECO stage on the routed top (run 62)
------------------------------------

The top now has an ECO stage on its routed database, like the TLB's (``make eco-ccc_top``, ``flow/lib/eco_repair.tcl``
into the ``eco`` variant, which sign-off reads). Besides the repairs of every level (clock leaves over 55 ps split,
slew, setup and hold repaired), it sources ``flow/ccc_top/mmu_realign.tcl`` before the wires of the changed nets
are removed. That script reads each MMU net's wire and, where the net runs on more than one M7 track, steps on M6
above the spine, or has its pin within 0.2 um (``MMU_EDGE_CLEARANCE``) of a partition's edge, it moves the pin onto
the trunk's track (or the nearest track clear of the straps, the edges and the other MMU pins) and reroutes the
net. On run 61 it moved 59 pins by 64 to 384 nm and rerouted 65 nets, which include all 55 nets with violations.

Run 62 started from run 61's final database. The router needed 43 passes (about 60 minutes at 8 threads, since it
passes over the whole top again): 3,078 violations after the first, 1 from the 23rd to the 42nd (one M2 spacing
fault), and none after the 43rd. The stage also split 3 clock leaves over 55 ps (among them the leaf of
``u_reg_block/access_addr[2]``, whose clock pin read 97 ps at TT in sign-off on run 61), repaired slew (82 cells
resized, 10 buffers), setup (3 VT swaps) and hold (17 buffers). The whole stage with its report and GDS took 73
minutes.

Sign-off of run 62 (``signoff run signoff/ccc_top.toml --record -j 8``) on the ECO variant: routing (no open or
short, the technology rules hold), LVS, grid, IR, clocks (port skew and clock slew), electrical, slack, bench,
coverage, gatesim, equivalence, structure, crossings and the constraint checks pass, but ``rtl`` does not: it which finds ``mmu_req_data[38]`` and ``[39]`` different
from the RTL in cycle 0 only (signoff/pending, a tool fault). Worst slack over both modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
   * - SS
     - +6.7
     - +25.5
   * - TT
     - +147.1
     - +13.9
   * - FF
     - +215.0
     - +1.8

DRC passes (the kit's deck on 182 of the die's 910 windows, as sign-off draws them), and so do mutants (two
survivors, listed in the README), levels (reading the bank's run 54 and the TLB's run 55), goals and placement. The
run took 41 minutes. It ended in SIGNOFF FAIL: besides ``rtl``, the structure, LVS, slack, clocks, electrical and
record items failed only because their pending rows, written for run 40, no longer matched a fault; those rows are
removed. Its figures written to runs/signoff.csv by ``--record`` were not kept, since the run did not pass::

   figures: synth_cells=51566 die_area_um2=88236 cell_area_um2=8692.5 wire_length_um=5.7671e+05
   power_mw=143.65 period_ns=0.941 setup_slack_ns=0.006687 hold_slack_ns=0.001806 timed_endpoints=46646
   SIGNOFF FAIL ccc_top (not signed off): 23 passed; failed: rtl, structure, lvs, slack, clocks, electrical, record

Flat timing of run 62 (``make flat-timing FLAT_THREADS=6``) with the bank of run 54 and the TLB of run 55, on
sign-off's netlists and parasitics of each level:

::

   slow  func   setup WNS -5.1 TNS -11.2 ps 6 violating    hold WNS 13.8 ps   FAIL
   slow  shift  setup WNS 764.8 ps                          hold WNS 13.8 ps   PASS
   fast  func   setup WNS 216.7 ps                          hold WNS -6.5 TNS -141.2 ps 41 violating  FAIL
   fast  shift  setup WNS 850.4 ps                          hold WNS -6.5 TNS -141.2 ps 41 violating  FAIL

The setup misses run from the core reset's synchroniser (``u_core_reset_sync/sync_out``) into ``u_bank1``'s state
flops, and the hold misses from the TLB's result registers (``u_tlb/u_miss_table/result_tag[25]``) into
``g_miss[2].u_miss_address/xlate_rsp_data[5]``: all cross a partition's edge. The top alone reads +6.7 and +1.8 ps
there on the partitions' views.
